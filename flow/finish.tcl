source flow/lib/common.tcl
source flow/lib/modes.tcl
set stage final
set dir [stage_dir $stage]
set ::clock_tree_built 1
open_stage trim

# antenna rules on the final routing
check_antennas -report_file $dir/antenna.rpt

# fill and supplies
set fillers {}
foreach flavor $vt_flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage $stage
write_def $dir/itm.def
exec klayout -zz -r flow/lib/gds.py -rd layout_def=$dir/itm.def -rd gds=$dir/itm.gds \
    -rd platform=$platform -rd cell_gds=[join $gds_files ,] >@ stdout 2>@ stderr

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/itm.spef

# Read for each corner: read once, the fast corner's hold came out up to 7 ps short of sign-off's.
foreach corner {ss ff} { read_spef -corner $corner $dir/itm.spef }
report_stage $stage

# the shift mode's worst slacks on the same parasitics
read_shift_sdc
set shift [open $dir/shift_timing.txt w]
puts $shift [format "%-18s %.1f\n%-18s %.1f" shift_wns_ps [worst_slack -max] shift_whs_ps [worst_slack -min]]
close $shift
report_checks -path_delay min -group_path_count 10 -format end > $dir/shift_hold_paths.txt
