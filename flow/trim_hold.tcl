source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
source flow/lib/trim.tcl
set dir [stage_dir trim]

open_corner $build/eco/itm.odb ff $build/eco/itm.spef
set setup_table [read_slack_table $build/eco/itm_inst_slack.tsv]
set hold_before [worst_slack -min]
puts [format "trim hold before: %.1f ps at FF" $hold_before]

# hold: one flavour slower on the shortest paths, where setup at SS has room
for {set round 1} {$round <= 20} {incr round} {
    set picks {}
    foreach path [path_list -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
        set best ""
        set best_slack $setup_guard
        foreach item $path {
            lassign $item cell inst
            if {[is_clock_cell $inst]} continue
            set master [neighbour_master $inst 1]
            if {$master eq ""} continue
            set slack [table_slack $setup_table [$inst getName]]
            if {$slack >= $best_slack} {
                set best [list $cell $inst $master $path]
                set best_slack $slack
            }
        }
        if {$best ne ""} { dict set picks [[lindex $best 1] getName] $best }
    }
    set changed 0
    foreach {name pick} $picks {
        lassign $pick cell inst master path
        swap $cell $inst $master
        charge setup_table $path $setup_cost
        incr changed
    }
    puts [format "trim hold %d: %d swaps, %.1f ps at FF" $round $changed [worst_slack -min]]
    if {!$changed} break
}
write_swaps $dir/hold_swaps.tsv
write_slack_tables slack_min "" $dir/hold_inst_slack.tsv 100
puts "trim: [llength $swaps] hold swaps"
