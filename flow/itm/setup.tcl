set design itm
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/itm"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# flavours, the first one gives the flops
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# liberty by corner
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corner_tags {ss SS ff FF tt TT}
proc corner_libs {corner} {
    global platform vt_flavors vt_names lib_groups corner_tags
    set files {}
    foreach vt $vt_flavors {
        foreach {group date} $lib_groups {
            set name asap7sc7p5t_${group}_[dict get $vt_names $vt]_[dict get $corner_tags $corner]_nldm_$date.lib
            if {[file exists $platform/lib/NLDM/$name.gz]} { append name .gz }
            lappend files $platform/lib/NLDM/$name
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x128.lib
    return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_lefs [list $platform/lef/fakeram_256x128.lef]
set gds_files {}
foreach vt $vt_flavors { lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }

# cells kept out of mapping and repair; scan flops are placed by the flow and sized by repair
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN*}

set sram_master fakeram_256x128
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7

set func_sdc constraints/itm_func.sdc
