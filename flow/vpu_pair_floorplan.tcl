# Lane-pair outline and macros

# Count the standard cells at the area of their scan twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Find the placement site
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# Take the rows that fit in the strip, so that the partition stands inside
# the top's core, and the width that gives the utilization
set rows [expr {int($strip_height / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil(($cell_area + $macro_area) / $core_utilization / $height / $site_width))}]
set width [expr {$sites * $site_width}]

# Keep the outline of the RTL freeze, which the top is built around
if {[info exists frozen_width]} {
    puts [format "floorplan: %.2f um wide at the set utilization, %.2f um as frozen" $width $frozen_width]
    set width $frozen_width
}
puts [format "floorplan: %.0f um2 of cells and %.0f um2 of macros in %.2f x %.2f um" $cell_area $macro_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site

# Place the register files along the north edge, flush with it, from west
# to east. The first is mirrored so that its pins face those of the second,
# and the third faces the back of the second. Every pin edge faces rows at
# least macro_pin_channel wide between the halos.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set x 0.0
foreach inst $macros orientation $macro_orientations {
    set master [$inst getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    # Put the pins on M4 tracks, which repeat every 48 nm from the macro's origin
    set y [expr {floor(($height - $macro_height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
    set channel_start [expr {ceil(($x + $macro_width + $macro_halo) / $site_width) * $site_width}]
    set channel_end [expr {ceil(($channel_start + $macro_pin_channel) / $site_width) * $site_width}]
    set x [expr {$channel_end + $macro_halo + 0.001}]
}

# Put every pin on the east edge, which faces the centre of the strip
set_io_pin_constraint -pin_names [get_ports *] -region $pin_side:*
