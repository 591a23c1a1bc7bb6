# Lane-pair partition constraints

set_cmd_units -time ps -capacitance fF

# Create the clock
# The root gate passes one clk pulse in five in shift and capture, so the
# partition then sees a pulse of half a clk period at the shift rate.
set period 1176
set test_period [expr {5 * $period}]
if {$vpu_mode eq "func"} {
    create_clock -name clk -period $period [get_ports clk]
} else {
    create_clock -name clk -period $test_period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
}

# Add uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Hold the scan enable in func and shift
if {$vpu_mode ne "capture"} {
    set scan_enable [expr {$vpu_mode eq "shift"}]
    set register_pin [get_pins -of_objects [get_cells {scan_en_q$*}] -filter "direction == output"]
    set register_value $scan_enable
    if {[get_name $register_pin] eq "QN"} {
        set register_value [expr {1 - $scan_enable}]
    }

    # Hold the port at the mode's value
    set_case_analysis $scan_enable [get_ports scan_en]

    # Only the port register reaches the scan flops and clock gates, and the
    # timer does not carry a constant through a register, so hold its
    # output as well.
    set_case_analysis $register_value $register_pin
}

# Set drivers and loads
# The top drives every pin through a repeater, and its nearest repeater can
# be 100 um of M6 away from an output (about 18 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 18 [all_outputs]

# Port budgets
# Every port is registered next to its pin, so a path between the top and
# the partition is a top register, up to 215 um of M6 repeated in the top
# region only, and a partition register. The top keeps 62% of the period
# (729 ps) for its clock-to-output, three repeaters and the last unrepeated
# run of 140 um (about 60 ps). The partition keeps 447 ps for its pin buffer
# and the wire to the port register. The earliest arrival is the fast
# clock-to-output of the top register (20 ps).
#
# In shift and capture the top runs on scan_ph4, at least one clk period
# away from the partition's own phase in either direction. Setup then sees
# the same 447 ps, and hold gains one clk period less the skew between the
# five trees (100 ps). The chain ports get the tester's 2.6 ns plus 200 ps
# for the buffers and wire in the top.
set outside_max [expr {round(0.62 * $period)}]
set outside_min 20
set tree_skew 100
if {$vpu_mode eq "func"} {
    set input_max $outside_max
    set input_min $outside_min
    set output_max $outside_max
    set output_min 0
    set chain_max $outside_max
} else {
    set input_max [expr {$test_period - $period + $outside_max}]
    set input_min [expr {$period - $tree_skew + $outside_min}]
    set output_max $input_max
    set output_min [expr {$period - $tree_skew}]
    set chain_max [expr {2600 + 200}]
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the ports to and from the top
set top_inputs [get_ports {rst_n uop_* row_* scan_en}]
set top_outputs [get_ports {st_* red_* cmp_*}]
set_input_delay {*}$outside -max $input_max $top_inputs
set_input_delay {*}$outside -min $input_min $top_inputs
set_output_delay {*}$outside -max $output_max $top_outputs
set_output_delay {*}$outside -min $output_min $top_outputs

# Budget the scan chain ports
set_input_delay {*}$outside -max $chain_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $chain_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
