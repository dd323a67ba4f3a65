# sky130hd views, corners and routing layers

set kit_platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit_tech_lef $kit_platform/lef/sky130_fd_sc_hd.tlef
set kit_cell_lef $kit_platform/lef/sky130_fd_sc_hd_merged.lef
set kit_site unithd
set kit_row_height 2.72
set kit_site_width 0.46
set kit_tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set kit_tie_master sky130_fd_sc_hd__conb_1

proc kit_cell_lib {corner} {
    return $::kit_cells/lib/sky130_fd_sc_hd__$corner.lib
}

# The SRAMs have a typical view only, used at every corner
proc kit_sram_lib {master} {
    return $::views_dir/${master}_TT_1p8V_25C.lib
}

proc kit_sram_lef {master} {
    return $::views_dir/$master.lef
}

# Cells that synthesis and repair leave alone
# Probe cells carry metal on every layer, and the low-power cells need supplies that this block lacks.
set kit_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# Scan twins of the kit's flip-flops
set kit_scan_twins {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
    sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
    sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
    sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
    sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
    sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
    sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

# Routing tracks, as the kit's cells are drawn
set kit_tracks {
    li1  0.23 0.46 0.17 0.34
    met1 0.17 0.34 0.17 0.34
    met2 0.23 0.46 0.23 0.46
    met3 0.34 0.68 0.34 0.68
    met4 0.46 0.92 0.46 0.92
    met5 1.70 3.40 1.70 3.40
}
set kit_horizontal_layers {met1 met3 met5}
set kit_vertical_layers {met2 met4}
