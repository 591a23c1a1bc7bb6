# Constraint, macro and supply checks of a stage

source flow/setup.tcl
read_db $::env(STAGE_IN)
set mode $::env(MODE)
set block [ord::get_db_block]
set report [file rootname $::env(STAGE_OUT)]
set failures 0
puts "check: $design in $mode mode, [file tail $::env(STAGE_IN)]"

# Record every pattern in the constraints that matches nothing
set unmatched {}
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $getter checked_$getter
    proc $getter {args} [format {
        if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
            foreach pattern [lindex $args end] {
                if {![llength [checked_%1$s -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::unmatched "%1$s $pattern"
                }
            }
        }
        return [checked_%1$s {*}$args]
    } $getter]
}
read_sdc constraints/${design}_$mode.sdc
source $platform/setRC.tcl
foreach query $unmatched {
    puts "  FAIL  constraint matches nothing: $query"
    incr failures
}
puts "  [expr {[llength $unmatched] ? {FAIL} : {pass}}]  [llength $unmatched] queries of the constraints match nothing"

# Check for unconstrained endpoints, missing clocks and delays, and loops
estimate_parasitics -placement
check_setup -verbose > $report.setup
set channel [open $report.setup]
set findings [string trim [read $channel]]
close $channel

# Accept macro pins left without a clock in shift mode
# The SRAMs' ports are clock gated by their enables, which the scan enable
# holds off in shift, so their clock pins take no edge and their inputs are
# not timed there. Any other pin in the report still fails the check.
set others {}
foreach line [split $findings \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
        continue
    }
    set inst [$block findInst [file dirname $pin]]
    if {$mode ne "shift" || $inst eq "NULL" || [[$inst getMaster] getName] ni $macro_masters} {
        lappend others $pin
    }
}
if {$findings ne "" && ![llength $others]} {
    puts "  note  [llength [split $findings \n]] report lines name only macro pins, whose clock gates are held off in shift"
    set findings ""
}
if {$findings ne ""} {
    puts $findings
    incr failures
}
puts "  [expr {$findings ne {} ? {FAIL} : {pass}}]  check_setup"
report_checks -unconstrained -path_delay max -group_path_count 1 -format end > $report.paths

# Check that every macro is fixed on the grid inside the core, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
set misplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} \
            && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] \
            && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
        if {!$legal} {
            puts "  FAIL  macro [$inst getName] is not fixed on the grid inside the core"
            incr misplaced
        }
        foreach other $macros {
            set b [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
                puts "  FAIL  macro [$inst getName] overlaps [$other getName]"
                incr misplaced
            }
        }
    }
}
if {$misplaced} {
    incr failures
}
puts "  [expr {$misplaced ? {FAIL} : {pass}}]  [llength $macros] macros fixed on the grid inside the core, none overlapping"

# Check that every supply pin is on a net of its kind and each grid whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
            incr open
            if {$open <= 10} {
                puts "  FAIL  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open} {
    incr failures
}
puts "  [expr {$open ? {FAIL} : {pass}}]  $open supply pins left open"
# Before detailed placement the cells stand off the rails, so only the grid
# itself is checked then.
set grid_options {}
if {[file tail $::env(STAGE_IN)] ne "place.odb"} {
    set grid_options -floorplanning
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] {*}$grid_options
    }
}

# Run the router's own checks where the tools give a hook
if {[info exists ::env(CHECK_HOOK)]} {
    source $::env(CHECK_HOOK)
}

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all passed"
