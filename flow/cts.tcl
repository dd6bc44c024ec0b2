source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
source flow/lib/scan.tcl
source flow/lib/scan_leaf.tcl
source flow/itm/clock.tcl
source flow/lib/clock_balance.tcl
source flow/lib/gate_split.tcl
set dir [stage_dir cts]

# tree and setup at SS alone; hold follows at FF in a session of its own
read_corner $build/clone/itm.odb ss
read_sdc $func_sdc
set_dont_use $dont_use
check_port_registers

# clock gates copied for each placement cluster of their registers
split_clock_gates $gate_group_size $gate_group_span $gate_merge_below $gate_merge_span $gate_cell $dir/gate_split.tsv
detailed_placement

# tree on M5 wire estimates, SRAM clock pins left out while it is built
set sram_clocks [detach_sram_clocks]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets {clk ring_clk} -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_placement_padding -global -left 0 -right 0
detailed_placement
write_db $dir/tree.odb

# branches balanced on propagated clocks, SRAM clock pins at their offset
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
upsize_slow_gates $gate_slew_limit $gate_strongest
detailed_placement
estimate_parasitics -placement
balance_clock_tree clk $clock_port_cell [lmap item $sram_clocks {lindex $item 0}] $sram_clock_offset 7
detailed_placement
check_port_registers
write_db $dir/balanced.odb

# chains regrouped leaf by leaf
reorder_scan_chains $build/clone/scan_chains.txt $dir/scan_chains.txt 6000

# port budgets now count from the tree
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $dir/skew_before_repair.txt

repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $dir/skew.txt
report_clock_min_period > $dir/min_period.txt
report_stage cts

# nets that the hold session must leave alone, func and shift; the session is left in shift
write_slack_tables slack_max $dir/setup_net_slack.tsv "" 100
write_db $dir/setup.odb
