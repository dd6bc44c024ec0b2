set target_utilization 0.54
set aspect_ratio 1.5
set die_margin 1.08
set sram_channel 10.0
set sram_pair_gap 0.8
set sram_halo 1.0
set sram_pairs {
    {*u_luma_line_0* *u_luma_line_1*}
    {*u_pixel_line_0* *u_pixel_line_1*}
    {*u_pixel_line_2* *u_pixel_line_3*}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_db [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set row_height [$site_db getHeight]
set site_width [$site_db getWidth]

# sram instances by master and name
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
if {[llength $srams] != 6} { error "expected six $sram_master instances, found [llength $srams]" }
proc find_sram {pattern} {
    set found {}
    foreach inst $::srams {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "$pattern matches [llength $found] SRAMs" }
    return [lindex $found 0]
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [$sram_master_db getWidth]
set sram_height [$sram_master_db getHeight]

# die from the synthesized area
lassign [std_cell_area] logic_area logic_cells
set sram_area [expr {6 * [to_um $sram_width] * [to_um $sram_height]}]
set core_target [expr {($logic_area + $sram_area) / $target_utilization}]
puts [format "floorplan: %.0f um2 in %d cells, %.0f um2 of SRAM, core of %.0f um2" \
    $logic_area $logic_cells $sram_area $core_target]

# the track grids exist only once a floorplan does, so a first one is made to read them
initialize_floorplan -site $site -die_area {0 0 100 100} -core_area {2 2 98 98}
source $platform/openRoad/make_tracks.tcl
set m4_y [[track_grid M4] getGridY]
set m4_pitch [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]
set m4_origin [expr {[lindex $m4_y 0] % $m4_pitch}]

# the core top is chosen so that the SRAM pins, flush below it, lie on M4 tracks
set pin_box [lindex [[lindex [[$sram_master_db findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set sram_y_remainder [expr {(($m4_origin - $pin_center_y) % $m4_pitch + $m4_pitch) % $m4_pitch}]

set margin [snap_up [to_dbu $die_margin] $row_height 0]
if {$row_height % $site_width} { error "rows are off the site grid" }
set core_left $margin
set rows_guess [expr {int(sqrt($core_target / $aspect_ratio) * $dbu / $row_height)}]
set best {}
for {set rows [expr {$rows_guess - 60}]} {$rows <= $rows_guess + 60} {incr rows} {
    # a few extra rows of margin at the south put the core top on the M4 pitch
    for {set extra 0} {$extra < $m4_pitch} {incr extra} {
        set core_bottom [expr {$margin + $extra * $row_height}]
        set core_top [expr {$core_bottom + $rows * $row_height}]
        if {(($core_top - $sram_height - $sram_y_remainder) % $m4_pitch) == 0} break
    }
    if {$extra == $m4_pitch} continue
    set die_height [expr {$core_top + $margin}]
    set die_height [expr {$die_height + $die_height % 2}]
    set die_width [expr {$die_height * 3 / 2}]
    set sites [expr {($die_width - $margin - $core_left) / $site_width}]
    set core_area [expr {[to_um [expr {$sites * $site_width}]] * [to_um [expr {$rows * $row_height}]]}]
    set miss [expr {abs($core_area - $core_target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $rows $core_bottom $sites $die_width $die_height]
    }
}
if {$best eq ""} { error "no core height puts the SRAM pins on M4 tracks" }
lassign $best - rows core_bottom sites die_width die_height
set core_top [expr {$core_bottom + $rows * $row_height}]
set core_right [expr {$core_left + $sites * $site_width}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
    -core_area [list [to_um $core_left] [to_um $core_bottom] [to_um $core_right] [to_um $core_top]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
if {[$core yMax] != $core_top || [$core xMin] != $core_left} { error "the core moved from its computed edges" }
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% planned" \
    [to_um $die_width] [to_um $die_height] [to_um [$core dx]] [to_um [$core dy]] \
    [expr {100.0 * ($logic_area + $sram_area) / ([to_um [$core dx]] * [to_um [$core dy]])}]]

# sram band, north-west, pairs face to face on the site grid
set sram_y [expr {$core_top - $sram_height}]
set x $core_left
foreach pair $sram_pairs {
    lassign $pair west_name east_name
    if {$x != $core_left} { set x [snap_up [expr {$x + [to_dbu $sram_pair_gap]}] $site_width $core_left] }
    set west [find_sram $west_name]
    $west setOrient MY
    $west setLocation $x $sram_y
    $west setPlacementStatus FIRM
    set x [snap_up [expr {$x + $sram_width + [to_dbu $sram_channel]}] $site_width $core_left]
    set east [find_sram $east_name]
    $east setOrient R0
    $east setLocation $x $sram_y
    $east setPlacementStatus FIRM
    set x [expr {$x + $sram_width}]
    puts [format "floorplan: %s MY at x %.3f, %s R0 at x %.3f, channel %.3f um" \
        [$west getName] [to_um [[$west getBBox] xMin]] [$east getName] [to_um [[$east getBBox] xMin]] \
        [to_um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
}
source flow/itm/pins.tcl
fixed_pins
pin_constraints
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps at the kit distance
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# power grid, M1 and M2 rails up to an M8 and M9 mesh
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 and V8 arrays break the cut spacing rules, so the pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the core M5 straps cross the SRAM M4 stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
