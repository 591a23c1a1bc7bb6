# Supply grid dump for the flat IR analysis

# Read the finished database, or a DEF with the level's LEFs
if {[file extension $::env(STAGE_IN)] eq ".def"} {
    source flow/$::env(LEVEL).cfg.tcl
    source flow/libs.tcl
    foreach file [lef_files] {
        read_lef $file
    }
    read_def $::env(STAGE_IN)
} else {
    read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(STAGE_OUT).new w]

# Write units, outline and layers
set die [$block getDieArea]
puts $out [join [list source $::env(STAGE_IN)] "\t"]
puts $out [join [list unit [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    puts $out [join [list layer [$layer getName] [$layer getType] [$layer getDirection] [$layer getPitch] [$layer getWidth]] "\t"]
}

# Return the cut layer, cut count and cut extent of a via
# Block vias from the grid generator carry their array as parameters; the
# others are counted from their cut boxes.
proc via_cuts {via} {
    set cut ""
    set count 0
    set x1 ""
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} {
            continue
        }
        set cut [$layer getName]
        incr count
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    if {[string match *odb__dbVia $via] && [$via hasParams]} {
        set params [$via getViaParams]
        set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        set cut [[$params getCutLayer] getName]
    }
    if {$count == 0} {
        error "flat_ir_dump: via [$via getName] has no cuts"
    }
    return [list $cut $count $x1 $y1 $x2 $y2]
}

# Write the special wires, vias and pins of each supply net
set counts {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "flat_ir_dump: no net $name"
    }
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
                incr wires
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$box getBlockVia]
            }
            set key [$via getName]
            if {![info exists cuts($key)]} {
                set cuts($key) [via_cuts $via]
            }
            lassign [$box getViaXY] x y
            puts $out [join [concat [list via $name $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] \
                $cuts($key)] "\t"]
            incr vias
        }
    }
    set pins 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [join [list pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
                incr pins
            }
        }
    }
    lappend counts "$name $wires wires $vias vias $pins pin shapes"
}

# Write the instances
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] $x $y [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$master isBlock] ? 1 : 0}]] "\t"]
    incr instances
}

# Write the supply pins of each macro master in its own coordinates
# The grid over a macro reaches the rest of the net only through these pins.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [dict exists $masters [$master getName]]} {
        continue
    }
    dict set masters [$master getName] 1
    puts $out [join [list master [$master getName] [$master getWidth] [$master getHeight]] "\t"]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $out [join [list macropin [$master getName] [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
            }
        }
    }
}

# Write the rows
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out [join [list row [$row getName] [[$row getSite] getName] [$row getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}

close $out
file rename -force $::env(STAGE_OUT).new $::env(STAGE_OUT)
puts "flat_ir_dump: [join $counts {, }], $instances instances, [llength [$block getRows]] rows to $::env(STAGE_OUT)"
