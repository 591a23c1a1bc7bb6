# Scan flop swap

source flow/setup.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db [ord::get_db]

# Find the registered scan enable
# The port register has QN only, so the enable itself is the output of an
# inverter on QN. One is added if synthesis left none.
set register ""
foreach inst [$block getInsts] {
    if {[string match $scan_enable_register [$inst getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "scan_swap: no instance matches $scan_enable_register"
}
set inverted_net [[$register findITerm QN] getNet]
set scan_enable_net ""
foreach iterm [$inverted_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match INVx* [$master getName]]} {
        set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}
if {$scan_enable_net eq ""} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_enable_inverter]
    set scan_enable_net [odb::dbNet_create $block scan_enable]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $scan_enable_net
}
puts "scan_swap: scan enable is net [$scan_enable_net getName] behind [$register getName]"

# Swap every plain flip-flop that has a scan twin, keeping its name, nets and
# region
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped, $kept kept off the chains"

# Connect the supplies of the new cells
global_connect

write_db $::env(STAGE_OUT)
