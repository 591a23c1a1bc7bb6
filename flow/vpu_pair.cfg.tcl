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

# Scan
set scan_chains 8
set chain_balance 2.0
set scan_first_port 0
set scan_port_side right
set scan_enable_register {scan_en_q$*}
set scan_excluded [list $scan_enable_register]
set sync_first_stage {*.stage\[0\]*}
set scan_output_gate ""

# Global placement
set place_density 0.68

# Detailed placement
set max_displacement 20

# Picture
set image_width 400
