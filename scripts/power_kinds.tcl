proc fail {message} {
    puts "POWER KINDS FAIL: $message"
    exit 1
}

foreach name {POWER_KINDS_DB POWER_KINDS_POWER POWER_KINDS_CELLS POWER_KINDS_NETS POWER_KINDS_MASTERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(POWER_KINDS_DB)
set power_script $::env(POWER_KINDS_POWER)
set power_folder [file dirname $power_script]
foreach path [list $database $power_script $power_folder/ports.sdc] {
    if {![file exists $path]} { fail "no $path" }
}

# read the libraries, parasitics and activity from sign-off's own power.tcl, because the breakdown
# checks the register power below against sign-off's
namespace eval ::so {}
set in [open $power_script]
set text [read $in]
close $in
foreach variable {libs spef annotate} {
    if {![regexp -line "^set ::so::$variable .*\$" $text line]} { fail "$power_script sets no ::so::$variable" }
    eval $line
}
foreach path [concat $::so::libs [list $::so::spef $::so::annotate]] {
    if {![file exists $path]} { fail "no $path, named in $power_script" }
}

if {[catch { read_db $database } message]} { fail "can't read $database: $message" }
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc plain {name} { return [string map {\\ {}} $name] }
proc master_name {inst} { return [[$inst getMaster] getName] }
proc is_repeater {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]] }
proc is_sequential {inst} { return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [master_name $inst]] }
proc is_register {inst} { return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [master_name $inst]]}] }
proc area_of {master} {
    global units
    return [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
}
proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return ""
}

# clock tree cells
set clock_cells {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port in $database" }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [master_name $inst]] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] 1
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
}

# port buffers, back from an output only while each repeater drives the port alone
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk ring_clk}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![is_repeater $inst] || [dict exists $port_cells [$inst getName]]} continue
                dict set port_cells [$inst getName] 1
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    } else {
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_repeater [$driver getInst]]} break
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
            set inst [$driver getInst]
            dict set port_cells [$inst getName] 1
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
}

# input cone up to the first registers
set port_cone {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in {clk ring_clk}} continue
    lappend pending [$bterm getNet]
}
set visited {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst] || [dict exists $port_cone [$inst getName]]} continue
        dict set port_cone [$inst getName] 1
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
        }
    }
}

# the flops have QN only, so an inverter fed from a QN through buffers stands in for the missing Q
proc behind_qn {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        if {[is_sequential $source]} { return [expr {[[$driver getMTerm] getName] eq "QN"}] }
        if {![regexp {^(BUF|HB)} [master_name $source]]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc reaches_scan_input {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [master_name $inst]]} {
                return 1
            }
        }
    }
    return 0
}

proc launch_of {net} {
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_sequential $inst]} { return "[$inst getName].[[$driver getMTerm] getName]" }
        if {![is_repeater $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# innermost clock gate above a clock pin, or the clock port
proc clock_branch {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [master_name $inst]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc kind_of {inst} {
    global clock_cells port_cells port_cone
    set name [$inst getName]
    set master [master_name $inst]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match TAPCELL* $master]} { return tap }
    if {[regexp {^(FILLER|DECAP)} $master]} { return fill }
    if {[dict exists $clock_cells $name]} { return [expr {[string match ICG* $master] ? "clock_gate" : "clock_buffer"}] }
    if {[is_sequential $inst]} { return [expr {[regexp {_clone[0-9]+$} $name] ? "clone" : "flop"}] }
    if {[regexp {^(hold|scan_hold|scan_delay)[0-9]+$} $name] && [regexp {^(BUF|HB)} $master]} {
        if {[dict exists $port_cone $name]} { return hold_port }
        if {[reaches_scan_input [[$inst findITerm Y] getNet]]} { return hold_scan }
        return hold_functional
    }
    if {[dict exists $port_cells $name]} { return port }
    if {[regexp {^(INV|CKINV)} $master] && [behind_qn $inst]} { return qn_inverter }
    if {[regexp {^(place|rebuffer|split|wire|load_slew)[0-9]*$} $name] && [string match BUF* $master]} { return repair }
    # gates that timing repair copied to split their loads
    if {[$inst findITerm CLK] eq "NULL" && [regexp {^clone[0-9]+$} $name] && ![regexp {^(BUF|HB|INV|CKINV)} $master]} { return logic }
    if {[$inst findITerm CLK] eq "NULL" && ([regexp {^_[0-9]+_$} $name] || [string match TIE* $master])} { return logic }
    return ""
}

# cells
set rows {}
set strays {}
set registers {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind eq ""} {
        lappend strays "[plain [$inst getName]] ([master_name $inst])"
        continue
    }
    set master [$inst getMaster]
    set branch ""
    set launch ""
    set clock_pin [expr {[$master isBlock] ? [$inst findITerm clk] : [$inst findITerm CLK]}]
    if {$kind in {flop clone clock_buffer macro}} {
        set input [expr {$kind eq "clock_buffer" ? [$inst findITerm A] : $clock_pin}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { fail "[plain [$inst getName]] has no clock input" }
        set branch [clock_branch [$input getNet]]
        if {$branch eq ""} { fail "no clock gate or port above [plain [$inst getName]]" }
    } elseif {$kind eq "clock_gate"} {
        set branch [clock_branch [[$inst findITerm CLK] getNet]]
    }
    if {$kind eq "hold_scan"} {
        set launch [launch_of [[$inst findITerm A] getNet]]
        if {$launch eq ""} { fail "the scan hold cell [plain [$inst getName]] has no register above it" }
    }
    if {$kind in {flop clone}} { dict set registers [plain [$inst getName]] 1 }
    lappend rows [list [plain [$inst getName]] [master_name $inst] $kind [format %.5f [area_of $master]] \
        [plain $branch] [plain $launch]]
}
if {[llength $strays]} { fail "[llength $strays] cells fall in no kind, first [lrange $strays 0 4]" }

# signal nets
set out [open $::env(POWER_KINDS_NETS) w]
puts $out "net\tdriver\tloads"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { set driver $name } else { lappend loads $name }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver "<[$bterm getName]>" } else { lappend loads "<[$bterm getName]>" }
    }
    puts $out "[plain [$net getName]]\t$driver\t[join [lsort -unique $loads] { }]"
}
close $out

# masters
set out [open $::env(POWER_KINDS_MASTERS) w]
puts $out "master\tarea_um2"
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $out "[$master getName]\t[format %.5f [area_of $master]]"
    }
}
close $out

# power setup as in power.tcl
foreach lib $::so::libs {
    if {[catch { read_liberty $lib } message]} { fail "can't read $lib: $message" }
}
if {[catch {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $power_folder/ports.sdc
    source $::so::annotate
} message]} { fail "can't set up the power run: $message" }

# register power, then clock-pin power with every pin but CLK held still at its own duty, which
# leaves only the clock pin's share of the internal power
set scene [sta::cmd_scene]
set before {}
set quiet_pins {}
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {![dict exists $registers $name]} continue
    dict set before $name [sta::instance_power $inst $scene]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ne "user"} { fail "[get_full_name $pin] has no activity from $::so::annotate" }
        lappend quiet_pins [list $pin [lindex $activity 1]]
    }
}
if {[dict size $before] != [dict size $registers]} {
    fail "the timer finds [dict size $before] of the [dict size $registers] registers of $database"
}
foreach item $quiet_pins {
    lassign $item pin duty
    sta::set_power_pin_activity $pin 0 $duty
}
set after {}
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {[dict exists $registers $name]} { dict set after $name [sta::instance_power $inst $scene] }
}

set out [open $::env(POWER_KINDS_CELLS) w]
puts $out "instance\tcell\tkind\tarea_um2\tclock_branch\tlaunch\tregister_total_w\tclock_pin_internal_w"
foreach row $rows {
    set name [lindex $row 0]
    if {[dict exists $after $name]} {
        lappend row [lindex [dict get $before $name] 3] [lindex [dict get $after $name] 0]
    } else {
        lappend row "" ""
    }
    puts $out [join $row \t]
}
close $out
puts "POWER KINDS PASS: [llength $rows] cells, [dict size $registers] registers with their clock-pin power"
