proc sink_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# groups of sinks, cut at the median across the wider side until each holds at most the given count
# and spans at most the given half perimeter in um
proc bisect_sinks {sinks size span} {
    set count [llength $sinks]
    lassign [sink_span $sinks] width height
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1 && $count > 1 && [to_um [expr {$width + $height}]] > $span} { set groups 2 }
    if {$groups <= 1} { return [list $sinks] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 0 $sinks]]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [bisect_sinks [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
        [bisect_sinks [lrange $sorted $first end] $size $span]]
}

proc centre_of {group} {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# A group of fewer than the given count of registers joins the sibling group nearest to its centre,
# smallest group first, while the joined group holds at most size registers and spans at most the
# merge span in um. Without it the span cut leaves copies of one to five registers, each a clock pin
# that the gate tree drives every cycle, and their number follows small moves of the placement.
proc merge_small_groups {groups size span below} {
    while {1} {
        set best {}
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set small [lindex $groups $i]
            set count [llength $small]
            if {$count >= $below} continue
            lassign [centre_of $small] sx sy
            for {set j 0} {$j < [llength $groups]} {incr j} {
                if {$j == $i} continue
                set other [lindex $groups $j]
                if {$count + [llength $other] > $size} continue
                if {[to_um [tcl::mathop::+ {*}[sink_span [concat $small $other]]]] > $span} continue
                lassign [centre_of $other] ox oy
                set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
                if {$best eq "" || $count < [lindex $best 0] ||
                    ($count == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $count $distance $i $j]
                }
            }
        }
        if {$best eq ""} { return $groups }
        lassign $best count distance i j
        lset groups $j [concat [lindex $groups $j] [lindex $groups $i]]
        set groups [lreplace $groups $i $i]
    }
}

# A clock gate with more registers than the limit gets one copy for each placement cluster of its
# registers, at the cluster's centre, with the same clock, enable and test enable. Each copy then
# drives a shallow tree, where the original drove one deep tree across its whole group.
proc split_clock_gates {size span merge_below merge_span cell report} {
    set block [ord::get_db_block]
    set out [open $report w]
    puts $out "gate\tregisters\tcut\tcopies\tlargest\twidest_um"
    set master [[ord::get_db] findMaster $cell]
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                error "clock: [$gate getName] drives [$inst getName], which is no register"
            }
            lassign [pin_location $iterm] x y
            lappend sinks [list [$inst getName] $x $y $iterm]
        }
        $gate swapMaster $master
        set groups [bisect_sinks $sinks $size $span]
        set cut [llength $groups]
        set groups [merge_small_groups $groups $size $merge_span $merge_below]
        set sizes [lmap group $groups {llength $group}]
        set spans [lmap group $groups {to_um [tcl::mathop::+ {*}[sink_span $group]]}]
        puts $out [format "%s\t%d\t%d\t%d\t%d\t%.1f" [$gate getName] [llength $sinks] $cut [llength $groups] \
            [tcl::mathfunc::max {*}$sizes] [tcl::mathfunc::max {*}$spans]]
        set index 0
        foreach group $groups {
            lassign [centre_of $group] cx cy
            if {$index == 0} {
                $gate setLocation $cx $cy
                $gate setPlacementStatus PLACED
                incr index
                continue
            }
            set name [$gate getName]_split$index
            set copy [odb::dbInst_create $block $master $name]
            if {$copy eq "NULL"} { error "clock: $name exists already" }
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block [$output getName]_split$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 3]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            incr index
            incr copies
        }
    }
    close $out
    puts "clock: $copies clock gate copies added"
}

# gates whose registers see a clock edge slower than the limit take the stronger cell
proc upsize_slow_gates {limit cell} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $cell} continue
        set slew 0.0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [verilog_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        if {$slew <= $limit} continue
        replace_cell [get_cells [verilog_name [$inst getName]]] $cell
        incr count
    }
    puts "clock: $count clock gates over $limit ps of slew take $cell"
}

