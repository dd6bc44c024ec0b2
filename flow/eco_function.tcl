source flow/lib/common.tcl
source flow/lib/corner.tcl
source flow/lib/eco.tcl
set dir [stage_dir patch]

# the logic difference of the two syntheses of itm_frame_timing must be the one this patch makes
set report [open $dir/logic_diff.txt]
set difference [read $report]
close $report
set unproven [regexp -all -inline {Unproven \$equiv \S+: \\(\S+)_gold} $difference]
if {![regexp {Of those cells \d+ are proven and 1 are unproven} $difference] || [lindex $unproven 1] ne "replay_armed"} {
    error "eco: the logic difference is not the next state of replay_armed alone, see $dir/logic_diff.txt"
}

# release 1.1's final layout without its fill
read_corner $build/final/itm.odb ss
remove_fillers
check_placement -verbose
global_route -start_incremental
set before [snapshot]

# The frame end now wins over a line start. The old next state, !reset & !clear & (set | armed), or'ed
# with set & !reset gives the new one, !reset & (set | (!clear & armed)), so one AO21 ahead of D makes
# the change. set is frame_end & !current_first, which the old netlist forms as input A2 of the OA211
# that drives D, and reset is the inverted output of u_reset_sync.stage3_reg.
set block [ord::get_db_block]
set flop [$block findInst u_frame_timing.replay_armed_reg]
if {$flop eq "NULL"} { error "eco: no u_frame_timing.replay_armed_reg" }
set data [$flop findITerm D]
set next_old [$data getNet]
set driver [[$next_old getFirstOutput] getInst]
if {![string match OA211x* [[$driver getMaster] getName]]} {
    error "eco: D of replay_armed_reg is driven by [[$driver getMaster] getName], not an OA211"
}
set armed [[[$driver findITerm A1] getNet] getFirstOutput]
if {![string match INVx* [[[$armed getInst] getMaster] getName]]
    || [[[$armed getInst] findITerm A] getNet] ne [[$flop findITerm QN] getNet]} {
    error "eco: input A1 of [$driver getName] is not replay_armed"
}
set frame_end [[$driver findITerm A2] getNet]

# !reset is stage3 itself: of the reset tree's nets behind an odd number of inverters, the one driven
# nearest the flop
set stage3 [$block findInst u_reset_sync.stage3_reg]
if {$stage3 eq "NULL"} { error "eco: no u_reset_sync.stage3_reg" }
lassign [$flop getLocation] x y
set not_reset ""
set pending [list [list [[$stage3 findITerm QN] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$inverted && ($not_reset eq "" || $distance < $best)} {
        set not_reset $net
        set best $distance
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)x} $master]} continue
        lappend pending [list [[[$iterm getInst] findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    }
}
if {$not_reset eq ""} { error "eco: the reset tree of u_reset_sync.stage3_reg has no inverted net" }

set gate [odb::dbInst_create $block [[ord::get_db] findMaster AO21x1_ASAP7_75t_R] eco_replay_armed]
set next [odb::dbNet_create $block eco_replay_armed_next]
$data disconnect
[$gate findITerm A1] connect $frame_end
[$gate findITerm A2] connect $not_reset
[$gate findITerm B] connect $next_old
[$gate findITerm Y] connect $next
$data connect $next
puts [format "eco: %s (%s) takes %s, %s and %s (driven %.1f um away), drives %s to %s/D" [$gate getName] \
    [[$gate getMaster] getName] [$frame_end getName] [$next_old getName] [$not_reset getName] [to_um $best] \
    [$next getName] [$flop getName]]

# placed at the flop it drives, and legalised with every other cell locked
$gate setLocation $x $y
$gate setPlacementStatus PLACED
global_connect
legalise_changed $before
lassign [$gate getLocation] gx gy
puts [format "eco: %s at (%.3f, %.3f) um, %.3f um from the flop" [$gate getName] [to_um $gx] [to_um $gy] \
    [to_um [expr {abs($gx - $x) + abs($gy - $y)}]]]

route_touched $before {} $dir function
save_stage patch
write_def $dir/itm.def
