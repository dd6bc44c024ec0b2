source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
set dir [stage_dir route]

# Hold at FF alone, on the global route. SS is not loaded, so nets with less setup slack there than
# a hold cell takes at SS are held.
read_corner $dir/setup.odb ff
set_wire_rc -clock -layer M5
read_constraints
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion_hold.rpt
estimate_parasitics -global_routing
puts [format "route hold before: %.1f ps at FF in func" [worst_slack -min]]

set setup_guard 60.0
set guarded {}
dict for {name slack} [read_slack_table $dir/setup_net_slack.tsv] {
    if {$slack >= $setup_guard} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    $net setDoNotTouch 1
    lappend guarded $net
}
puts "route: [llength $guarded] nets under $setup_guard ps of setup at SS are held"

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use $dont_use
foreach net $guarded { $net setDoNotTouch 0 }
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "route hold after: %.1f ps at FF in func" [worst_slack -min]]

# detailed route
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1

# the database is written ahead of extraction, which drops the router's patches; figures at FF
save_stage route
write_def $dir/itm.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/itm.spef
read_spef -corner ff $dir/itm.spef
report_stage route
