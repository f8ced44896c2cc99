create_clock -name clk_core -period 1000 [get_ports clk_core]
set_load 10 [all_outputs]
