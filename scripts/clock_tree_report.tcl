source flow/lib/common.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/final/itm.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/reports/clock_tree_$corner.txt"}]
set sink_list [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : "[file rootname $report]_sinks.tsv"}]
set clock_name clk

proc fail {message} {
    puts "CLOCK TREE FAIL: $message"
    exit 1
}

if {![dict exists $corner_tags $corner]} { fail "unknown corner '$corner', not one of [dict keys $corner_tags]" }
# parasitics "placement" times a stage before routing on the flow's own wire estimates
set estimated [expr {$spef eq "placement"}]
foreach path [expr {$estimated ? [list $database] : [list $database $spef]}] {
    if {![file exists $path]} { fail "no $path" }
}

# One corner a session: with several corners loaded, arrivals from different corners mix.
if {[catch {
    read_db $database
    foreach lib [corner_libs $corner] { read_liberty $lib }
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    if {$estimated} {
        set_parasitics_model
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
} message]} { fail "can't time $database: $message" }

# Latencies are taken without the SDC's derates, which is midway between early and late.
unset_timing_derate

set block [ord::get_db_block]
set root [$block findBTerm $clock_name]
if {$root eq "NULL" || [$root getNet] eq "NULL"} { fail "no clock port $clock_name in $database" }

# tree walk from the port: buffers, clock gates, then registers and SRAM clock pins
set sinks {}
set gates {}
set drivers [list $clock_name]
set pending [list [list [$root getNet] 0 "" 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net levels gate below
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {[regexp {^(BUF|CKBUF)} $master] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} { fail "clock buffer $name drives nothing" }
            lappend drivers $name/Y
            lappend pending [list $output [expr {$levels + 1}] $gate [expr {$below + ($gate ne "")}]]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output eq "NULL"} { fail "clock gate $name drives nothing" }
            dict set gates $name [list $inst $levels]
            lappend drivers $name/GCLK
            lappend pending [list $output $levels $name 0]
        } elseif {[[$inst getMaster] isBlock] && $pin eq "clk"} {
            dict set sinks $name/clk [list sram $inst $levels $gate $below [$net getName] rise]
        } elseif {[regexp {^(SDF|DFF)([HL])} $master -> kind edge] && $pin eq "CLK"} {
            dict set sinks $name/CLK [list register $inst $levels $gate $below [$net getName] \
                [expr {$edge eq "H" ? "rise" : "fall"}]]
        } else {
            fail "$name/$pin ($master) is on the clock tree of $clock_name, and the walk knows no such cell"
        }
    }
}

set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr srams }
}
set reached [llength [lmap {key sink} $sinks {expr {[lindex $sink 0] eq "sram" ? 1 : [continue]}}]]
if {$reached != $srams} { fail "$reached of $srams SRAM clock pins are on the tree of $clock_name" }
if {![dict size $gates]} { fail "no clock gate on the tree of $clock_name" }

# every driver of the tree must have extracted parasitics
set text ""
if {!$estimated} { sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated } }
set unannotated {}
foreach line [split $text \n] { dict set unannotated [string trim $line] 1 }
set missing [lmap driver $drivers {expr {[dict exists $unannotated [verilog_name $driver]] ? $driver : [continue]}}]
if {[llength $missing]} { fail "[llength $missing] clock tree drivers have no parasitics in $spef, first [lindex $missing 0]" }

# latency of the active edge at a pin
set fall_time [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
proc latency {name edge} {
    global fall_time
    set pins [get_pins -quiet [verilog_name $name]]
    if {[llength $pins] != 1} { fail "no single timing pin for $name" }
    set arrival [get_property $pins arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e6} { fail "$name has no clock arrival" }
    return [expr {$edge eq "fall" ? $arrival - $fall_time : $arrival}]
}

dict for {key sink} $sinks {
    dict set sinks $key [linsert $sink end [latency $key [lindex $sink 6]]]
}
dict for {name gate} $gates {
    dict set gates $name [linsert $gate end [latency $name/CLK rise]]
}

proc statistics {values} {
    if {![llength $values]} { return [list 0 0 0 0 0] }
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

proc level_range {levels} {
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    return [expr {$low == $high ? $low : "$low-$high"}]
}

proc summary_row {label latencies levels} {
    lassign [statistics $latencies] count low mean high skew
    return [format "%-34s %6d %7s %8.1f %8.1f %8.1f %8.1f" $label $count [level_range $levels] $low $mean $high $skew]
}

# sinks by branch: the innermost clock gate above each, or the ungated trunk
set branch_latencies {}
set branch_levels {}
set branch_points {}
set groups {}
foreach kind {register sram} {
    dict set groups $kind {}
}
dict for {key sink} $sinks {
    lassign $sink kind inst levels gate below leaf edge latency
    dict lappend groups $kind $latency
    if {$kind ne "register"} continue
    set branch [expr {$gate eq "" ? "ungated" : $gate}]
    dict lappend branch_latencies $branch $latency
    dict lappend branch_levels $branch [expr {$gate eq "" ? $levels : $below}]
    dict lappend branch_points $branch [$inst getLocation]
}
if {![dict exists $branch_latencies ungated]} { fail "no register on the ungated trunk of $clock_name" }

set out [open $report w]
puts $out "clock $clock_name of $database"
puts $out "parasitics $spef, corner [dict get $corner_tags $corner], latencies in ps without derates, levels in buffers"
puts $out ""
puts $out [format "%-34s %6s %7s %8s %8s %8s %8s" "clock pins" pins levels min mean max skew]

set all_registers [dict get $groups register]
set ungated_levels [dict get $branch_levels ungated]
set gated {}
set gated_levels {}
dict for {branch values} $branch_latencies {
    if {$branch eq "ungated"} continue
    lappend gated {*}$values
}
dict for {key sink} $sinks {
    lassign $sink kind inst levels gate below
    if {$kind eq "register" && $gate ne ""} { lappend gated_levels $levels }
}
set gate_latencies [lmap {name gate} $gates {lindex $gate end}]
set gate_levels [lmap {name gate} $gates {lindex $gate 1}]
set sram_levels [lmap {key sink} $sinks {expr {[lindex $sink 0] eq "sram" ? [lindex $sink 2] : [continue]}}]
puts $out [summary_row "all registers" $all_registers [concat $ungated_levels $gated_levels]]
puts $out [summary_row "ungated trunk registers" [dict get $branch_latencies ungated] $ungated_levels]
puts $out [summary_row "registers behind a clock gate" $gated $gated_levels]
puts $out [summary_row "clock gate inputs (ICG CLK)" $gate_latencies $gate_levels]
puts $out [summary_row "SRAM clock pins (estimate)" [dict get $groups sram] $sram_levels]

# branches of one gate array (g_chroma[0] to g_chroma[63], say) and the copies of a gate share a row
set families {}
dict for {name gate} $gates {
    set family [regsub {_split[0-9]+$} [regsub -all {\\?\[[0-9]+\\?\]} [verilog_name $name] {[*]}] {}]
    dict lappend families $family $name
}
set ungated_mean [lindex [statistics [dict get $branch_latencies ungated]] 2]
puts $out ""
puts $out "clock gate families, latency of their registers; offset is the family mean less the ungated trunk mean"
puts $out [format "%-44s %5s %6s %6s %6s %8s %8s %8s %8s %8s %8s" family gates pins above below "gate in" min mean max skew offset]
dict for {family names} $families {
    set latencies {}
    set above {}
    set below {}
    set inputs {}
    foreach name $names {
        if {![dict exists $branch_latencies $name]} continue
        lappend latencies {*}[dict get $branch_latencies $name]
        lappend below {*}[dict get $branch_levels $name]
        lappend above [lindex [dict get $gates $name] 1]
        lappend inputs [lindex [dict get $gates $name] end]
    }
    if {![llength $latencies]} continue
    lassign [statistics $latencies] count low mean high skew
    puts $out [format "%-44s %5d %6d %6s %6s %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f" $family [llength $names] $count \
        [level_range $above] [level_range $below] [lindex [statistics $inputs] 2] $low $mean $high $skew \
        [expr {$mean - $ungated_mean}]]
}

# each branch with the spread of its registers and the distance from its gate to their centre
puts $out ""
puts $out "branches; span is the width plus height of the registers' box, reach the gate's distance to their centre, in um"
puts $out [format "%-56s %6s %6s %6s %8s %8s %8s %8s %8s %7s %7s" branch pins above below "gate in" min mean max skew span reach]
foreach branch [lsort [dict keys $branch_latencies]] {
    lassign [statistics [dict get $branch_latencies $branch]] count low mean high skew
    set xs [lmap point [dict get $branch_points $branch] {lindex $point 0}]
    set ys [lmap point [dict get $branch_points $branch] {lindex $point 1}]
    set span [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double($count))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
    if {$branch eq "ungated"} {
        set above "-"
        set input "-"
        set reach "-"
    } else {
        lassign [dict get $gates $branch] inst above
        set input [format %.1f [lindex [dict get $gates $branch] end]]
        lassign [$inst getLocation] gx gy
        set reach [format %.1f [to_um [expr {abs($gx - $cx) + abs($gy - $cy)}]]]
    }
    puts $out [format "%-56s %6d %6s %6s %8s %8.1f %8.1f %8.1f %8.1f %7.1f %7s" [verilog_name $branch] $count $above \
        [level_range [dict get $branch_levels $branch]] $input $low $mean $high $skew $span $reach]
}

# SRAM clock pins hang on register leaves after the tree is built
puts $out ""
puts $out "SRAM clock pins (the SRAM model is typical only, so these are estimates)"
puts $out [format "%-44s %-28s %6s %8s %8s" pin leaf levels latency offset]
dict for {key sink} $sinks {
    lassign $sink kind inst levels gate below leaf edge latency
    if {$kind ne "sram"} continue
    puts $out [format "%-44s %-28s %6d %8.1f %+8.1f" $key $leaf $levels $latency [expr {$latency - $ungated_mean}]]
}
close $out

set listing [open $sink_list w]
puts $listing "pin\tkind\tbranch\tleaf\tlevels\tedge\tlatency_ps\tx_um\ty_um"
dict for {key sink} $sinks {
    lassign $sink kind inst levels gate below leaf edge latency
    lassign [$inst getLocation] x y
    puts $listing [format "%s\t%s\t%s\t%s\t%d\t%s\t%.2f\t%.3f\t%.3f" [verilog_name $key] $kind \
        [expr {$gate eq "" ? "ungated" : [verilog_name $gate]}] [verilog_name $leaf] $levels $edge $latency [to_um $x] [to_um $y]]
}
close $listing

puts [exec head -n 12 $report]
lassign [statistics $all_registers] count low mean high skew
puts [format "CLOCK TREE PASS: %d registers, %d clock gates, %d SRAMs at %s; latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $count [dict size $gates] $srams [dict get $corner_tags $corner] $low $high $mean $skew]
