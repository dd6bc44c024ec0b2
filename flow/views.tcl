source flow/lib/common.tcl
source flow/lib/modes.tcl
source flow/lib/corner.tcl

# Each mode and corner is written in a session of its own: with several corners
# loaded, the fast model would take the slow corner's clock-to-output and hide
# hold misses at the top.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$corner ni {ss tt ff}} { error "VIEW_CORNER must be ss, tt or ff, not $corner" }
if {$mode ni {func shift}} { error "VIEW_MODE must be func or shift, not $mode" }
set mode_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set model [expr {$mode eq "func" ? "itm_$corner" : "itm_${mode}_$corner"}]
set dir [stage_dir views]
set layout $build/[expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]

read_db $layout/itm.odb

# sequential Liberty without the clock gates' shift condition, as in flow/lib/corner.tcl
foreach lib [timed_libs $corner] { read_liberty $lib }
set spef $layout/itm.spef

# The mode's SDC after the tree, without set_driving_cell: a driving cell on the
# clock port would be counted into every arc of the model, and the model's own
# input-slew tables stand for the driver at the top.
set ::clock_tree_built 1
set text [read [set f [open $mode_sdc]]]
close $f
set kept {}
set driving {}
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\y} $line]} {
        lappend driving $line
    } else {
        lappend kept $line
    }
}
if {[llength $driving] != 1} { error "expected one set_driving_cell line in $mode_sdc, found [llength $driving]" }
set view_sdc $dir/itm_view_${mode}_$corner.sdc
set f [open $view_sdc w]
puts $f [join $kept \n]
close $f
read_sdc $view_sdc
read_spef $spef

# the model holds the block's own insertion delay; the top adds its source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $model -cell_name itm $dir/$model.lib
puts "view: $dir/$model.lib"

# The reference pins as a session of the whole SDC chooses them: the driving
# cell delays the clock port, and the parasitics are read again after it.
uplevel #0 [lindex $driving 0]
read_spef $spef

# the SDC for the top, with each register nearest the mean clock arrival named
if {[regsub -all -line {^\s*source\s+\S*/opt/signoff/sdc\.tcl[ \t]*\n} $text {} text] != 1} {
    error "$mode_sdc does not source /opt/signoff/sdc.tcl once"
}
set tree {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*(set_propagated_clock [^\n]*)\s*\}}
if {[regsub $tree $text {\1} text] != 1} { error "no clock_tree_built condition around set_propagated_clock in $mode_sdc" }
set chosen {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} { error "at_mean_arrival $clock gave no reference pin: $words" }
    set pin [sta::get_full_name [lindex $words 3]]
    dict set chosen $clock $pin
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}
if {![dict size $chosen]} { error "no at_mean_arrival in $mode_sdc" }
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $text word]} {
    error "$mode_sdc still names $word after the reference pins are written out"
}
proc digest {path} { return [string range [lindex [exec sha256sum $path] 0] 0 11] }
set header [list \
    "# $mode mode of itm, from $mode_sdc (sha256 [digest $mode_sdc]) on the final layout $layout/itm.odb (sha256 [digest $layout/itm.odb])" \
    "# reference pins chosen by the [string toupper $corner] corner alone, on $spef: the register nearest the mean clock arrival at [string toupper $corner]" \
    "# clocks propagated, times in ps and loads in fF as in the ASAP7 Liberty; reads without /opt/signoff/sdc.tcl"]
set resolved $dir/itm_${mode}_$corner.sdc
set f [open $resolved w]
puts $f [join $header \n]
puts -nonewline $f $text
close $f
puts "view: $resolved"

# the reference registers' mean arrival, and the worst slack through the SRAMs,
# which rests on their typical-only view
set figures [open $dir/itm_${mode}_${corner}_figures.txt w]
dict for {clock pin} $chosen {
    puts $figures [format "reference %s %.1f %s" $clock [mean_clock_arrival $clock] $pin]
}
set worst {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"]] {
    if {[get_property $pin direction] ni {input output} || [get_property $pin is_clock]} continue
    foreach {check side} {setup max hold min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || $slack > 1e20} continue
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack [get_full_name $pin]]
        }
    }
}
foreach check {setup hold} {
    if {![dict exists $worst $check]} { error "no $check slack through the SRAMs" }
    puts $figures [format "sram %s %.1f %s" $check {*}[dict get $worst $check]]
}
close $figures
puts "view: $dir/itm_${mode}_${corner}_figures.txt"

# abstract and supply netlist once, with the typical corner
if {$mode eq "func" && $corner eq "tt"} {
    write_verilog -include_pwr_gnd $dir/itm_pg.v
    puts "view: $dir/itm_pg.v"
    write_abstract_lef -bloat_occupied_layers $dir/itm.lef
    puts "view: $dir/itm.lef"
}
