# Chains of the clk domain are stitched again once the tree is built: each keeps its flops, falling-edge
# ones first, and takes them leaf by leaf, with the leaves in a serpentine over their centres, so that
# most links join two flops of one clock leaf. Clone and synchronizer groups move as one unit, and the
# ring chain stays as it is.
proc scan_units_of {lines} {
    set units {}
    set keys {}
    set bases {}
    foreach line $lines {
        if {[regexp {^(.*)_clone[0-9]+$} [lindex $line 2] -> base]} { dict set bases $base 1 }
    }
    foreach line $lines {
        set name [lindex $line 2]
        if {[regexp {^(.*)_clone[0-9]+$} $name -> base]} {
            set key clone:$base
        } elseif {[dict exists $bases $name]} {
            set key clone:$name
        } elseif {[regexp {^(.*(?:u_[a-z_]*sync[a-z_]*)\.)stage([123])(.*)$} $name -> head stage tail]} {
            set key sync:$head$tail
        } else {
            set key flop:$name
        }
        if {[llength $keys] && [lindex $keys end] eq $key} {
            lset units end [concat [lindex $units end] [list $line]]
        } else {
            if {$key in $keys} { error "scan: unit $key is split in the chain list" }
            lappend keys $key
            lappend units [list $line]
        }
    }
    return $units
}

proc chain_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "scan: no instance $name" }
    return $inst
}

proc single_driver {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return ""
}

proc reorder_scan_chains {chain_file out_file column_width} {
    set block [ord::get_db_block]
    set in [open $chain_file]
    set header {}
    set chains {}
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line] || [string match "chain *" $line]} {
            lappend header $line
            continue
        }
        if {[llength $line] != 6} { error "scan: unreadable line in $chain_file: $line" }
        dict lappend chains [lindex $line 0] $line
    }
    close $in

    set out [open $out_file w]
    puts $out "# clk chains regrouped by clock leaf at the clock tree stage"
    foreach line $header { puts $out $line }
    set links 0
    dict for {chain lines} $chains {
        if {[lindex $lines 0 3] ne "clk"} {
            foreach line $lines { puts $out [join $line " "] }
            continue
        }
        set units [scan_units_of $lines]
        set first [chain_inst [lindex $lines 0 2]]
        set last [chain_inst [lindex $lines end 2]]
        set chain_input [[$first findITerm SI] getNet]

        # the pin that takes the chain's last bit towards scan_out
        set tail ""
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [single_driver $net]
            if {$driver eq ""} { error "scan: scan_out\[$chain\] is undriven" }
            set cell [$driver getInst]
            if {$cell eq $last} break
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { error "scan: scan_out\[$chain\] is driven by [$cell getName]" }
            set tail [$cell findITerm A]
            set net [$tail getNet]
            if {[llength [$net getITerms]] > 2 || [single_driver $net] eq ""} break
        }
        if {$tail eq ""} { error "scan: no cell between [$last getName] and scan_out\[$chain\]" }

        # units by edge, then leaf by leaf
        set ordered {}
        foreach edge {fall rise} {
            set leaves {}
            foreach unit $units {
                if {[lindex $unit 0 4] ne $edge} continue
                set head [chain_inst [lindex $unit 0 2]]
                dict lappend leaves [[[$head findITerm CLK] getNet] getName] [list [$head getLocation] $unit]
            }
            set placed {}
            dict for {leaf members} $leaves {
                set x 0
                set y 0
                foreach member $members {
                    lassign [lindex $member 0] px py
                    incr x $px
                    incr y $py
                }
                set count [llength $members]
                lappend placed [list [list [expr {$x / $count}] [expr {$y / $count}]] [serpentine $members $column_width]]
            }
            foreach leaf [serpentine $placed $column_width] {
                foreach member [lindex $leaf 1] { lappend ordered [lindex $member 1] }
            }
        }
        if {[llength $ordered] != [llength $units]} { error "scan: chain $chain lost units in the reorder" }

        # stitch: each unit's head takes the previous unit's output, the tail pin the last one's
        set previous $chain_input
        set parity 0
        set position 0
        foreach unit $ordered {
            set head [chain_inst [lindex $unit 0 2]]
            set pin [$head findITerm SI]
            if {[$pin getNet] ne $previous} {
                $pin disconnect
                $pin connect $previous
                incr links
            }
            set members [lmap line $unit {chain_inst [lindex $line 2]}]
            for {set index 0} {$index < [llength $members]} {incr index} {
                set member [lindex $members $index]
                lassign [lindex $unit $index] line_chain line_position name clock edge
                puts $out "$chain $position $name $clock $edge $parity"
                incr position
                set parity [expr {1 - $parity}]
                if {$index + 1 < [llength $members]} {
                    # the link inside a unit stays as it is; its inverters count for the next bit
                    set net [[[lindex $members [expr {$index + 1}]] findITerm SI] getNet]
                    for {set depth 0} {$depth < 16} {incr depth} {
                        set driver [single_driver $net]
                        if {$driver eq ""} { error "scan: the link into [[lindex $members [expr {$index + 1}]] getName] is undriven" }
                        if {[$driver getInst] eq $member} break
                        set master [[[$driver getInst] getMaster] getName]
                        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { error "scan: [[$driver getInst] getName] sits inside a unit of chain $chain" }
                        if {[regexp {^(CK)?INV} $master]} { set parity [expr {1 - $parity}] }
                        set net [[[$driver getInst] findITerm A] getNet]
                    }
                }
            }
            set previous [[[lindex $members end] findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[[lindex $members end] getName]"]
                [[lindex $members end] findITerm QN] connect $previous
            }
        }
        if {[$tail getNet] ne $previous} {
            $tail disconnect
            $tail connect $previous
        }
        if {$parity != [expr {[lindex $lines end 5] ^ 1}]} {
            error "scan: chain $chain ends on another parity after the reorder"
        }
    }
    close $out

    # buffers left without loads by the old links, from the leaves up
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set found 1
        }
    }
    puts "scan: $links links restitched by clock leaf, $removed cells left without loads removed"
}
