# Floorplan

source flow/setup.tcl

# Read the netlist and its constraints
foreach file [lef_files] {
    read_lef $file
}
read_verilog $::env(STAGE_IN)
link_design $design
read_sdc constraints/${design}_$flow_mode.sdc
source $platform/setRC.tcl

# Size the outline and place the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/${design}_floorplan.tcl

# Make the kit's routing tracks
source $platform/openRoad/make_tracks.tcl

# Cut the rows around macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block every row piece that is too narrow for taps and remove its row.
# Remove the rows along the south and north edges too: the rails, their via
# stacks and the cells' wells of an edge row reach up to 23 nm past the
# outline, where an abutting block would meet them. The next row keeps the
# M2 tracks, which repeat every row.
set die [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box getDX] < $min_row_width * $dbu || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        odb::dbRow_destroy $row
    }
}

# Add taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance $pin_spacing -min_distance_in_tracks

# Set the routing layers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

write_db $::env(STAGE_OUT)
