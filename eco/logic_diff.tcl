yosys -import

set base $::env(BASE_RTL)
set new $::env(NEW_RTL)
set report $::env(DIFF_REPORT)

# each version through the generic steps of synthesis, registers named as in the flow
foreach {version file} [list base $base new $new] {
    design -reset
    read_slang --top itm_frame_timing --ignore-assertions $file
    hierarchy -check -top itm_frame_timing
    synth -top itm_frame_timing -flatten -noabc -run :fine
    splitnets
    yosys rename -wire -suffix _reg {t:$_*DFF*}
    async2sync
    yosys rename itm_frame_timing $version
    design -stash $version
}

design -reset
design -copy-from base -as base base
design -copy-from new -as new new

# registers and named wires paired by name; what stays unproven is the logic difference
equiv_make base new difference
hierarchy -top difference
equiv_simple -seq 2
equiv_induct
tee -o $report equiv_status
