source flow/lib/common.tcl
source flow/lib/corner.tcl

set database [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$build/place/itm.odb"}]
set report [expr {[info exists ::env(STAGE_REPORT)] ? $::env(STAGE_REPORT) : "[file dirname $database]/stage_report.txt"}]
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "ss"}]
set stage_count [expr {[info exists ::env(STAGE_COUNT)] ? $::env(STAGE_COUNT) : 10}]
set spread_limit 250.0

proc fail {message} {
    puts "STAGES FAIL: $message"
    exit 1
}

if {![file exists $database]} { fail "no database $database" }
if {$spef ne "" && ![file exists $spef]} { fail "no parasitics $spef" }
if {$corner ni {ss ff}} { fail "unknown corner $corner, not ss or ff" }

# The extracted block is timed at one corner with the SPEF read ahead of the SDC, as sign-off times it.
# The port budgets count from the register that at_mean_arrival picks by the clock arrivals when the
# SDC is read, and with both corners loaded or no parasitics yet it picks another one.
if {[catch {
    if {$spef ne ""} {
        open_corner $database $corner $spef
        set source "extracted parasitics at [string toupper $corner]"
    } else {
        read_db $database
        read_libraries
        set ::clock_tree_built [expr {[[ord::get_db_block] findInst clkbuf_0_clk] ne "NULL"}]
        read_sdc $func_sdc
        set_parasitics_model
        if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
        if {[llength [[ord::get_db_block] getNets]] && [grt::have_routes]} {
            estimate_parasitics -global_routing
            set source "global route estimate"
        } else {
            estimate_parasitics -placement
            set source "placement estimate"
        }
    }
} message]} { fail "can't time $database: $message" }

# worst setup slack at the D pin of each stage register
set worst {}
set worst_pin {}
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {(?:^|\.)stage([0-9][0-9])_} $name -> stage]} continue
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set slack [get_property [get_pins $name/D] slack_max]
    if {$slack eq "" || $slack > 1e20} { fail "$name/D is not timed" }
    dict incr endpoints $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
        dict set worst_pin $stage [verilog_name $name]/D
    }
}

for {set number 1} {$number <= $stage_count} {incr number} {
    set stage [format %02d $number]
    if {![dict exists $worst $stage]} { fail "stage $stage has no endpoint" }
}

set tightest {}
set loosest {}
dict for {stage slack} $worst {
    if {$tightest eq "" || $slack < [dict get $worst $tightest]} { set tightest $stage }
    if {$loosest eq "" || $slack > [dict get $worst $loosest]} { set loosest $stage }
}
set spread [expr {[dict get $worst $loosest] - [dict get $worst $tightest]}]

set out [open $report w]
puts $out [format "%s, %s, worst setup slack %.1f ps" $database $source [worst_slack -max]]
puts $out [format "%-8s %10s %12s %14s  %s" stage endpoints "worst (ps)" "over tightest" "worst pin"]
foreach stage [lsort [dict keys $worst]] {
    puts $out [format "stage%s %10d %12.1f %14.1f  %s" $stage [dict get $endpoints $stage] \
        [dict get $worst $stage] [expr {[dict get $worst $stage] - [dict get $worst $tightest]}] \
        [dict get $worst_pin $stage]]
}
puts $out ""
puts $out [format "tightest stage%s at %.1f ps, spread %.1f ps against %.0f ps" \
    $tightest [dict get $worst $tightest] $spread $spread_limit]
close $out
puts [exec cat $report]

if {$spread > $spread_limit} {
    fail [format "stage%s carries %.1f ps more slack than stage%s" $loosest $spread $tightest]
}
puts [format "STAGES PASS: spread %.1f ps" $spread]
