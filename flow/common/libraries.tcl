# ASAP7 views and cell choice, shared by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt flavours: LVT and RVT, with SLVT for the latest paths; the clock gate
# wrapper instantiates an RVT cell
set vt_flavours {L R SL}

# macros per level
set level_macros(mbo_shard) {fakeram_256x128 fakeram7_64x256}
set level_macros(celadon_mbo) {fakeram_256x64 fakeram7_256x256}

# standard-cell Liberty for one corner (SS or FF), every flavour in use
proc cell_liberty {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { set _ $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# Cells kept out of every netlist: DFFHQx4 and DFFLQx4 have no scan twin, and
# the x1p and xp cells follow the platform's rule against pin crowding.
# Synthesis also leaves out the scan flops, which only the scan swap puts in.
set dont_use_cells {
    DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*
}
set synthesis_dont_use [concat $dont_use_cells SDF*]

# Layout repair leaves SLVT to logic cells: in the first placements its SLVT
# buffers and inverters alone took the shard from 6% to 22% of its cells.
set layout_dont_use [concat $dont_use_cells {BUFx*_ASAP7_75t_SL INVx*_ASAP7_75t_SL HB*_ASAP7_75t_SL}]
