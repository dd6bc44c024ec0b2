# The tree builder balances the clock gates' branches against the ungated trunk with whole delay
# buffers, on its own delay model, and leaves their register means up to 120 ps apart. After the tree,
# each branch is measured on propagated clocks against the ungated trunk's mean: a late one loses the
# builder's delay buffers above it, an early one gets delay cells at its gate's input. The SRAM clock
# pins get feeders from the register tree at a fixed offset from the registers' mean.

# feeders: the cell, its delay with a short wire and per um of wire in ps, how far a feeder reaches in
# um, and how many of them a net takes
set feeder_cell BUFx8_ASAP7_75t_L
set feeder_delay 30.0
set feeder_slope 0.3
set tap_reach 80.0
set sram_reach 160.0
set tap_limit 3

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]
}

# nets of the tree below the port, through buffers but not through clock gates
proc trunk_nets {port} {
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_buffer $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend nets $output
            lappend pending $output
        }
    }
    return $nets
}

# every register clock pin below a net, through buffers and clock gates
proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_clock_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[regexp {^(SDF|DFF)([HL])} $master -> kind edge]} {
                lappend found [list $inst [expr {$edge eq "H" ? "rise" : "fall"}]]
            }
        }
    }
    return $found
}

# clock arrival of the active edge, in ps
proc clock_arrival {pin_name edge} {
    set arrival [get_property [get_pins [verilog_name $pin_name]] arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e6} { error "clock: $pin_name has no clock arrival" }
    if {$edge eq "fall"} { set arrival [expr {$arrival - [get_property [get_clocks clk] period] / 2.0}] }
    return $arrival
}

proc mean_arrival {registers} {
    set total 0.0
    foreach register $registers {
        lassign $register inst edge
        set total [expr {$total + [clock_arrival [$inst getName]/CLK $edge]}]
    }
    return [expr {$total / [llength $registers]}]
}

# clock buffers left without loads, from the leaves up
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![is_clock_buffer $inst] || ![regexp {^(clk|delaybuf_)|_delay[0-9]*$} [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set found 1
        }
    }
    puts "clock: $removed clock buffers without loads removed"
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival and place of every input pin on the given nets, as tap points
proc tap_points {nets} {
    set points {}
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "" || [regexp {_(feeder|delay[0-9]*)$} [[$driver getInst] getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            if {[string match *_feeder* [$inst getName]]} continue
            set edge [expr {[regexp {^SDFL} [[$inst getMaster] getName]] ? "fall" : "rise"}]
            set arrival [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] $edge]
            lappend points [list $net [pin_location $iterm] $arrival]
        }
    }
    return $points
}

# Feeders already hung on a net, counted against what its driver can take: a net of the register tree's
# upper levels (BUFx12) takes more of them than one near the leaves.
proc feeder_room {net limit} {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {x1[2-6]} [[[$driver getInst] getMaster] getName]]} { set limit [expr {$limit * 3}] }
    return [expr {$limit - [feeder_count $net]}]
}

proc feeder_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match *_feeder [[$iterm getInst] getName]]} { incr count }
    }
    return $count
}

# the tap point nearest the sink whose arrival, with a feeder's delay for the distance, meets the wanted one
proc best_tap {points location wanted {limit ""} {reach ""}} {
    global feeder_delay feeder_slope tap_reach tap_limit
    if {$limit eq ""} { set limit $tap_limit }
    if {$reach eq ""} { set reach $tap_reach }
    lassign $location sx sy
    set best ""
    set best_cost 1e9
    foreach point $points {
        lassign $point net place arrival
        if {[feeder_room $net $limit] <= 0} continue
        lassign $place px py
        set distance [to_um [expr {abs($px - $sx) + abs($py - $sy)}]]
        if {$distance > $reach} continue
        set estimate [expr {$arrival + $feeder_delay + $feeder_slope * $distance}]
        set cost [expr {abs($estimate - $wanted) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $place $estimate]
        }
    }
    return $best
}

proc sink_arrival {iterm} {
    set inst [$iterm getInst]
    return [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] rise]
}

# A late branch gets a feeder: a buffer beside a tap point early enough, whose own net carries the wire
# to the branch, so that the tapped net sees one more pin close by and its other sinks keep their
# arrival.
proc new_feeder {pin tap cell {at_sink 0}} {
    set block [ord::get_db_block]
    lassign $tap tap_net place estimate
    set name [string map {/ _ . _ \\ "" [ _ ] _} [[$pin getInst] getName]]_feeder
    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {$feeder eq "NULL"} { error "clock: $name exists already" }
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$feeder findITerm Y] connect $output
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $output
    [$feeder findITerm A] connect $tap_net
    lassign [expr {$at_sink ? [pin_location $pin] : $place}] px py
    $feeder setLocation $px $py
    $feeder setPlacementStatus PLACED
}

# a feeder moves to another tap, taking along the delay that it showed from its input to the branch
proc move_feeder {feeder pin points input through error {reach ""}} {
    global feeder_slope tap_reach tap_limit
    if {$reach eq ""} { set reach $tap_reach }
    lassign [pin_location $pin] sx sy
    lassign [$feeder getLocation] fx fy
    set old_distance [to_um [expr {abs($fx - $sx) + abs($fy - $sy)}]]
    set wanted [expr {$input - $error}]
    set best ""
    set best_cost 1e9
    set current [[$feeder findITerm A] getNet]
    foreach point $points {
        lassign $point net place arrival
        if {$net ne $current && [feeder_room $net $tap_limit] <= 0} continue
        lassign $place px py
        set distance [to_um [expr {abs($px - $sx) + abs($py - $sy)}]]
        if {$distance > $reach} continue
        set estimate [expr {$arrival + $feeder_slope * ($distance - $old_distance)}]
        set cost [expr {abs($estimate - $wanted) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $place $estimate]
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best net place estimate
    if {abs($estimate - $wanted) + 2.0 >= abs($error)} { return 0 }
    [$feeder findITerm A] disconnect
    [$feeder findITerm A] connect $net
    # a feeder that sits at its sink stays there, and only its input moves
    if {$old_distance > 10.0} {
        lassign $place px py
        $feeder setLocation $px $py
        $feeder setPlacementStatus PLACED
    }
    return 1
}

# the cells that the balance put between a branch and the tree, from the branch up
proc branch_chain {pin} {
    set chain {}
    set net [$pin getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {_(feeder|delay[0-9]*)$} [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# a delay cell is bypassed, and removed with the other idle cells once the passes are done
proc remove_buffer_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
}

# an early branch gets a delay buffer right at its input
proc delay_branch {pin cell} {
    set block [ord::get_db_block]
    set inst [$pin getInst]
    set net [$pin getNet]
    set base [string map {/ _ . _ \\ "" [ _ ] _} [$inst getName]]_delay
    set name $base
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} { set name $base$index }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    lassign [pin_location $pin] px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
}

# clock gates on the trunk, each with the registers below it, and the SRAM clock pins without
proc branches_of {port sram_pins} {
    set branches {}
    foreach net [trunk_nets $port] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend branches [list $iterm [registers_below [[$inst findITerm GCLK] getNet]]]
            }
        }
    }
    foreach pin $sram_pins { lappend branches [list $pin {}] }
    return $branches
}

proc ungated_registers {port} {
    set found {}
    foreach net [trunk_nets $port] {
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(SDF|DFF)([HL])} $master -> kind edge] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [list [$iterm getInst] [expr {$edge eq "H" ? "rise" : "fall"}]]
            }
        }
    }
    return $found
}

# nets of the register tree, below its root buffer
proc tree_nets {port inside} {
    set nets {}
    foreach net [trunk_nets $port] {
        set found 0
        set walk $net
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[regexp {_regs$} [$walk getName]]} {
                set found 1
                break
            }
            set driver [driver_of $walk]
            if {$driver eq ""} break
            set walk [[[$driver getInst] findITerm A] getNet]
            if {$walk eq "NULL"} break
        }
        if {$found == $inside} { lappend nets $net }
    }
    return $nets
}

# delay of each kind of delay cell as measured in the last pass, in ps
set delay_measured {BUFx2_ASAP7_75t_L 12.0 BUFx2_ASAP7_75t_R 18.0}

proc measure_delay_cells {} {
    global delay_measured
    set sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {_delay[0-9]*$} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] < 2} continue
        set master [[$inst getMaster] getName]
        set delay 0.0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set delay [expr {[sink_arrival $iterm] - [clock_arrival [$inst getName]/A rise]}]
        }
        dict lappend sums $master $delay
    }
    dict for {master delays} $sums {
        dict set delay_measured $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}

# the delay cell that comes nearest the gap without passing it by more than the tolerance
proc delay_cell_for {gap tolerance} {
    global delay_measured
    set best ""
    set best_delay 0.0
    dict for {master delay} $delay_measured {
        if {$delay <= $gap + $tolerance && $delay > $best_delay} {
            set best $master
            set best_delay $delay
        }
    }
    return $best
}

# the builder's delay buffers above a pin, nearest first
proc padding_above {pin} {
    set found {}
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![is_clock_buffer $inst]} break
        if {[string match delaybuf_* [$inst getName]]} { lappend found $inst }
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

# clock gates below a buffer, through buffers
proc gates_below {inst} {
    set gates {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {[is_clock_buffer $sink]} {
                lappend pending [[$sink findITerm Y] getNet]
            } else {
                lappend gates [$sink getName]
            }
        }
    }
    return $gates
}

# Each branch is measured before any edit, since edited nets have no parasitics until the next pass.
# A clock gate whose registers come later than the ungated trunk's mean loses the nearest of the
# builder's delay buffers above it, when every branch below that buffer is late enough; an early one
# gets a delay cell at its input. SRAM clock pins are fed at their offset from the registers' mean,
# and an early one gets a delay cell too.
proc balance_pass {port sram_pins sram_offset tolerance final} {
    global feeder_cell sram_reach
    estimate_parasitics -placement
    measure_delay_cells
    set points [tap_points [tree_nets $port 1]]
    set ungated [mean_arrival [ungated_registers $port]]
    set everyone [ungated_registers $port]
    set errors {}
    set plans {}
    foreach branch [branches_of $port $sram_pins] {
        lassign $branch pin registers
        if {[llength $registers]} {
            lappend everyone {*}$registers
            set error [expr {[mean_arrival $registers] - $ungated}]
            dict set errors [[$pin getInst] getName] $error
            lappend plans [list $pin $registers $error "" "" ""]
        }
    }
    set mean [mean_arrival $everyone]
    foreach pin $sram_pins {
        set chain [branch_chain $pin]
        set feeder [lindex [lmap inst $chain {expr {[string match *_feeder [$inst getName]] ? $inst : [continue]}}] 0]
        set now [expr {[$pin getNet] eq "NULL" ? "" : [sink_arrival $pin]}]
        set error [expr {$now eq "" ? 1e9 : $now - $mean - $sram_offset}]
        set input [expr {$feeder eq "" ? "" : [clock_arrival [$feeder getName]/A rise]}]
        lappend plans [list $pin {} $error $now $feeder $input]
    }
    set values [dict values $errors]
    puts [format "clock: ungated mean %.1f ps, register mean %.1f ps, gate branches %+.1f to %+.1f ps from the ungated mean" \
        $ungated $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$final} {
        foreach plan $plans {
            lassign $plan pin registers error
            if {abs($error) > $tolerance} { puts [format "clock: branch %s off by %+.1f ps" [[$pin getInst] getName] $error] }
        }
        return 0
    }

    set edits 0
    set removed {}
    foreach plan $plans {
        lassign $plan pin registers error now feeder input
        if {abs($error) <= $tolerance} continue
        if {![llength $registers]} {
            if {$feeder ne "" && [move_feeder $feeder $pin $points $input [expr {$now - $input}] $error $sram_reach]} {
                incr edits
            } elseif {$feeder eq ""} {
                set tap [best_tap $points [pin_location $pin] [expr {$mean + $sram_offset}] 1000 $sram_reach]
                if {$tap eq ""} { error "clock: no tap within reach for [[$pin getInst] getName]" }
                new_feeder $pin $tap $feeder_cell
                incr edits
            } elseif {$error < 0 && [set cell [delay_cell_for [expr {-$error}] $tolerance]] ne ""} {
                delay_branch $pin $cell
                incr edits
            }
            continue
        }
        if {$error > 0} {
            foreach buffer [padding_above $pin] {
                if {[dict exists $removed [$buffer getName]]} break
                set below [gates_below $buffer]
                set late 1
                foreach gate $below {
                    if {[dict exists $errors $gate] && [dict get $errors $gate] < 0.6 * 28.0} { set late 0 }
                }
                if {!$late} continue
                dict set removed [$buffer getName] 1
                remove_buffer_cell $buffer
                incr edits
                break
            }
        } elseif {[set cell [delay_cell_for [expr {-$error}] $tolerance]] ne ""} {
            delay_branch $pin $cell
            incr edits
        }
    }
    return $edits
}

# the port drives one buffer beside it, which drives the roots of the tree
proc buffer_clock_port {port cell} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [lindex [$bterm getBBox] 0]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $cell -net [get_nets $port] -buffer_name ${port}_port_buffer -location [list $x [expr {$y + 1.0}]]
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} { error "clock: the $port port drives [llength $loads] pins after its buffer" }
    set ::clock_port_buffer [[lindex $loads 0] getInst]
}

proc balance_clock_tree {port port_cell sram_pins sram_offset passes} {
    buffer_clock_port $port $port_cell
    for {set pass 0} {$pass < $passes} {incr pass} {
        set tolerance [expr {$pass < 2 ? 10.0 : 6.0}]
        set edits [balance_pass $port $sram_pins $sram_offset $tolerance 0]
        remove_idle_buffers
        detailed_placement
        if {!$edits} break
    }
    balance_pass $port $sram_pins $sram_offset 6.0 1
}
