# Conure-VPU outline and macros

# Sort the macros, and count the cells at the area of their scan twins
set partitions {}
set banks {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $hard_macros} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend banks $inst
    } else {
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set banks [lsort -command $by_name $banks]

# Take the height and widths from the partition
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Take the rows that fit in the strip, which the partitions fill
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set rows [expr {int($strip_height / $row_height)}]
set height [expr {$rows * $row_height}]
if {abs($partition_height - $height) > 0.001} {
    error "floorplan: the partition is [format %.3f $partition_height] um tall, the core [format %.3f $height] um"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_area [expr {[llength $banks] * $bank_width * $bank_height}]

# Size the top region for its cells and banks, with the west column's rows
# counted in. The region must also hold both banks, their pin channel and a
# tapped strip beside each bank, each between two halos.
set needed [expr {($cell_area / $top_region_utilization + $bank_area) / $height - $west_column}]
set least [expr {2 * $bank_width + 3 * ($min_row_width + 2 * $macro_halo + 2 * $site_width)}]
set top_region [expr {ceil(max($needed, $least) / $site_width) * $site_width}]

# Keep the outline of the RTL freeze
if {[info exists frozen_top_region]} {
    puts [format "floorplan: top region %.3f um at the set utilization, %.3f um as frozen" $top_region $frozen_top_region]
    set top_region $frozen_top_region
}
set snap {apply {{value step} {expr {ceil($value / $step) * $step}}}}
set column [{*}$snap $west_column $site_width]
set channel [{*}$snap $partition_channel $site_width]
set width [expr {$column + 4 * $partition_width + 2 * $channel + $top_region}]
puts [format "floorplan: %.0f um2 of cells, top region %.2f um, die %.2f x %.2f um" $cell_area $top_region $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site

# Place the partitions, facing their pins to the top region
set pair_x [list $column \
    [expr {$column + $partition_width + $channel}] \
    [expr {$column + 2 * $partition_width + $channel + $top_region}] \
    [expr {$column + 3 * $partition_width + 2 * $channel + $top_region}]]
foreach inst $partitions x $pair_x orientation $partition_orientations {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
    puts [format "floorplan: %s %s at x %.3f" [$inst getName] $orientation $x]
}
set region_start [expr {$column + 2 * $partition_width + $channel}]
set region_end [expr {$region_start + $top_region}]
set centre [expr {($region_start + $region_end) / 2}]

# Place the banks on the south edge, pin edges facing across the central
# column, whose rows between the halos are bank_pin_channel wide
set channel_start [expr {floor(($centre - $bank_pin_channel / 2) / $site_width) * $site_width}]
set channel_end [expr {$channel_start + ceil($bank_pin_channel / $site_width) * $site_width}]
set bank_x [list [expr {$channel_start - $macro_halo - $bank_width - 0.001}] [expr {$channel_end + $macro_halo + 0.001}]]
foreach inst $banks x $bank_x orientation $bank_orientations {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
    puts [format "floorplan: %s %s at x %.3f" [$inst getName] $orientation $x]
}

# Keep the root clock gates and the phase generator in a small region at
# the centre, in the central column just above the banks
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
set x1 [expr {round(($centre - $centre_size / 2) * $dbu)}]
set y1 [expr {round(($bank_height + $macro_halo) * $dbu)}]
odb::dbBox_create $region $x1 $y1 [expr {$x1 + round($centre_size * $dbu)}] [expr {$y1 + round($centre_size * $dbu)}]
foreach inst [$block getInsts] {
    foreach pattern $centre_cells {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
        }
    }
}
puts "floorplan: [llength [$region getRegionInsts]] cells held at the centre"

# Block the channels between partitions, which carry wires only
foreach left [list $column [expr {$column + 2 * $partition_width + $channel + $top_region}]] {
    set x1 [expr {$left + $partition_width}]
    create_blockage -region [list $x1 0 [expr {$x1 + $channel}] $height]
}

# Put the pins of each interface on its edge
set north [format "top:%.3f-%.3f" $region_start $region_end]
set south [format "bottom:%.3f-%.3f" $region_start $region_end]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region [format "top:%.3f-%.3f" [expr {$centre - 5}] [expr {$centre + 5}]]
set_io_pin_constraint -pin_names [get_ports {iss_* res_*}] -region $north
set_io_pin_constraint -pin_names [get_ports {fill_* store_*}] -region $south
set_io_pin_constraint -pin_names [get_ports {ring_* test_mode scan_*}] -region left:*
