source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/itm/pins.tcl
set dir [stage_dir place]
open_stage floorplan

scan_replace scan_en

# buffer_ports skips scan_en, which is under case analysis, so it gets its own buffer
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_en] -buffer_name scan_en_input

# a first placement without the pins, then the pins of release 1.2, then the timing-driven placement
set density 0.5
global_placement -skip_io -density $density
held_pins $pin_list
# The timing-driven passes rebuffer every net on their own estimates and would keep about 9,000
# buffers, which drew 15% of the standard cells' power. They steer the placement alone, and the
# repairs below add only the buffers that the placed netlist needs.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

# scan chains by location
set links [scan_stitch 8 clk ring_clk 6000 $build/scan_chains.txt]
foreach net [get_nets {scan_in[*]}] {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name scan_in_buffer
}

# ring links must hold for 300 ps at the fast corner
scan_hold $links 7 HB4xp67_ASAP7_75t_R 16

# electrical repair and legal placement; the resizer leaves nets under case analysis alone,
# so scan_en is released while its 8,000 loads get a buffer tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage place
save_stage place
write_def $dir/itm.def
