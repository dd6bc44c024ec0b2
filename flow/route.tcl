source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
set dir [stage_dir route]

# global route and the setup repair at SS alone; hold and the detailed route follow at FF
read_corner $build/cts/itm.odb ss
set_wire_rc -clock -layer M5
read_constraints

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_setup.rpt
estimate_parasitics -global_routing
report_stage global_route

# nets that the hold session must leave alone, func and shift; the session is left in shift
write_slack_tables slack_max $dir/setup_net_slack.tsv "" 100
write_db $dir/setup.odb
