# Partition abstract and timing view

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(STAGE_OUT)
source flow/$level.cfg.tcl
source flow/libs.tcl
puts "abstract: $design at $corner"

# Read one corner only, or the view takes the slow clock-to-output
foreach file [liberty_files $corner] {
    read_liberty $file
}
read_db $::env(STAGE_IN)
read_spef $::env(PARASITICS)

# Time without port drivers, whose delay the view would add to every arc,
# and without derates, which the top applies to the view as a whole. The
# capture mode leaves every arc open.
set source [open constraints/${design}_common.sdc]
set lines [split [read $source] \n]
close $source
set view_sdc [open $out_dir/${design}_$corner.sdc w]
puts $view_sdc "set vpu_mode capture"
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $view_sdc
set ::clock_tree_built 1
read_sdc $out_dir/${design}_$corner.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    # Draw each pin strap as abutting pieces, one centred on each crossing
    # with a top M6 strap of its net
    # The top's drop analysis joins a block's current to the centre of each
    # pin shape. With one shape a strap the current would enter halfway up
    # the strap and run along it to the top's vias, a drop that the
    # partition's own run, fed at those crossings, counts already.
    set top_settings [interp create]
    lassign [$top_settings eval {source flow/conure_vpu.cfg.tcl; list $m6_strap_width $m6_strap_pitch $m6_strap_offset}] \
        m6_width m6_pitch m6_offset
    interp delete $top_settings
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pieces 0
    foreach net {VDD VSS} start [list $m6_offset [expr {$m6_offset + $m6_pitch / 2}]] {
        set centres {}
        for {set y $start} {$y + $m6_width <= [[$block getDieArea] yMax] / double($dbu)} {set y [expr {$y + $m6_pitch}]} {
            lappend centres [expr {round(($y + $m6_width / 2) * $dbu)}]
        }
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                set boxes {}
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                odb::dbBPin_destroy $bpin
                foreach box $boxes {
                    lassign $box layer x_min y_min x_max y_max
                    set edges [list $y_min]
                    foreach lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {
                        set edge [expr {($lower + $upper) / 2}]
                        if {$edge > $y_min && $edge < $y_max} {
                            lappend edges $edge
                        }
                    }
                    lappend edges $y_max
                    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
                        set pin [odb::dbBPin_create $bterm]
                        $pin setPlacementStatus FIRM
                        odb::dbBox_create $pin $layer $x_min $low $x_max $high
                        incr pieces
                    }
                }
            }
        }
    }
    puts "abstract: supply pin straps drawn as $pieces pieces centred on the top's M6 crossings"
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
