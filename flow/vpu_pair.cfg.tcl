# Lane-pair partition settings

set design vpu_pair
set platform $::env(FLOW_HOME)/platforms/asap7

# Sources and views
set rtl_dirs {rtl}
set macro_masters {fakeregfile_64x64}
set vt_flavors {R L SL}
set flow_mode func

# Synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set slvt_share_max 0.35

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set core_utilization 0.54
set frozen_width 70.47
set utilization_tolerance 4
set strip_height 84.0
set macro_halo 1.0
set macro_pin_channel 18.0
set macro_orientations {MY R0 R0}
set min_row_width 18.0
set pin_side right
set pin_hor_layers M4
set pin_ver_layers M5
set pin_spacing 2
set top_routing_layer M5

# Power grid
set grid_script flow/vpu_pair_grid.tcl
set strap_pitch 2.7
set strap_offset 1.35
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set lower_strap_width 0.312
set lower_strap_gap 0.096
set lower_strap_clearance 6.0
set macro_strap_inset 0.2
set m3_strap_width 0.09
set m3_strap_spacing 0.09
set m3_strap_offset 2.43

# Scan
set scan_chains 8
set chain_balance 2.0
set scan_first_port 0
set scan_port_side right
set scan_enable_register {scan_en_q$*}
set scan_excluded [list $scan_enable_register]
# The scan enable reaches every scan flop, clock gate and register-file port
# enable. Its tree must fit the functional period, so that the timing view's
# minimum period does (1,405 ps at SS with a tree built for the test period).
set scan_enable_budget 1000
set sync_first_stage {*.stage\[0\]*}
set scan_output_gate ""

# Global placement
set place_density 0.52

# Detailed placement
set max_displacement 20

# Clock tree
# Each register file is clocked from a buffer of its own, at the latency of
# the registers that drive it.
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_max_skew 30
set macro_clock_pins {rclk wclk}
set macro_clock_lead 0
set macro_clock_buffer BUFx6f_ASAP7_75t_R
set macro_clock_feed BUFx6f_ASAP7_75t_R
# Each gated branch is sped up by the size and threshold voltage of its
# clock gate and of the buffer below it. The larger gates are two rows high
# and find no place between the taps.
set gated_branch_gates [concat {*}[lmap vt {R L SL} {
    lmap size {2 3 4 5} {string cat ICGx $size _ASAP7_75t_ $vt}}]]
set gated_branch_buffers [concat {*}[lmap vt {R L SL} {
    lmap size {4f 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_ $vt}}]]
set setup_margin 5
set hold_margin 8
set hold_cells {HB*xp67_ASAP7_75t_*}

# Routing
set eco_rounds 3
# The router's timer reads the slew at the far end of a long wire lower than
# the sign-off timer does (213 ps against 327 ps on one scan-enable net of
# the partition, with the same parasitics), so slew is repaired 40% under
# the limit.
set slew_margin 40
set route_retries 2
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M5
set layer_adjustments {M2 0.2 M3 0.1 M4 0.1 M5 0.1}

# Finish
# Each threshold flavour needs fillers of its own implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Picture
set image_width 400
set route_image_width 300
