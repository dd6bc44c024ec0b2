source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/itm/clock.tcl
set dir [stage_dir cts]
open_stage clone
check_port_registers

# tree on M5 wire estimates, SRAMs hung on it afterwards
set sram_clocks [detach_sram_clocks]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
attach_sram_clocks $sram_clocks
set_placement_padding -global -left 0 -right 0
detailed_placement

# port budgets now count from the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $dir/skew_before_repair.txt

# setup at the slow corner, hold at the fast one; hold cells are free for this
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $dir/skew.txt
report_clock_min_period > $dir/min_period.txt
report_stage cts

# then the scan ports and chain links in the shift mode, whose ring links carry 300 ps of hold uncertainty
repair_shift_hold 20
set_dont_use $dont_use
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift: worst hold %.1f ps after legalisation" [worst_slack -min]]
save_stage cts
write_def $dir/itm.def
