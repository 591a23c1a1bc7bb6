# Lane FMA unit, synthesized alone

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -late 1.05

# Port budgets count from the clock at the registers, so they go on a virtual clock
create_clock -name clk_io -period 1176

# Operands come from the operand registers, one clock-to-output after the edge
set_input_delay 100 -clock clk_io [get_ports in_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports in_*]

# The result register feeds the write mux and bypass network
set_output_delay 600 -clock clk_io [all_outputs]
set_load 2.0 [all_outputs]
