# every instance's master, place and orientation, to find what the edits touched
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# only new and resized cells move in legalisation
proc legalise_changed {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Nets whose pins were added, resized or moved, and the extra ones given, lose their wires and are
# routed again. Every other wire stays as it is.
proc route_touched {before extra dir label} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    foreach name [dict keys $before] {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} { error "eco: $name was removed, which this stage does not route" }
    }
    foreach net $extra { dict set touched [$net getName] $net }

    # pins that stopped a first detailed route with DRT-1231, no access point: their nets go too
    set retry $dir/access_$label.txt
    if {[file exists $retry]} {
        set in [open $retry]
        foreach name [split [string trim [read $in]]] {
            set slash [string last / $name]
            set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "eco: no instance for the pin $name in $retry" }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on the pin $name in $retry" }
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
        close $in
    }

    set out [open $dir/touched_$label.txt w]
    foreach name [lsort [dict keys $touched]] { puts $out $name }
    close $out
    set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}]
    puts "eco $label: $added cells added, [dict size $touched] nets touched"

    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $dir/congestion_$label.rpt
    if {[dict size $touched]} {
        detailed_route -output_drc $dir/drc_$label.rpt -droute_end_iter 64 -verbose 1
    }
}

# SE pins over the given slew get a buffer of their own near them: clone flops that sit far from their
# originals hang on a scan_en leaf placed for the originals, and clock gate copies on one that was
# buffered for the original gate
proc repair_scan_enable_slew {limit log_file} {
    set far {}
    set net_of {}
    foreach pin [get_pins -hierarchical */SE] {
        if {[get_property $pin slew_max_rise] <= $limit} continue
        set net [get_nets -of_objects $pin]
        dict lappend far [get_full_name $net] $pin
        dict set net_of [get_full_name $net] $net
    }
    set log [open $log_file w]
    dict for {name pins} $far {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [llength $pins]
        lappend ::eco_nets [sta::sta_to_db_net [dict get $net_of $name]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -buffer_name scan_enable \
            -location [list [to_um [expr {$x / $count}]] [to_um [expr {$y / $count}]]]
        puts $log [format "%s: %d SE pins over %.0f ps get their own buffer" $name $count $limit]
    }
    close $log
}
