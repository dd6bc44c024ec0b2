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

# The frame end now wins over a line start. The new next state, set | (!clear & armed), equals the
# old one, !clear & (set | armed), or'ed with set, so one OR gate ahead of D makes the change. set is
# frame_end & !current_first, which the old netlist forms as input A2 of the OA211 that drives D.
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

set gate [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] eco_replay_armed]
set next [odb::dbNet_create $block eco_replay_armed_next]
$data disconnect
[$gate findITerm A] connect $next_old
[$gate findITerm B] connect $frame_end
[$gate findITerm Y] connect $next
$data connect $next
puts "eco: [$gate getName] ([[$gate getMaster] getName]) takes [$next_old getName] and [$frame_end getName], drives [$next getName] to [$flop getName]/D"

# placed at the flop it drives, and legalised with every other cell locked
lassign [$flop getLocation] x y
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
