proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
        return SDFLx${drive}_ASAP7_75t_$flavor
    }
    return ""
}

# every flop becomes its scan twin under the same name, with SE on scan_en
proc scan_replace {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $old_master] && [scan_twin $old_master] eq ""} {
            error "scan: [$inst getName] is a $old_master, which has no scan twin"
        }
        set twin [scan_twin $old_master]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "scan: no master $twin" }
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$new findITerm $term] connect $net }
        }
        [$new findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops replaced by scan flops"
    return $swapped
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# flops of one chain in a west-to-east serpentine over columns
proc serpentine {units column_width} {
    set keyed {}
    foreach unit $units {
        lassign [lindex $unit 0] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# synchronizer stages stay in order and together, so that a first stage feeds only its second stage
proc scan_units {flops} {
    set groups {}
    foreach flop $flops {
        lassign $flop inst location
        set name [$inst getName]
        if {[regexp {^(.*(?:u_[a-z_]*sync[a-z_]*)\.)stage([123])(.*)$} $name -> head stage tail]} {
            dict lappend groups "sync:$head$tail" [list $stage $flop]
        } else {
            dict lappend groups "flop:$name" [list 0 $flop]
        }
    }
    set units {}
    dict for {key members} $groups {
        set members [lsort -integer -index 0 $members]
        set flops [lmap member $members {lindex $member 1}]
        if {[string match sync:* $key] && [llength $flops] != 3} {
            error "scan: synchronizer $key has [llength $flops] stages in one domain"
        }
        lappend units [list [lindex [lindex $flops 0] 1] $flops]
    }
    return $units
}

# chains stitched by location, the last one for the ring flops
proc scan_stitch {chain_count compute_clock ring_clock column_width chain_file} {
    set block [ord::get_db_block]
    set compute {}
    set ring {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDF([HL])x} $master -> edge]} continue
        set port [clock_port [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        set flop [list $inst [list $x $y] [expr {$edge eq "H" ? "rise" : "fall"}]]
        if {$port eq $compute_clock} {
            lappend compute $flop
        } elseif {$port eq $ring_clock} {
            lappend ring $flop
        } else {
            error "scan: [$inst getName] is clocked from '$port'"
        }
    }

    # compute flops in bands from south to north, equal in count
    set compute_units [lsort -integer -index {0 1} [scan_units $compute]]
    set bands [expr {$chain_count - 1}]
    set total 0
    foreach unit $compute_units { incr total [llength [lindex $unit 1]] }
    set chains {}
    set band {}
    set filled 0
    set index 0
    foreach unit $compute_units {
        lappend band $unit
        incr filled [llength [lindex $unit 1]]
        if {$filled >= ($index + 1) * $total / double($bands) && $index < $bands - 1} {
            lappend chains $band
            set band {}
            incr index
        }
    }
    lappend chains $band
    lappend chains [scan_units $ring]

    set out [open $chain_file w]
    puts $out "# scan chains of the block, in shift order, written by the place stage and again with the clones by the clone stage"
    puts $out "# the flop holds the scan_in bit inverted where inverted is 1"
    puts $out "chain position instance clock edge inverted"
    set links {}
    set chain 0
    foreach units $chains {
        set falling {}
        set rising {}
        foreach unit $units {
            set edge [lindex [lindex $unit 1 0] 2]
            if {$edge eq "fall"} { lappend falling $unit } else { lappend rising $unit }
        }
        # falling-edge flops shift first, so no bit passes two flops in one cycle
        set order [concat [serpentine $falling $column_width] [serpentine $rising $column_width]]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        set clock [expr {$chain == $chain_count - 1 ? $ring_clock : $compute_clock}]
        foreach unit $order {
            foreach flop [lindex $unit 1] {
                lassign $flop inst location edge
                [$inst findITerm SI] connect $previous
                lappend links [list $chain [$inst findITerm SI]]
                puts $out "$chain $position [verilog_name [$inst getName]] $clock $edge [expr {$position % 2}]"
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
                    [$inst findITerm QN] connect $previous
                }
                incr position
            }
        }
        scan_output $block $chain $previous [expr {$position % 2}]
        puts "scan: chain $chain has $position flops"
        incr chain
    }
    close $out
    return $links
}

# scan_out leaves its tie cell for the chain, through the port buffer; an odd chain gets an inverter so that every chain shifts true
proc scan_output {block chain net invert} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [lindex [lmap pin [$port_net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set buffer $driver_inst
        set tie_net [[$buffer findITerm A] getNet]
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        $driver disconnect
        [$buffer findITerm Y] connect $port_net
        set tie_net [odb::dbNet_create $block "scan_out_tie_$chain"]
        $driver connect $tie_net
    }
    foreach pin [$tie_net getITerms] {
        set inst [$pin getInst]
        if {$inst eq $buffer} continue
        if {![string match TIELO* [[$inst getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    [$buffer findITerm A] disconnect
    odb::dbNet_destroy $tie_net
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
    if {$invert} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_out_inverter_$chain"]
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_true_$chain"]
        [$inverter findITerm Y] connect $net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $net
    if {[$buffer getPlacementStatus] eq "NONE"} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# delay cells ahead of each short SI pin until hold is met with ideal clocks
proc scan_hold {links chain cell rounds} {
    set pins {}
    foreach link $links {
        lassign $link link_chain iterm
        if {$link_chain == $chain} { lappend pins [$iterm getInst] }
    }
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set short {}
        foreach inst $pins {
            if {[get_property [get_pins [$inst getName]/SI] slack_min] < 0} { lappend short $inst }
        }
        if {![llength $short]} break
        foreach inst $short {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/SI] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name scan_hold
            incr added
        }
    }
    if {[llength $short]} { error "scan: [llength $short] links of chain $chain are short of hold after $rounds rounds" }
    puts "scan: $added delay cells on chain $chain"
    return $added
}
