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
