# are: flow settings by stage

# Design
set design are
set build_dir [expr {[info exists ::env(ARE_BUILD_DIR)] ? $::env(ARE_BUILD_DIR) : "build/are"}]
set views_dir build/views
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob -nocomplain rtl/*.v]]}]
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set corners {ss_100C_1v60 ff_n40C_1v95}
set sdc_file constraints/func.sdc
set supply_net VDD
set ground_net VSS

# Synthesis
# Units keep their own level of hierarchy, so that their cells keep their instance path for the floorplan's
# regions; the synchronizer wrappers stay whole for the scan stitcher.
set synth_corner ss_100C_1v60
set synth_period_ps 12500
set synth_keep_modules {are_apb are_regs are_inbuf are_dechirp are_xform are_bfly are_corr are_peak are_seq are_sync are_reset_sync}
set synth_abc_driver sky130_fd_sc_hd__buf_4
set synth_abc_load_ff 10
# Enable flip-flops map as a mux and a plain flip-flop, since their scan twins are large and slow.
set synth_dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1}

# Floorplan
set floorplan_utilization 0.46
set floorplan_utilization_tolerance 0.005
# The edge channels carry the outer faces' pins, the row channels the inner faces' pins and the trunk, and
# the column gaps the side pins. Narrower edge channels overflowed along the west banks' outer faces.
set floorplan_edge_channel 25.0
set floorplan_row_channel 45.0
set floorplan_column_gap 30.0
set floorplan_row_pattern 6.9
set floorplan_macro_top_offset 0.8
set floorplan_halo 2.0
set floorplan_tap_distance 14
set floorplan_min_strip 14.0
set floorplan_region_density 0.60
set floorplan_spine_share {100.0 70.0}
set floorplan_channel_limit 75.0
# Logic share that the global placer may give each channel strip between macros, and each edge strip, in percent
set floorplan_channel_density 0
set floorplan_edge_density 0
set floorplan_spare_macros {*u_xs0?u_ram* *u_xs1?u_ram*}
set floorplan_spare_box {40.0 30.0}
set floorplan_face_depth 120.0

# Macro arrangement: instance pattern, row, column, orientation
# The four working banks stand beside the spine, turned so that each one's port 0 corner faces it, and the
# cross-spectrum banks take the west column. Of three arrangements this one came nearest a global route without
# overflow after the tree: 6 edges against 571 and 742 (runs/route_07).
set floorplan_macros {
    *u_xs0?u_ram*       south west  R0
    *u_bank0?u_ram*     south west2 MY
    *u_inbuf_ram?u_ram* middle west R0
    *u_xs1?u_ram*       north west  MX
    *u_bank2?u_ram*     north west2 R180
    *u_bank1?u_ram*     south east  R0
    *u_map?u_ram*       middle east R0
    *u_bank3?u_ram*     north east  MX
}

# Unit regions: name, area, instance patterns
set floorplan_regions {
    transform middle      {u_inbuf/* u_dechirp/* u_xform/* u_seq/*}
    correlate spine_south {u_corr/*}
    control   spine_north {u_peak/* u_regs/* u_apb/*}
}

# Pins
set floorplan_pin_layer_horizontal met3
set floorplan_pin_layer_vertical met2
set floorplan_clock_root clk
set floorplan_clock_root_offset 10.0

# Power grid
set pdn_rail_width 0.48
set pdn_met4_width 1.6
set pdn_met4_pitch 108.56
set pdn_met4_spacing 6.4
set pdn_met5_width 5.2
set pdn_met5_spacing 6.8
set pdn_met5_pairs_per_row 2

# Placement
# Timing-driven placement took 37 minutes here, mostly in its trial repair of the unbuffered reset and
# scan enable nets, against 20 seconds without it, so it stays off until repair comes first. The
# routability mode inflated the cells by 58% and reverted six times.
set place_density 0.60
set place_timing_driven 0
set place_routability_driven 0

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 7 pclk 1}
set scan_synchronizer_modules {are_sync are_reset_sync}

# Routing
# met1 and met2 keep a share of their tracks free for pin access. met3 to met5 keep none, since the router's
# cells of 6.9 um hold two met5 tracks and any adjustment rounds one away, which halves the only layer across
# the SRAMs. On a trial tree of this floorplan, 0.1 above left 8,100 of overflow and none left 5,300.
set route_signal_layers met1-met5
set route_clock_layers met3-met5
set route_layer_adjustment {met1 0.35 met2 0.3 met3 0.0 met4 0.0 met5 0.0}
set route_overflow_limit 8000
