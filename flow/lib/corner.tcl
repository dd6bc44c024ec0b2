# One corner, with the parasitics read ahead of the SDC as sign-off reads them. The SDC picks the
# register that the port budgets count from by the arrivals at the time it is read, and with several
# corners loaded it picks the register nearest the mean at all of them, which is not the one that
# sign-off's session for each corner picks. The port paths then read up to 7 ps apart.
proc read_corner {database corner} {
    read_db $database
    define_corners $corner
    foreach lib [timed_libs $corner] { read_liberty -corner $corner $lib }
    set_parasitics_model
}

# The clock gates' falling GCLK arc holds only when (ENA) + (!ENA * SE), which OpenSTA reads as false
# with SE tied high in shift, so no rising clock edge passes a gate and the port budgets' reference
# register is chosen among the ungated registers alone. A run-time copy of the sequential Liberty
# drops the condition, as sign-off's own copy does.
proc timed_libs {corner} {
    global build
    set found {}
    foreach lib [corner_libs $corner] {
        if {![string match *_SEQ_* [file tail $lib]] || [string match *_SEQ_SRAM_* [file tail $lib]]} {
            lappend found $lib
            continue
        }
        set copy $build/liberty/[file rootname [file tail $lib]]
        if {[file extension $copy] ne ".lib"} { append copy .lib }
        set in [open $lib]
        if {[file extension $lib] eq ".gz"} { zlib push gunzip $in }
        set lines {}
        set timing_type ""
        set dropped 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*\w+\s*\([^)]*\)\s*\{} $line]} { set timing_type "" }
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type
            if {$timing_type eq "combinational_fall" && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line]} {
                incr dropped
                set line ""
            }
            lappend lines $line
        }
        close $in
        if {!$dropped} { error "no clock gate condition in $lib" }
        file mkdir [file dirname $copy]
        set out [open $copy.new w]
        puts -nonewline $out [join $lines \n]\n
        close $out
        file rename -force $copy.new $copy
        lappend found $copy
    }
    return $found
}

proc read_constraints {} {
    global func_sdc dont_use
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set_dont_use $dont_use
}

proc open_corner {database corner spef} {
    read_corner $database $corner
    read_spef -corner $corner $spef
    read_constraints
}

# worst setup (slack_max) or hold (slack_min) slack of the loaded corner on each net and each instance
# below the limit, func and shift together; the session is left in shift
proc write_slack_tables {kind net_file inst_file limit} {
    set nets {}
    set insts {}
    foreach mode {func shift} {
        if {$mode eq "shift"} { read_shift_sdc }
        foreach pin [get_pins -hierarchical *] {
            set slack [get_property $pin $kind]
            if {$slack eq "" || $slack eq "INF" || $slack >= $limit} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set name [[sta::sta_to_db_net $net] getName]
                if {![dict exists $nets $name] || $slack < [dict get $nets $name]} { dict set nets $name $slack }
            }
            set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
            if {![dict exists $insts $name] || $slack < [dict get $insts $name]} { dict set insts $name $slack }
        }
    }
    foreach {file table} [list $net_file $nets $inst_file $insts] {
        if {$file eq ""} continue
        set out [open $file w]
        dict for {name slack} $table { puts $out [format "%s\t%.2f" $name $slack] }
        close $out
    }
    puts "slack tables: [dict size $nets] nets and [dict size $insts] instances under $limit ps"
}

proc read_slack_table {file} {
    set table {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign [split $line \t] name slack
        dict set table $name $slack
    }
    close $in
    return $table
}
