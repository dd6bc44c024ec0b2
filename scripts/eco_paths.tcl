source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl

set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$build/patched/itm.odb"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/patched/itm.spef"}]
set cells [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "eco_replay_armed"}]
set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "ss"}]
set report [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "$build/reports/eco_paths_$corner.txt"}]

proc fail {message} {
    puts "ECO PATHS FAIL: $message"
    exit 1
}

if {$corner ni {ss ff}} { fail "unknown corner $corner, not ss or ff" }
if {![llength $cells]} { fail "no ECO cell given" }
foreach path [list $database $spef] {
    if {![file exists $path]} { fail "no $path" }
}

# setup at SS and hold at FF, one corner in the session and the SPEF ahead of the SDC, as sign-off
if {[catch { open_corner $database $corner $spef } message]} { fail "can't time $database: $message" }
set kind [expr {$corner eq "ss" ? "max" : "min"}]

file mkdir [file dirname $report]
set out [open $report w]
puts $out "[expr {$kind eq "max" ? "setup" : "hold"}] at [string toupper $corner], func, through each ECO cell of $database"
close $out
foreach name $cells {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { fail "no cell $name in $database" }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} { fail "$name has no output pin" }
    set paths [find_timing_paths -through $outputs -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { fail "no timed path through $name" }
    set path [lindex $paths 0]
    set line [format "%s (%s): slack %.1f ps, from %s to %s" $name [get_property $cell ref_name] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    puts $line
    set out [open $report a]
    puts $out \n$line
    close $out
    report_checks -through $outputs -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $report
}
puts "eco paths: [llength $cells] cells timed at [string toupper $corner], see $report"
