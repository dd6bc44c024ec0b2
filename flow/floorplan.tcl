source flow/lib/common.tcl
set dir [stage_dir floorplan]

read_views
read_verilog $build/synth/itm.v
link_design $design
read_sdc $func_sdc

source flow/itm/floorplan.tcl
set_parasitics_model

# one tie cell per load, placed beside it later
repair_tie_fanout -separation 0 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]/[lindex $tie_hi 1]

check_setup -verbose > $dir/check_setup.txt
report_stage floorplan
save_stage floorplan
write_def $dir/itm.def
