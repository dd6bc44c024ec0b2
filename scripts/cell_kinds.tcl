source flow/lib/common.tcl

set database [expr {[info exists ::env(KINDS_DB)] ? $::env(KINDS_DB) : "$build/final/itm.odb"}]
set figures [expr {[info exists ::env(KINDS_FIGURES)] ? $::env(KINDS_FIGURES) : "[file dirname $database]/figures.tcl"}]
set report [expr {[info exists ::env(KINDS_REPORT)] ? $::env(KINDS_REPORT) : "$build/reports/cell_kinds.txt"}]

proc fail {message} {
    puts "CELL KINDS FAIL: $message"
    exit 1
}

foreach path [list $database $figures] {
    if {![file exists $path]} { fail "no $path" }
}
set in [open $figures]
set reported [read $in]
close $in
if {[catch {dict get $reported logic_cells} expected] || ![string is integer -strict $expected]} {
    fail "$figures gives no count of placed cells (logic_cells)"
}
if {[catch { read_db $database } message]} { fail "can't read $database: $message" }
set block [ord::get_db_block]

set kinds {
    flop "flops"
    clone "register clones"
    qn_inverter "inverters behind QN-only flops"
    clock "clock buffers and gates"
    hold "hold buffers"
    port "port and scan_en buffers"
    repair "placement and repair buffers"
    logic "logic"
}
set excluded {
    tap "tap cells"
    fill "fill and decap cells"
    macro "SRAMs"
}

proc master_name {inst} { return [[$inst getMaster] getName] }
proc is_repeater {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]] }
proc is_sequential {inst} { return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [master_name $inst]] }
proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return ""
}

# cells of the clock trees, from each clock port through buffers, inverters and clock gates
set clock_cells {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port in $database" }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [master_name $inst]] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] 1
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
}

# repeaters on the data ports: forward from each input, and back from each output while a repeater feeds only the port
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk ring_clk}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![is_repeater $inst] || [dict exists $port_cells [$inst getName]]} continue
                dict set port_cells [$inst getName] 1
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    } else {
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_repeater [$driver getInst]]} break
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
            set inst [$driver getInst]
            dict set port_cells [$inst getName] 1
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
}

# an inverter whose input comes from a flop's QN, through buffers, stands for the flop's missing Q
proc behind_qn {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        if {[is_sequential $source]} { return [expr {[[$driver getMTerm] getName] eq "QN"}] }
        if {![regexp {^(BUF|HB)} [master_name $source]]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc kind_of {inst} {
    global clock_cells port_cells
    set name [$inst getName]
    set master [master_name $inst]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match TAPCELL* $master]} { return tap }
    if {[regexp {^(FILLER|DECAP)} $master]} { return fill }
    if {[dict exists $clock_cells $name]} { return clock }
    if {[is_sequential $inst]} { return [expr {[regexp {_clone[0-9]+$} $name] ? "clone" : "flop"}] }
    if {[regexp {^(hold|scan_hold|scan_delay)[0-9]+$} $name] && [regexp {^(BUF|HB)} $master]} { return hold }
    if {[dict exists $port_cells $name]} { return port }
    if {[regexp {^(INV|CKINV)} $master] && [behind_qn $inst]} { return qn_inverter }
    if {[regexp {^(place|rebuffer|split|wire|load_slew)[0-9]*$} $name] && [string match BUF* $master]} { return repair }
    # gates that timing repair copied to split their loads
    if {[$inst findITerm CLK] eq "NULL" && [regexp {^clone[0-9]+$} $name] && ![regexp {^(BUF|HB|INV|CKINV)} $master]} { return logic }
    if {[$inst findITerm CLK] eq "NULL" && ([regexp {^_[0-9]+_$} $name] || [string match TIE* $master])} { return logic }
    return ""
}

set counts {}
set areas {}
set strays {}
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind eq ""} {
        lappend strays "[verilog_name [$inst getName]] ([master_name $inst])"
        continue
    }
    set master [$inst getMaster]
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + \
        [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
if {[llength $strays]} { fail "[llength $strays] cells fall in no kind, first [lrange $strays 0 4]" }

proc tally {table key} { return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}] }
set total 0
set total_area 0.0
foreach {kind label} $kinds {
    incr total [tally $counts $kind]
    set total_area [expr {$total_area + [tally $areas $kind]}]
}

set out [open $report w]
puts $out "placed cells of $database by kind"
puts $out ""
puts $out [format "%-34s %8s %7s %10s" kind cells share "area um2"]
foreach {kind label} $kinds {
    puts $out [format "%-34s %8d %6.1f%% %10.1f" $label [tally $counts $kind] [expr {100.0 * [tally $counts $kind] / $total}] [tally $areas $kind]]
}
puts $out [format "%-34s %8d %6.1f%% %10.1f" total $total 100.0 $total_area]
puts $out ""
puts $out "not counted"
foreach {kind label} $excluded {
    puts $out [format "%-34s %8d %7s %10.1f" $label [tally $counts $kind] "" [tally $areas $kind]]
}
puts $out ""
puts $out "placed cells in the flow's report ($figures): $expected"
close $out
puts [exec cat $report]

if {$total != $expected} { fail "the kinds hold $total cells, the flow reports $expected" }
puts "CELL KINDS PASS: $total cells in [expr {[llength $kinds] / 2}] kinds, as the flow reports"
