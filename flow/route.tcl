source flow/lib/common.tcl
set dir [stage_dir route]
set ::clock_tree_built 1
open_stage cts
set_wire_rc -clock -layer M5

# global route, then repair on its parasitics
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route

# detailed route
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1

# the database is written ahead of extraction, which drops the router's patches
save_stage route
write_def $dir/itm.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/itm.spef
read_spef $dir/itm.spef
report_stage route
