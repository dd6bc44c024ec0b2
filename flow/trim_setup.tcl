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

# The hold swaps move registers a flavour slower, which moves the clock arrivals, so the SDC is read
# again to pick the port budgets' reference register as sign-off will. Read before the swaps, it gave
# the fabric input paths 3 ps more than sign-off did.
read_constraints
set hold_table [read_slack_table $dir/hold_inst_slack.tsv]
set setup_before [worst_slack -max]
set setup_floor [expr {min($setup_before, $setup_target)}]
puts [format "trim setup before: %.1f ps at SS after %d hold swaps" $setup_before [llength $swaps]]

# Power: a flavour slower on logic cells whose paths and nets kept 60 ps of setup at SS in both modes
# at the ECO stage's extraction, in batches of 250 down the whole list. A slower cell's output slew
# still reaches the critical paths that share its loads, so the swaps together may cost up to 10 ps of
# worst setup, which the setup rounds below take back. A batch past that is undone and tried again as
# two halves, down to batches of 8, which are dropped, and the list goes on.
set power_guard 60.0
set setup_table [read_slack_table $build/eco/itm_inst_slack.tsv]
set net_table [read_slack_table $build/eco/itm_net_slack.tsv]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [is_clock_cell $inst] || [is_register $inst]} continue
    if {[table_slack $setup_table [$inst getName]] < $power_guard} continue
    set near 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [table_slack $net_table [$net getName]] < $power_guard} { set near 1 }
    }
    if {$near} continue
    set master [neighbour_master $inst 1]
    if {$master eq ""} continue
    lappend candidates [list [get_cells [verilog_name [$inst getName]]] $inst $master]
}
set power_floor [expr {$setup_before - 10.0}]
set power_batch 250
set power_smallest 8

# swaps a batch and keeps it when worst setup stays above the floor; returns the swaps kept
proc power_batch {chunk floor smallest} {
    set undo {}
    foreach item $chunk {
        lassign $item cell inst master
        lappend undo [list $cell [swap $cell $inst $master]]
    }
    if {[worst_slack -max] >= $floor} { return [llength $chunk] }
    foreach item [lreverse $undo] { unswap {*}$item }
    if {[llength $chunk] <= $smallest} { return 0 }
    set half [expr {[llength $chunk] / 2}]
    return [expr {[power_batch [lrange $chunk 0 [expr {$half - 1}]] $floor $smallest] +
        [power_batch [lrange $chunk $half end] $floor $smallest]}]
}

set power_swaps 0
for {set first 0} {$first < [llength $candidates]} {incr first $power_batch} {
    set chunk [lrange $candidates $first [expr {$first + $power_batch - 1}]]
    incr power_swaps [power_batch $chunk $power_floor $power_smallest]
}
puts [format "trim power: %d swaps a flavour slower of %d candidates, %.1f ps at SS" $power_swaps \
    [llength $candidates] [worst_slack -max]]
set setup_floor [expr {min([worst_slack -max], $setup_target)}]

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
# SE slew: the ECO stage's hold half buffers far SE pins on the extraction before its own routing,
# so a new leaf can still be slow once routed. Its driver goes a flavour faster, up to SL.
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [get_pins -hierarchical */SE] {
        if {[get_property $pin slew_max_rise] <= $scan_enable_slew} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} { error "trim: SE pin [get_full_name $pin] has [llength $driver] drivers" }
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
    set changed 0
    dict for {name cell} $drivers {
        set inst [sta::sta_to_db_inst $cell]
        set master [neighbour_master $inst -1]
        if {$master eq ""} continue
        swap $cell $inst $master
        incr changed
    }
    puts [format "trim scan enable %d: %d SE drivers over %.0f ps, %d swapped" $round [dict size $drivers] \
        $scan_enable_slew $changed]
    if {!$changed} break
}
set_case_analysis 0 [get_ports scan_en]
puts [format "trim setup after the SE drivers: %.1f ps at SS" [worst_slack -max]]

write_swaps $dir/swaps.tsv
puts "trim: [llength $swaps] flavour swaps"
read_shift_sdc
puts [format "trim shift: setup %.1f ps at SS" [worst_slack -max]]
