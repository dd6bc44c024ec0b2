source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl
source flow/lib/eco.tcl
set dir [stage_dir eco]

proc port_net {port} {
    return [get_nets [verilog_name [[[sta::sta_to_db_port $port] getNet] getName]]]
}

# the SI pin that a scan input reaches through its buffers and delay cells
proc scan_input_sink {port} {
    set net [port_net $port]
    for {set depth 0} {$depth < 32} {incr depth} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} { error "eco: [get_full_name $port] reaches [llength $loads] pins on [get_full_name $net]" }
        set cell [get_cells -of_objects [lindex $loads 0]]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} { return [lindex $loads 0] }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
    }
    error "eco: no flop behind [get_full_name $port]"
}

proc early_arrival {pin} {
    return [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# each scan input reaches its first flop through at least the given data delay at FF. In shift the clock
# gates' SE is held at 1, and OpenSTA then passes no edge through them, so this session's mean arrival
# leaves the gated registers out and lands about 20 ps later than sign-off's, which times them.
proc delay_scan_inputs {target} {
    global dir
    set log [open $dir/scan_inputs.txt w]
    foreach port [get_ports scan_in*] {
        set entry [lindex [get_pins -of_objects [port_net $port] -filter "direction == input"] 0]
        for {set added 0} {$added < 12} {incr added} {
            set sink [scan_input_sink $port]
            set delay [expr {[early_arrival $sink] - [early_arrival $entry]}]
            if {$delay >= $target} break
            set flop [sta::sta_to_db_inst [get_cells -of_objects $sink]]
            lassign [$flop getLocation] px py
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $sink]] \
                -buffer_name scan_delay -location [list [to_um $px] [to_um $py]]
        }
        puts $log [format "%s: %d delay cells added, %.1f ps to %s" [get_full_name $port] $added $delay [get_full_name $sink]]
        if {$delay < $target} { error "eco: [get_full_name $port] has only $delay ps after $added delay cells" }
    }
    close $log
}

# Hold half at FF, on the extraction of the setup half. SS is not loaded, so nets whose setup slack
# there is under the guard take no hold buffer.
read_corner $dir/setup.odb ff
check_placement -verbose
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ff $dir/setup.spef
read_constraints
puts [format "eco hold before: %.1f ps at FF" [worst_slack -min]]
set before [snapshot]

set setup_guard 40.0
set guarded {}
dict for {name slack} [read_slack_table $dir/setup_net_slack.tsv] {
    if {$slack >= $setup_guard} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    $net setDoNotTouch 1
    lappend guarded $net
}
puts "eco: [llength $guarded] nets under $setup_guard ps of setup at SS are held"

# SE slew again, now on extracted wires: the setup half judged the scan_en nets that its repair_design
# buffered on placement estimates, and one such net to 13 clock gate copies read 323 to 334 ps in
# sign-off against the 320 ps limit. 280 ps leaves room for the hold cells and the flavour trim.
set ::eco_nets {}
unset_case_analysis [get_ports scan_en]
repair_scan_enable_slew 280 $dir/scan_enable_slew_hold.txt
set_case_analysis 0 [get_ports scan_en]

# Scan links whose SI pin still misses hold get a delay cell right at that pin. The resizer leaves
# them alone when the launching flop's output net is held for its functional setup, yet a cell at
# the SI pin sits on the scan path alone and adds one small load to that net.
proc repair_scan_links {margin rounds} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set short {}
        foreach pin [get_pins -hierarchical */SI] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $margin} { lappend short $pin }
        }
        if {![llength $short]} break
        foreach pin $short {
            set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$flop getLocation] x y
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -location [list [to_um $x] [to_um $y]] \
                -buffer_name scan_hold
            incr added
        }
    }
    puts [format "eco: %d delay cells on scan links, worst hold %.1f ps" $added [worst_slack -min]]
}

proc set_guard {nets value} {
    foreach net $nets { $net setDoNotTouch $value }
}

# func, then the shift mode's scan ports and chain links. The margin is 5 ps: at 15 ps most of the
# cells lifted paths that already held by 5 ps, and the trim stage's hold swaps add the rest.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
puts [format "eco hold after: %.1f ps at FF" [worst_slack -min]]
set_guard $guarded 0
repair_scan_links 5 4
set_guard $guarded 1
repair_shift_hold 10
set_guard $guarded 0
repair_scan_links 10 4
delay_scan_inputs 130
set_dont_use $dont_use

legalise_changed $before
route_touched $before $::eco_nets $dir hold
save_stage eco
write_def $dir/itm.def
