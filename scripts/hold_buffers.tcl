source flow/lib/common.tcl

set stage_root [expr {[info exists ::env(HOLD_BUILD)] ? $::env(HOLD_BUILD) : $build}]
set stages [expr {[info exists ::env(HOLD_STAGES)] ? $::env(HOLD_STAGES) : "place clone cts route eco trim final"}]
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$stage_root/[lindex $stages end]/itm.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$build/reports/hold_buffers.txt"}]

# instance names that the flow gives its hold cells: repair_timing -hold, scan_hold, delay_scan_inputs
set hold_pattern {^(hold|scan_hold|scan_delay)[0-9]+$}
set causes {port scan functional}

proc fail {message} {
    puts "HOLD BUFFERS FAIL: $message"
    exit 1
}

if {![dict exists $corner_tags $corner]} { fail "unknown corner '$corner', not one of [dict keys $corner_tags]" }
if {[llength $stages] < 2} { fail "the stage list '$stages' needs two stages or more" }
foreach stage $stages {
    if {![file exists $stage_root/$stage/itm.odb]} { fail "no $stage_root/$stage/itm.odb" }
}
foreach path [list $database $spef] {
    if {![file exists $path]} { fail "no $path" }
}

# hold cells of each stage, by name
set present {}
foreach stage $stages {
    set stage_db [odb::dbDatabase_create]
    if {[catch { odb::read_db $stage_db $stage_root/$stage/itm.odb } message]} { fail "can't read the $stage database: $message" }
    set names {}
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
        if {[regexp $hold_pattern [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    dict set present $stage $names
    odb::dbDatabase_destroy $stage_db
}

if {[catch {
    read_db $database
    foreach lib [corner_libs $corner] { read_liberty $lib }
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
} message]} { fail "can't time $database: $message" }
unset_timing_derate
set block [ord::get_db_block]

proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }

# scan links pass clone inverters, so the walks along a link cross inverters too
proc is_repeater {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] }

proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return ""
}

# the source above a net through repeaters, and the hold cells passed on the way
proc source_of {net} {
    global hold_pattern
    set held {}
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $held] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list undriven [$net getName] $held] }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list pin $driver $held] }
        if {[regexp $hold_pattern [$inst getName]]} { lappend held [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    fail "no source within 256 buffers above [$net getName]"
}

# the pins below a net through repeaters
proc sinks_of {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

proc is_register {inst} { return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}] }

# cells between the data inputs and their first registers
set port_cone {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] eq "CLOCK"} continue
    if {[$bterm getName] in {clk ring_clk}} continue
    lappend pending [$bterm getNet]
}
set visited {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
        if {[dict exists $port_cone [$inst getName]]} continue
        dict set port_cone [$inst getName] 1
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
        }
    }
}

# clock branch of a register: the innermost clock gate above its clock pin, or the clock port
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return [[$driver getInst] getName] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    fail "no clock source above [$inst getName]/CLK"
}

# latency of the active edge at a register's or an SRAM's clock pin
proc latency {inst} {
    set master [[$inst getMaster] getName]
    set edge [expr {[regexp {^(SDF|DFF)L} $master] ? "fall" : "rise"}]
    set pin [get_pins [verilog_name [$inst getName]]/[expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e6} { fail "[$inst getName] has no clock arrival" }
    if {$edge eq "fall"} {
        set clock [lindex [get_property $pin clocks] 0]
        set arrival [expr {$arrival - [get_property $clock period] / 2.0}]
    }
    return $arrival
}

proc capture_clock {inst} {
    set clocks [get_property [get_pins [verilog_name [$inst getName]]/CLK] clocks]
    if {[llength $clocks] != 1} { fail "[$inst getName]/CLK takes [llength $clocks] clocks" }
    return [get_full_name [lindex $clocks 0]]
}

# what a path end is: a port, an SRAM or a register of a clock
proc end_kind {pin} {
    if {[get_property $pin is_port]} { return [list port ""] }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} { return [list SRAM $inst] }
    if {![is_register $inst]} { fail "a hold path ends at [get_full_name $pin], which is no register, SRAM or port" }
    return [list "[capture_clock $inst] register" $inst]
}

# each hold cell of the final stage: the stage that added it and its cause
set final_stage [lindex $stages end]
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $hold_pattern $name -> command]} continue
    if {![is_buffer $inst]} { fail "$name is named as a hold cell but is a [[$inst getMaster] getName]" }
    if {![dict exists $present $final_stage $name]} { fail "$name is in $database but not in the $final_stage stage database" }
    set added ""
    foreach stage $stages {
        if {[dict exists $present $stage $name]} {
            set added $stage
            break
        }
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} { fail "$name is not connected" }
    set sinks [sinks_of $output]
    if {![llength $sinks]} { fail "$name drives no pin" }
    set scan 0
    foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$object getInst] getMaster] getName]]} { set scan 1 }
    }
    if {[dict exists $port_cone $name]} {
        set cause port
    } elseif {$scan} {
        set cause scan
    } else {
        set cause functional
    }
    lappend rows [list $name $command $added $cause]
}
if {![llength $rows]} { fail "no hold cell in $database" }

# every scan link: its source, the hold cells on it and the clock latencies at both ends
set links {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/SI is not connected" }
    lassign [source_of $net] kind source held
    if {$kind eq "pin"} {
        set launch [$source getInst]
        if {![regexp {^SDF} [[$launch getMaster] getName]] || [[$source getMTerm] getName] ne "QN"} {
            fail "[$inst getName]/SI is fed by [$launch getName]/[[$source getMTerm] getName], not a scan flop's QN"
        }
        if {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            set relation "same leaf"
        } elseif {[clock_branch $launch] eq [clock_branch $inst]} {
            set relation "same branch"
        } else {
            set relation "other branch"
        }
        set offset [expr {[latency $inst] - [latency $launch]}]
    } elseif {$kind eq "port"} {
        set relation "scan input"
        set offset port
    } else {
        fail "[$inst getName]/SI has no driver"
    }
    lappend links [list [$inst getName] [capture_clock $inst] $relation $offset [llength $held]]
}

# port and functional cells: the shortest path through each, where it ends, and its clock offset
set paths {}
foreach row $rows {
    lassign $row name command added cause
    if {$cause eq "scan"} continue
    set path [lindex [find_timing_paths -through [get_pins [verilog_name $name]/Y] -path_delay min] 0]
    if {$path eq ""} {
        dict set paths $name [list untimed untimed]
        continue
    }
    # a path end goes stale at the next timing query, so both its ends are read first
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    lassign [end_kind $endpoint] end capture
    lassign [end_kind $startpoint] start launch
    if {$end eq "port" || $start eq "port"} {
        set offset port
    } else {
        set offset [expr {[latency $capture] - [latency $launch]}]
    }
    dict set paths $name [list $end $offset]
}

proc bucket {offset} {
    if {![string is double $offset]} { return $offset }
    foreach limit {-20 0 20 40 60} {
        if {$offset < $limit} { return "below $limit" }
    }
    return "60 or more"
}
set bucket_order {"below -20" "below 0" "below 20" "below 40" "below 60" "60 or more" port untimed}
proc tally {table key} { return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}] }

set out [open $report w]
puts $out "hold cells of $database, stages compared by instance name: [join $stages {, }]"
puts $out "clock offsets (capture less launch latency, ps) in func at [dict get $corner_tags $corner] from $spef, without derates"

# cells present, added and removed at each stage
puts $out ""
puts $out [format "%-8s %8s %8s %8s" stage present added removed]
set previous {}
foreach stage $stages {
    set names [dict get $present $stage]
    set added [llength [lmap name [dict keys $names] {expr {[dict exists $previous $name] ? [continue] : 1}}]]
    set removed [llength [lmap name [dict keys $previous] {expr {[dict exists $names $name] ? [continue] : 1}}]]
    puts $out [format "%-8s %8d %8d %8d" $stage [dict size $names] $added $removed]
    set previous $names
}

# final cells by cause and stage
set counts {}
foreach row $rows {
    lassign $row name command added cause
    foreach key [list $cause,$added $cause,total total,$added total,total command,$command,$added] { dict incr counts $key }
}
puts $out ""
puts $out "hold cells of the $final_stage stage by cause and by the stage that added them"
puts $out [format "%-12s %s %8s" cause [join [lmap stage $stages {format %7s $stage}] " "] total]
foreach cause [concat $causes total] {
    puts $out [format "%-12s %s %8d" $cause [join [lmap stage $stages {format %7d [tally $counts $cause,$stage]}] " "] [tally $counts $cause,total]]
}
puts $out ""
puts $out "by the name the flow gives them"
foreach command {hold scan_hold scan_delay} {
    puts $out [format "%-12s %s" $command [join [lmap stage $stages {format %7d [tally $counts command,$command,$stage]}] " "]]
}

# scan links against the clock offset between their flops
set table {}
foreach link $links {
    lassign $link name clock relation offset held
    foreach range [list [bucket $offset] all] {
        set key "$clock,$relation,$range"
        dict incr table $key,links
        dict incr table $key,held $held
        if {$held} { dict incr table $key,with }
    }
}
puts $out ""
puts $out "scan links by where their two flops sit on the clock tree and by clock offset"
puts $out [format "%-9s %-13s %-11s %7s %9s %7s %9s" clock relation offset links "with hold" cells "per link"]
foreach clock {clk ring_clk} {
    foreach relation {"same leaf" "same branch" "other branch" "scan input"} {
        foreach range [concat $bucket_order all] {
            set key "$clock,$relation,$range"
            if {![dict exists $table $key,links]} continue
            set count [dict get $table $key,links]
            set held [tally $table $key,held]
            puts $out [format "%-9s %-13s %-11s %7d %9d %7d %9.2f" $clock $relation $range $count [tally $table $key,with] \
                $held [expr {double($held) / $count}]]
        }
    }
}

# port and functional cells by where their shortest path ends and by its clock offset
set table {}
foreach row $rows {
    lassign $row name command added cause
    if {$cause eq "scan"} continue
    lassign [dict get $paths $name] end offset
    dict incr table $cause,$end,[bucket $offset]
    dict incr table $cause,$end,total
}
foreach cause {port functional} {
    puts $out ""
    puts $out "$cause hold cells by the end of the shortest path through them and its clock offset"
    puts $out [format "%-18s %s %7s" "path end" [join [lmap range $bucket_order {format %10s $range}] " "] total]
    foreach end {"clk register" "ring_clk register" SRAM port untimed} {
        if {![tally $table $cause,$end,total]} continue
        puts $out [format "%-18s %s %7d" $end [join [lmap range $bucket_order {format %10d [tally $table $cause,$end,$range]}] " "] \
            [tally $table $cause,$end,total]]
    }
}
close $out

puts [exec cat $report]
puts [format "HOLD BUFFERS PASS: %d hold cells, %d port, %d scan, %d functional; %d scan links" [llength $rows] \
    [tally $counts port,total] [tally $counts scan,total] [tally $counts functional,total] [llength $links]]
