source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
set dir [stage_dir cts]

# Hold at FF alone, on placement estimates. SS is not loaded, so nets with less setup slack there than
# a hold cell takes at SS are held.
read_corner $dir/setup.odb ff
set_wire_rc -clock -layer M5
read_constraints
estimate_parasitics -placement
puts [format "cts hold before: %.1f ps at FF in func" [worst_slack -min]]

set setup_guard 60.0
set guarded {}
dict for {name slack} [read_slack_table $dir/setup_net_slack.tsv] {
    if {$slack >= $setup_guard} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "cts: no net $name" }
    $net setDoNotTouch 1
    lappend guarded $net
}
puts "cts: [llength $guarded] nets under $setup_guard ps of setup at SS are held"

# Func, then the shift mode's scan ports and chain links, whose ring links carry 300 ps of hold
# uncertainty. Every gated register is timed in shift here, so a 20 ps margin put a cell on most of
# the 6,834 links with less than that; 5 ps is the func margin, and the ECO stage repairs both modes
# again at FF on extracted parasitics.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
puts [format "cts hold after: %.1f ps at FF in func" [worst_slack -min]]
repair_shift_hold 5
set_dont_use $dont_use
foreach net $guarded { $net setDoNotTouch 0 }

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift: worst hold %.1f ps at FF after legalisation" [worst_slack -min]]
save_stage cts
write_def $dir/itm.def
