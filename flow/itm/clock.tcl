set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# registers at the pixel and fabric ports, which must sit on leaves without a clock gate
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^(pix|fab)_} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [load_tree $net] sinks tree
            foreach sink $sinks {
                set inst [[lindex $sink 0] getInst]
                if {[regexp {^SDF} [[$inst getMaster] getName]] && [[[lindex $sink 0] getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
            }
        } else {
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver ""
                foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
                if {$driver eq ""} break
                set inst [$driver getInst]
                if {[regexp {^SDF} [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] $inst
                    break
                }
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    return [dict values $found]
}

proc gated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc check_port_registers {} {
    set registers [port_registers]
    set gated_names {}
    foreach inst $registers {
        if {[gated [$inst findITerm CLK]]} { lappend gated_names [verilog_name [$inst getName]] }
    }
    puts "clock: [llength $registers] port registers, [llength $gated_names] behind a clock gate"
    if {[llength $gated_names]} { error "clock: port registers behind a clock gate: [lrange $gated_names 0 9]" }
}

# SRAM clock pins leave the tree while it is built, so that the builder does not balance them apart
proc detach_sram_clocks {} {
    global sram_master
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set pin [$inst findITerm clk]
        lappend detached [list $pin [$pin getNet]]
        $pin disconnect
    }
    return $detached
}

# each SRAM clock pin joins the leaf of its own clock that ends nearest to it
proc attach_sram_clocks {detached} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set root $net
        for {set depth 0} {$depth < 64} {incr depth} {
            set source ""
            foreach pin [$root getITerms] { if {[$pin isOutputSignal]} { set source $pin } }
            if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
            set root [[[$source getInst] findITerm A] getNet]
        }
        dict set leaves [$net getName] [list $net $root [[$driver getInst] getLocation]]
    }
    foreach item $detached {
        lassign $item pin original
        lassign [[$pin getInst] getLocation] px py
        set best {}
        dict for {name leaf} $leaves {
            lassign $leaf net root location
            if {$root ne $original} continue
            lassign $location x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        if {$best eq ""} { error "clock: no leaf of [$original getName] for [[$pin getInst] getName]" }
        $pin connect [lindex $best 1]
        puts [format "clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [[lindex $best 1] getName] [to_um [lindex $best 0]]]
    }
}

# Each clock gate drives its registers with no tree below it: one copy of the gate for every group
# of registers that is small and close enough for a stronger gate cell to drive. Groups sized by
# their load instead (a small group spanning more) gave a third fewer copies, but 52 ps of mean gate
# output slew at SS against 39 ps.
set gate_group_size 20
set gate_group_span 30.0
set gate_cell ICGx4_ASAP7_75t_R

# A group of fewer than six registers joins its nearest sibling while the two hold at most 20
# registers within 45 um (half perimeter). On the placement of release 1.4 this leaves 537 gates and
# copies against 706, and 516 clock buffers against 605; 60 um left 507 and 468, but 166 copies took
# ICGx8DC against 140, for about the same clock power on the tree's estimates.
set gate_merge_below 6
set gate_merge_span 45.0

# A gate whose registers see more than 55 ps of clock slew at SS on the tree's estimates takes the
# strongest gate cell before the branches are balanced. Resized in the ECO stage instead, 34 gates
# moved their registers up to 19 ps early and cost that much setup after its repair.
set gate_slew_limit 55.0
set gate_strongest ICGx8DC_ASAP7_75t_R

# the clk port drives one strong buffer at the pin, so that its own driver sees a short wire
set clock_port_cell BUFx12_ASAP7_75t_L

# SRAM clock pins arrive this much before the registers' mean at SS (estimates on the typical-only model)
set sram_clock_offset -60.0
