# Conure-VPU top settings

set design conure_vpu
set platform $::env(FLOW_HOME)/platforms/asap7

# Sources and views
set rtl_dirs {rtl}
set macro_masters {fakeram7_64x256}
set hard_macros {vpu_pair}
set hard_macro_views build/flow/vpu_pair/views
set vt_flavors {R L SL}
set flow_mode func

# Synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set slvt_share_max 0.35

# Floorplan
# West to east: west column, u_pair0, channel, u_pair1, top region, u_pair2,
# channel, u_pair3. The top region is sized for its own cells and banks.
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set strip_height 84.0
set west_column 20.0
set partition_channel 10.0
set partition_orientations {R0 R0 MY MY}
set top_region_utilization 0.40
set frozen_top_region 145.638
set bank_orientations {MY R0}
set bank_pin_channel 18.0
set centre_cells {u_root_gate* u_phase_gen.*}
set centre_size 6.0
set macro_halo 1.0
set min_row_width 18.0
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_spacing 2
set top_routing_layer M7

# Power grid
# The M6 straps of both nets alternate at an even pitch along the whole
# strip. Over u_pair3 a second set lies halfway between them, and over every
# partition in the band of its register files, which draw most of its
# current. About 760 nets run from the west column along u_pair0 on M6, so
# the west end keeps the sparser pattern below that band. Over u_pair3,
# which lies at the east end and which no signal of the top crosses, a third
# and a fourth set carry the end's current along the strip beside M8.
set grid_script flow/conure_vpu_grid.tcl
set m6_strap_width 0.288
set m6_strap_pitch 5.12
set m6_strap_offset 1.0
set m6_dense_instances {u_pair3}
set m6_end_instances {u_pair3}
set m6_dense_band_bottom 54.0
set m6_sparse_instances {u_pair1 u_pair2}
set m6_power_share_max 30

# Scan
set scan_chains 8
set chain_balance 2.0
set scan_first_port 32
set scan_port_side left
set scan_enable_register {scan_enable$*}
set scan_excluded [list $scan_enable_register {scan_mark$*} {u_phase_gen.*}]
set sync_first_stage {*.stage\[0\]*}
set scan_output_gate test_mode
# Group each 25 um stretch of a chain by clock net. In location order the
# chains stepped between the top's many gated clocks (issue queue entries,
# store and load buffers, bank output rows) at almost every flop, and hold
# repair padded each such step.
set scan_group_window 25.0

# Global placement
set place_density 0.60

# Detailed placement
set max_displacement 40

# Clock tree
# The scratchpad banks are clocked from an early tap of the top's own tree,
# ahead of the registers that drive them at FF, so that their inputs need
# few hold buffers.
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_max_skew 40
set skew_tuning_rounds 24
set macro_clock_pins {clk}
set macro_clock_lead 60
set macro_clock_buffer BUFx6f_ASAP7_75t_R
set macro_clock_feed BUFx6f_ASAP7_75t_R
set setup_margin 5
set hold_margin 5
set hold_cells {HB*xp67_ASAP7_75t_*}

# Routing
set eco_rounds 3
# The test-mode repair that follows pads hold paths at FF, which cost the
# functional paths up to about 55 ps at SS, so setup is repaired to a margin
set eco_setup_margin 60
# The router's timer reads the slew at the far end of a long wire lower than
# the sign-off timer does (213 ps against 327 ps on one scan-enable net of
# the partition, with the same parasitics). At the top a 40% margin added so
# many buffers that detailed routing no longer converged, so slew is repaired
# 10% under the limit there.
set slew_margin 10
# The final ECO round runs in capture at SS, where the scan enable's tree is
# timed. Sign-off read 0.354 ns at SS on one of its nets, 155 um of wire from
# a BUFx2 that the functional mode never times. It runs at FF as well, so
# that hold stays met there: a buffer that it put on a scan-in net for slew
# at SS alone left the bank's first chain register 9.7 ps short of hold at
# FF in shift and capture.
set final_eco_corners {SS FF}
set route_retries 2
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# Finish
# Each threshold flavour needs fillers of its own implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Picture
set image_width 2000
set route_image_width 860
