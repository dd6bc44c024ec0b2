source flow/lib/common.tcl
set dir [stage_dir trim]
set ::clock_tree_built 1
open_stage eco

# the swaps that flow/trim_hold.tcl and flow/trim_setup.tcl chose, in their order
set listing [open $dir/swaps.tsv]
gets $listing
set count 0
while {[gets $listing line] >= 0} {
    lassign [split $line \t] name from to
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "trim: no instance $name" }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} { error "trim: no master $to" }
    if {[[$inst getMaster] getName] ne $from} { error "trim: $name is [[$inst getMaster] getName], not $from" }
    $inst swapMaster $master
    incr count
}
close $listing
puts "trim: $count flavour swaps made"

save_stage trim
