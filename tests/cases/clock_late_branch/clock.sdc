create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay -clock clk_core 0 [get_ports d]
set_output_delay -clock clk_core 0 [get_ports {q_early q_late}]
