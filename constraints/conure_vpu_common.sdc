# Conure-VPU top constraints

set_cmd_units -time ps -capacitance fF

# Create the core clock
set period 1176
create_clock -name clk -period $period [get_ports clk]

# Create the register ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

# Create the scan phase clocks
# The timer's own edges give every path between two phases at least one clk
# period for setup, and hold between phases gains one clk period less the
# skew between the five trees, so these paths need no exception.
if {$vpu_mode ne "func"} {
    foreach phase {0 1 2 3 4} {
        set first [expr {2 * $phase + 1}]
        # Root gate p passes the clk pulse of cycle p in every five, so its
        # output carries phase p of the shift clock.
        create_generated_clock -name scan_ph$phase -source [get_ports clk] \
            -edges [list $first [expr {$first + 1}] [expr {$first + 10}]] [get_pins u_root_gate$phase.u_icg/GCLK]
    }
}

# The ring clock mux is built from kit cells, so the case analysis on
# test_mode below passes ring_clk alone in func and the top's phase alone in
# shift and capture.

# Add uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scratchpad banks have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Hold test_mode low in func and high in shift and capture
set_case_analysis [expr {$vpu_mode ne "func"}] [get_ports test_mode]

# Hold the scan enable in func and shift
if {$vpu_mode ne "capture"} {
    set scan_enable [expr {$vpu_mode eq "shift"}]
    set register_pin [get_pins -of_objects [get_cells {scan_enable$*}] -filter "direction == output"]
    set register_value $scan_enable
    if {[get_name $register_pin] eq "QN"} {
        set register_value [expr {1 - $scan_enable}]
    }

    # Hold the port at the mode's value
    set_case_analysis $scan_enable [get_ports scan_en]

    # Only the port register reaches the scan flops, the clock gates and the
    # partitions, and the timer does not carry a constant through a
    # register, so hold its output as well.
    set_case_analysis $register_value $register_pin
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

if {$vpu_mode eq "func"} {
    set core [at_mean_arrival clk]
    set ring [at_mean_arrival ring_clk]

    # Budget the north ports (iss_ and res_)
    set north_inputs [get_ports {iss_valid iss_thread iss_instr* iss_scalar* res_ready}]
    set north_outputs [get_ports {iss_ready res_valid res_thread res_data*}]
    set_input_delay {*}$core -max 530 $north_inputs
    set_input_delay {*}$core -min 0 $north_inputs
    set_output_delay {*}$core -max 530 $north_outputs
    set_output_delay {*}$core -min 0 $north_outputs

    # Budget the south ports (fill_ and store_)
    set south_inputs [get_ports {fill_req_ready fill_valid fill_tag* fill_data* store_ready}]
    set south_outputs [get_ports {fill_req_valid fill_req_addr* fill_req_tag* fill_ready store_valid store_addr* store_data*}]
    set_input_delay {*}$core -max 650 $south_inputs
    set_input_delay {*}$core -min 0 $south_inputs
    set_output_delay {*}$core -max 650 $south_outputs
    set_output_delay {*}$core -min 0 $south_outputs

    # Budget the register ring at the west end
    set ring_inputs [get_ports {ring_in_valid ring_in_frame* ring_out_ready}]
    set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_frame*}]
    set_input_delay {*}$ring -max 10000 $ring_inputs
    set_input_delay {*}$ring -min 0 $ring_inputs
    set_output_delay {*}$ring -max 10000 $ring_outputs
    set_output_delay {*}$ring -min 0 $ring_outputs

    # Both resets are asynchronous and enter through synchronizers in both
    # domains. Bound them to one clk period and drop their hold checks.
    set resets [get_ports {rst_n ring_rst_n}]
    set_max_delay -ignore_clock_latency $period -from $resets -to [all_registers -data_pins]
    set_false_path -hold -from $resets

    # Every path between clk and ring_clk crosses through the ring node's
    # synchronizers or its request and answer registers, or joins two flops
    # of one scan chain, which shifts on a single phase in test modes only.
    # The request and answer registers load at the edge that raises their
    # handshake signal and hold still, through a reset of either domain,
    # until the other side has sampled them, two or more of its clock periods
    # after that edge. Bound both directions to one clk period and drop their
    # hold checks.
    set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

    # The scan inputs carry no data in func: scan_en is held low, so every
    # scan flop takes its functional input. Bound them to one clk period like
    # the resets and drop their hold checks. Their hold is met in shift and
    # capture, against the tester, and a func budget would fight the buffers
    # that test-mode hold puts on them. The bench drives random values on
    # scan_in in every functional run, so a netlist whose scan inputs reached
    # a register in func fails its checks.
    set test_inputs [get_ports scan_in*]
    set_max_delay -ignore_clock_latency $period -from $test_inputs
    set_false_path -hold -from $test_inputs

    # The scan outputs are held low by test_mode in func, and scan_mark
    # stops. They take the north budget.
    set test_outputs [get_ports {scan_out* scan_mark}]
    set_output_delay {*}$core -max 530 $test_outputs
    set_output_delay {*}$core -min 0 $test_outputs
} else {
    # Sort the ports by the phase of the registers behind them. The
    # partitions' chains run on their own phases and the rest on scan_ph4.
    set top_inputs {}
    set top_outputs {}
    set chain_inputs {{} {} {} {}}
    set chain_outputs {{} {} {} {}}
    foreach port [all_inputs -no_clocks] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [get_name $port] -> bit] && $bit < 32} {
            lset chain_inputs [expr {$bit / 8}] end+1 $port
        } else {
            lappend top_inputs $port
        }
    }
    foreach port [all_outputs] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [get_name $port] -> bit] && $bit < 32} {
            lset chain_outputs [expr {$bit / 8}] end+1 $port
        } else {
            lappend top_outputs $port
        }
    }

    # Budget every top and ring port for the tester
    set tester [at_mean_arrival scan_ph4]
    set_input_delay {*}$tester -max 2600 $top_inputs
    set_input_delay {*}$tester -min 0 $top_inputs
    set_output_delay {*}$tester -max 2600 $top_outputs
    set_output_delay {*}$tester -min 0 $top_outputs

    # Budget the partition chains, scan_in[8p+7:8p] and scan_out[8p+7:8p]
    foreach phase {0 1 2 3} {
        set tester [at_mean_arrival scan_ph$phase]
        set_input_delay {*}$tester -max 2600 [lindex $chain_inputs $phase]
        set_input_delay {*}$tester -min 0 [lindex $chain_inputs $phase]
        set_output_delay {*}$tester -max 2600 [lindex $chain_outputs $phase]
        set_output_delay {*}$tester -min 0 [lindex $chain_outputs $phase]
    }
}
