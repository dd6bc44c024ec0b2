proc port_names {patterns} { return [lmap port [get_ports $patterns] {get_full_name $port}] }

# west pins stay below the SRAM band, east pins anywhere on the edge
proc pin_constraints {} {
    global sram_master
    set band_south {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set y [[$inst getBBox] yMin]
        if {$band_south eq "" || $y < $band_south} { set band_south $y }
    }
    set west_top [format %.3f [expr {[to_um $band_south] - 2.0}]]
    set west_pins [port_names {pix_in_* ring_in_* ring_out_* rst_n ring_rst_n ring_clk scan_en scan_in*}]
    set_io_pin_constraint -pin_names $west_pins -region left:2-$west_top
    set_io_pin_constraint -pin_names [port_names {pix_out_* scan_out*}] -region right:*
}

# fabric pins in bit order on M5, south and north alike, and clk at mid south
proc fixed_pins {} {
    set die [[ord::get_db_block] getDieArea]
    set m5_x [[track_grid M5] getGridX]
    set m5_pitch [expr {[lindex $m5_x 1] - [lindex $m5_x 0]}]
    set m5_origin [expr {[lindex $m5_x 0] % $m5_pitch}]
    set pin_size {0.024 0.24}
    set first [expr {155.0 / 208.0 * [to_um [$die dx]]}]
    set last [expr {200.0 / 208.0 * [to_um [$die dx]]}]
    set names [list valid]
    for {set bit 0} {$bit < 288} {incr bit} { lappend names "data\[$bit\]" }
    set step [expr {max(1, int([to_dbu [expr {$last - $first}]] / ([llength $names] - 1) / $m5_pitch)) * $m5_pitch}]
    set x [snap_up [to_dbu $first] $m5_pitch $m5_origin]
    foreach name $names {
        place_pin -pin_name fab_in_$name -layer M5 -location [list [to_um $x] 0] \
            -pin_size $pin_size -force_to_die_boundary
        place_pin -pin_name fab_out_$name -layer M5 -location [list [to_um $x] [to_um [$die yMax]]] \
            -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    set clock_x [snap_up [expr {[$die dx] / 2}] $m5_pitch $m5_origin]
    place_pin -pin_name clk -layer M5 -location [list [to_um $clock_x] 0] -pin_size $pin_size -force_to_die_boundary
}

# The west and east pins stay where release 1.2 has them. flow/itm/pins_release_1.2.tsv is generated
# from that layout's DEF by scripts/pins_from_def.py; the fabric pins and clk, FIXED in the list,
# are placed by rule in the floorplan (fixed_pins) and checked against the list there.
set pin_list flow/itm/pins_release_1.2.tsv
proc read_pin_list {path} {
    set rows {}
    set f [open $path]
    while {[gets $f line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 7} { error "$path: unparsed line: $line" }
        lappend rows $fields
    }
    close $f
    if {![llength $rows]} { error "$path: no pins" }
    return $rows
}
proc held_pins {path} {
    set placed 0
    foreach row [read_pin_list $path] {
        lassign $row name layer x y width height status
        if {$status ne "PLACED"} continue
        if {[get_ports -quiet $name] eq ""} { error "$path: no port $name" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    puts "pins: $placed west and east pins placed as in $path"
}
