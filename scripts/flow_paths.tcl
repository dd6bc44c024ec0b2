source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl

set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build/final/itm.odb"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build/final/itm.spef"}]
set dir [expr {[info exists ::env(PATHS_DIR)] ? $::env(PATHS_DIR) : "$build/reports/paths"}]
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set corners [expr {[info exists ::env(PATHS_CORNERS)] ? $::env(PATHS_CORNERS) : "ss"}]

proc fail {message} {
    puts "PATHS FAIL: $message"
    exit 1
}

set mode_sdc [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdc $mode]} { fail "unknown mode $mode, not one of [dict keys $mode_sdc]" }
if {![llength $corners]} { fail "no corner given" }
foreach corner $corners {
    if {$corner ni {ss ff}} { fail "unknown corner $corner, not ss or ff" }
}
foreach path [list $database $spef [dict get $mode_sdc $mode]] {
    if {![file exists $path]} { fail "no $path" }
}
file mkdir $dir

# The SPEF goes in ahead of the SDC, as in sign-off, because at_mean_arrival picks its reference
# register from the clock arrivals at the time the SDC is read.
if {[catch {
    read_db $database
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [timed_libs $corner] { read_liberty -corner $corner $lib }
    }
    foreach corner $corners { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $mode]
    set_propagated_clock [all_clocks]
} message]} { fail "can't time $database: $message" }

# parasitics on every net with a load; SRAM outputs left open have no net to annotate
proc has_load {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pattern]}]
    if {![llength $net]} { return 0 }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} { fail "can't read the parasitic annotation report: $annotation" }
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[has_load $name]} { lappend missing $name }
}
if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no or partial parasitics in $spef, [lindex $missing 0] among them"
}

# the registers whose clock arrival the port delays count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "paths: port reference [string map {, { }} $key]"
}

foreach corner $corners {
    set tag [string toupper $corner]
    foreach {side check} {max setup min hold} {
        set base $dir/paths_${mode}_${tag}_$check
        report_checks -path_delay $side -corner $corner -group_path_count 100 -endpoint_path_count 1 -format end > $base.txt
        report_checks -path_delay $side -corner $corner -group_path_count 100 -endpoint_path_count 1 -format summary > ${base}_summary.txt
        if {![regexp -line {\(MET\)|\(VIOLATED\)} [exec cat $base.txt]]} { fail "$base.txt holds no path" }
        puts [format "paths: %s %s %s worst %.2f ps, %s" $mode $tag $check [worst_slack -$side -corner $corner] $base.txt]
    }
}
puts "PATHS PASS: $mode at [string toupper [join $corners {, }]] on $database and $spef, corners loaded: [join $corners { }]"
