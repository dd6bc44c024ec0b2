source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
source flow/lib/trim.tcl
set dir [stage_dir trim]

open_corner $build/eco/itm.odb ss $build/eco/itm.spef
foreach item [read_swaps $dir/hold_swaps.tsv] {
    lassign $item name from to
    swap [get_cells [verilog_name $name]] [[ord::get_db_block] findInst $name] $to
}
set hold_table [read_slack_table $dir/hold_inst_slack.tsv]
set setup_before [worst_slack -max]
set setup_floor [expr {min($setup_before, $setup_target)}]
puts [format "trim setup before: %.1f ps at SS after %d hold swaps" $setup_before [llength $swaps]]

# setup: one flavour faster on the longest paths, where hold at FF has room; registers keep their
# flavour, so the clock pins' load and the scan links stay as they are
for {set round 1} {$round <= 20} {incr round} {
    set picks {}
    foreach path [path_list -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1] {
        set candidates {}
        foreach item $path {
            lassign $item cell inst delay
            if {[is_clock_cell $inst] || [is_register $inst]} continue
            set master [neighbour_master $inst -1]
            if {$master eq ""} continue
            if {[table_slack $hold_table [$inst getName]] < $hold_guard} continue
            lappend candidates [list $cell $inst $master $delay]
        }
        foreach item [lrange [lsort -real -decreasing -index 3 $candidates] 0 1] {
            dict set picks [[lindex $item 1] getName] [concat [lrange $item 0 2] [list $path]]
        }
    }
    set changed 0
    foreach {name pick} $picks {
        lassign $pick cell inst master path
        if {[[$inst getMaster] getName] eq $master} continue
        set from [swap $cell $inst $master]
        if {[worst_slack -max] < $setup_floor} {
            unswap $cell $from
            continue
        }
        charge hold_table $path $hold_cost
        incr changed
    }
    puts [format "trim setup %d: %d swaps, %.1f ps at SS" $round $changed [worst_slack -max]]
    if {!$changed} break
}
write_swaps $dir/swaps.tsv
puts "trim: [llength $swaps] flavour swaps"
read_shift_sdc
puts [format "trim shift: setup %.1f ps at SS" [worst_slack -max]]
