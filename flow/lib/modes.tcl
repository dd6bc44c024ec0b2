# the shift mode after the func one, in one session, for the stages after the clock tree
set shift_sdc constraints/itm_shift.sdc

# Reading the shift SDC over the func one redefines the clocks, their uncertainties, the port delays and
# scan_en's case value; func's bounds on the scan ports are taken off first, and its remaining exceptions
# (the crossings' bounds) are the shift SDC's too, so timing is then the shift mode's. The way back is
# closed: OpenSTA can't unset a port delay that has a reference pin, so a stage switches to shift only
# after its func repair and reports.
proc read_shift_sdc {} {
    global shift_sdc
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
}

# hold repair in the shift mode: scan ports and chain links
proc repair_shift_hold {margin} {
    read_shift_sdc
    puts [format "shift: worst hold %.1f ps, worst setup %.1f ps before repair" [worst_slack -min] [worst_slack -max]]
    repair_timing -hold -hold_margin $margin -max_buffer_percent 10
    puts [format "shift: worst hold %.1f ps, worst setup %.1f ps after repair" [worst_slack -min] [worst_slack -max]]
}
