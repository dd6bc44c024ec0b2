# The session saves nothing: extraction reorders every wire of the database it runs on and drops the
# router's patches, and a database saved after it fails routing, DRC and LVS.
source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
set dir [stage_dir $::env(EXTRACT_STAGE)]
set name $::env(EXTRACT_NAME)

read_corner $dir/$name.odb ss
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/$name.spef

# slack at SS that the next step keeps clear of
read_spef -corner ss $dir/$name.spef
read_constraints
puts [format "extract %s: worst setup %.1f ps at SS in func" $name [worst_slack -max]]
write_slack_tables slack_max $dir/${name}_net_slack.tsv $dir/${name}_inst_slack.tsv 100
