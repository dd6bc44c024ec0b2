source flow/lib/common.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/floorplan/itm.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/place/itm.odb"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build/scan_chains.txt"}]

set target_utilization 54.0
set utilization_tolerance 1.5
set sram_order {u_luma_line_0 u_luma_line_1 u_pixel_line_0 u_pixel_line_1 u_pixel_line_2 u_pixel_line_3}
set sram_channel 10.0
set sram_halo 1.0
set top_layer M7

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr ::failures
    }
}
proc um {dbu} { return [expr {$dbu / 1000.0}] }

foreach path [list $floorplan_db $placed_db $chain_file] {
    if {![file exists $path]} {
        puts "FLOORPLAN FAIL: no $path"
        exit 1
    }
}

# outline and utilization, from the floorplan
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set block [[$start getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline"
check {[$die dx] > [$die dy]} "long side east-west"
check {abs([$die dx] / double([$die dy]) - 1.5) < 0.005} \
    [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] [expr {[$die dx] / double([$die dy])}]]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    [format "utilization at the start %.2f%%, planned %.0f%%" $utilization $target_utilization]

# the rest from the placed block
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]

puts "SRAMs"
set srams {}
foreach name $sram_order {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match *$name* [$inst getName]]} { lappend found $inst }
    }
    check {[llength $found] == 1} "$name is one $sram_master"
    lappend srams [lindex $found 0]
}
if {[lsearch $srams {}] >= 0} {
    puts "FLOORPLAN FAIL: SRAMs missing"
    exit 1
}
set m4 [$block findTrackGrid [$tech findLayer M4]]
set m4_y [$m4 getGridY]
set previous_east {}
set index 0
foreach inst $srams {
    set box [$inst getBBox]
    set name [lindex $sram_order $index]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    check {[$inst getOrient] eq $orient} "$name is $orient"
    check {[$box yMax] == [$core yMax]} "$name flush with the north core edge"
    check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
    if {$index == 0} {
        check {[$box xMin] == [$core xMin]} "$name flush with the west core edge"
    } elseif {$index % 2} {
        set channel [um [expr {[$box xMin] - $previous_east}]]
        check {abs($channel - $sram_channel) < 0.1} [format "channel of %.3f um east of %s" $channel [lindex $sram_order [expr {$index - 1}]]]
    } else {
        check {[$box xMin] >= $previous_east} "$name east of [lindex $sram_order [expr {$index - 1}]]"
    }
    set clock_pin [$inst findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    check {[lsearch -exact $m4_y $pin_y] >= 0} "$name pins on M4 tracks"
    set facing [expr {$index % 2 ? [$box xMin] : [$box xMax]}]
    check {abs([$pin_box xMin] - $facing) <= 24 || abs([$pin_box xMax] - $facing) <= 24} "$name pins face its partner"
    set previous_east [$box xMax]
    incr index
}

# halos: no row and no placed cell within the halo of a SRAM
set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron]) - 1}]
set crowded 0
set row_hits 0
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} { incr row_hits }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} { incr crowded }
    }
}
check {$row_hits == 0} "no rows inside the SRAM halos ($row_hits)"
check {$crowded == 0} "no cells inside the SRAM halos ($crowded)"

# pin sides
puts "pins"
set band_south [[[lindex $srams 0] getBBox] yMin]
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set misplaced {}
set high_pins {}
set fabric_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edge [edge_of $bterm]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} { lappend high_pins $name }
        }
    }
    if {[regexp {^(pix_in_|ring_|scan_in|scan_en$|rst_n$|ring_rst_n$|ring_clk$)} $name]} {
        if {$edge ne "west" || [$box yMax] > $band_south} { lappend misplaced "$name ($edge)" }
    } elseif {[regexp {^(pix_out_|scan_out)} $name]} {
        if {$edge ne "east"} { lappend misplaced "$name ($edge)" }
    } elseif {[regexp {^fab_(in|out)_(.*)$} $name -> direction bit]} {
        if {$edge ne [expr {$direction eq "in" ? "south" : "north"}]} { lappend misplaced "$name ($edge)" }
        dict set fabric_x $bit $direction [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {$name eq "clk"} {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$edge ne "south" || abs($center - [$die dx] / 2) > 0.05 * [$die dx]} { lappend misplaced "clk ($edge)" }
    } else {
        lappend misplaced "$name (no rule)"
    }
}
check {![llength $misplaced]} "every pin on its edge [lrange $misplaced 0 4]"
check {![llength $high_pins]} "pins on $top_layer or below [lrange $high_pins 0 4]"
set unmatched {}
set outside {}
dict for {bit sides} $fabric_x {
    if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
        lappend unmatched $bit
        continue
    }
    set x [um [dict get $sides in]]
    set scale [expr {[um [$die dx]] / 208.0}]
    if {$x < 150 * $scale || $x > 205 * $scale} { lappend outside $bit }
}
check {[dict size $fabric_x] == 289 && ![llength $unmatched]} "fab_out bit above fab_in bit for [dict size $fabric_x] bits [lrange $unmatched 0 4]"
check {![llength $outside]} "fabric pins within about 155 to 200 um, scaled [lrange $outside 0 4]"

# every signal pin where release 1.2 has it: layer, centre and size as in the generated list (the held
# pins are FIXED here, where release 1.2 had them PLACED)
source flow/itm/pins.tcl
if {[info exists ::env(PIN_LIST)]} { set pin_list $::env(PIN_LIST) }
if {![file exists $pin_list]} {
    puts "FLOORPLAN FAIL: no $pin_list"
    exit 1
}
set listed {}
foreach row [read_pin_list $pin_list] { dict set listed [lindex $row 0] [lrange $row 1 end] }
set moved {}
set unlisted {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    if {![dict exists $listed $name]} {
        lappend unlisted $name
        continue
    }
    lassign [dict get $listed $name] layer x y width height status
    set pins [$bterm getBPins]
    set shapes {}
    foreach pin $pins { foreach shape [$pin getBoxes] { lappend shapes $shape } }
    if {[llength $shapes] != 1} {
        lappend moved "$name ([llength $shapes] shapes)"
        continue
    }
    set shape [lindex $shapes 0]
    set found [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] \
        [um [expr {([$shape xMin] + [$shape xMax]) / 2.0}]] [um [expr {([$shape yMin] + [$shape yMax]) / 2.0}]] \
        [um [expr {[$shape xMax] - [$shape xMin]}]] [um [expr {[$shape yMax] - [$shape yMin]}]]]
    set wanted [format "%s %.3f %.3f %.3f %.3f" $layer $x $y $width $height]
    if {$found ne $wanted} { lappend moved "$name at {$found}, listed {$wanted}" }
}
check {![llength $moved] && ![llength $unlisted] && $signal_pins == [dict size $listed]} \
    "$signal_pins signal pins as in $pin_list ([dict size $listed] listed), [llength $moved] moved [lrange $moved 0 2], [llength $unlisted] unlisted [lrange $unlisted 0 2]"

puts "routing"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires }
    }
}
check {$high_wires == 0} "no signal wire above $top_layer"

# scan chains against the netlist
puts "scan chains"
source flow/lib/scan.tcl
proc chain_driver {iterm_or_net} {
    set net $iterm_or_net
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
        }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return [list none "" $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(CK)?INV} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list inst $inst $inversions]
        }
    }
    return [list none "" $inversions]
}

set listed {}
set chains {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string match "chain *" $line] || $line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
        puts "FLOORPLAN FAIL: unreadable line in $chain_file: $line"
        exit 1
    }
    lassign $fields chain position name clock edge inverted
    dict lappend chains $chain [list $position $name $clock $edge $inverted]
    if {[dict exists $listed $name]} { check 0 "$name listed twice" }
    dict set listed $name 1
}
close $in

set scan_flops 0
set unlisted 0
set by_name {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    incr scan_flops
    set name [verilog_name [$inst getName]]
    dict set by_name $name $inst
    if {![dict exists $listed $name]} { incr unlisted }
}
check {$unlisted == 0 && $scan_flops == [dict size $listed]} "all $scan_flops scan flops listed once ($unlisted missing)"
check {[lsort [dict keys $chains]] eq {0 1 2 3 4 5 6 7}} "eight chains"

dict for {chain members} $chains {
    set members [lsort -integer -index 0 $members]
    set wrong_clock 0
    set broken 0
    set previous "port scan_in\[$chain\]"
    set expected_clock [expr {$chain == 7 ? "ring_clk" : "clk"}]
    set carry 0
    set last ""
    foreach member $members {
        lassign $member position name clock edge inverted
        if {![dict exists $by_name $name]} { incr broken; continue }
        set inst [dict get $by_name $name]
        if {[clock_port [$inst findITerm CLK]] ne $expected_clock} { incr wrong_clock }
        lassign [chain_driver [[$inst findITerm SI] getNet]] kind source inversions
        set found [expr {$kind eq "inst" ? "inst [verilog_name [$source getName]]" : "$kind $source"}]
        if {$found ne $previous || $inverted != ($carry + $inversions) % 2} { incr broken }
        set carry [expr {($inverted + 1) % 2}]
        set previous "inst $name"
        set last $name
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [chain_driver $port_net] kind source inversions
    set tail_ok [expr {$kind eq "inst" && [verilog_name [$source getName]] eq $last && ($carry + $inversions) % 2 == 0}]
    check {$wrong_clock == 0} "chain $chain: [llength $members] flops, all on $expected_clock"
    check {$broken == 0 && $tail_ok} "chain $chain: linked as listed from scan_in to a true scan_out"
    check {![regexp {u_[a-z_]*sync[a-z_]*\.stage1} $last]} "chain $chain does not end on a first synchronizer stage"
}

if {$failures} {
    puts "FLOORPLAN FAIL: $failures checks"
    exit 1
}
puts "FLOORPLAN PASS"
