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
set bank_orientations {MY R0}
set bank_pin_channel 18.0
set centre_cells {u_root_gate* u_phase_gen.*}
set centre_size 6.0
set macro_halo 1.0
set min_row_width 18.0
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_spacing 1
set top_routing_layer M7

# Power grid
set grid_script flow/conure_vpu_grid.tcl
set power_band 14.0

# Scan
set scan_chains 8
set chain_balance 2.0
set scan_first_port 32
set scan_port_side left
set scan_enable_register {scan_enable$*}
set scan_excluded [list $scan_enable_register {scan_mark$*} {u_phase_gen.*}]
set sync_first_stage {*.stage\[0\]*}
set scan_output_gate test_mode

# Global placement
set place_density 0.60

# Detailed placement
set max_displacement 40

# Picture
set image_width 2000
