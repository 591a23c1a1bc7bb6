# Static IR estimate of a level's grid

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/libs.tcl

# Read the layout without timing views
# With Liberty loaded the solver reads several times the drop that it reads
# from the same powers without it.
if {[file extension $::env(STAGE_IN)] eq ".def"} {
    foreach file [lef_files] {
        read_lef $file
    }
    read_def $::env(STAGE_IN)
} else {
    read_db $::env(STAGE_IN)
}
source $::env(IR_DATA)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Use the kit's sheet and cut resistances
# The flow's platform gives M8 and M9 no resistance, so the drop above M7
# would read as zero without them.
foreach {layer ohms} $layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Set each instance's power
set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr found
    }
}
puts [format "ir_whatif: power of %d of %d instances, %.2f mW in all" $found [dict size $watts] [expr {$total_watts * 1e3}]]

# Return the supply wire of a net under a point on a layer
proc wire_under {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                    && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                return $box
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer
                        && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                    return $box
                }
            }
        }
    }
    return ""
}

# Feed each net only at its sources
# The solver feeds a net over its pins, so the pins become wires and each
# source becomes a square pin as wide as the wire under it.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes {}
    foreach point [dict get $sources $name] {
        lassign $point layer x_um y_um
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set wire [wire_under $net $layer $x $y]
        if {$wire eq ""} {
            error "ir_whatif: no $name wire on $layer under ($x_um, $y_um)"
        }
        set half [expr {min([$wire getDX], [$wire getDY]) / 2}]
        lappend boxes [list [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set port ""
    foreach bterm [$net getBTerms] {
        set port $bterm
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${name}_feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
        odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus FIRM
    puts "ir_whatif: $name fed at [llength $boxes] points"
}

# Solve each net and report its worst drop and where it lies
set out_dir $::env(IR_OUT)
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv
    set worst 0.0
    set worst_at ""
    set stream [open $out_dir/$name.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} {
            error "ir_whatif: unread line in $name.voltage.csv: $line"
        }
        set drop [expr {$name eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$inst at ($x, $y)"
        }
    }
    close $stream
    puts [format "ir_whatif: %s worst drop %.2f mV (%.2f%%) on %s" $name [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply_volts}] $worst_at]
}
