# CLK_CORE AT THE SHIFT RATE
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# MODE
# Shift mode sets no constant. scan_en is timed at the shift period to the
# SE pin of every scan flop and to the test enable of every clock gate, and
# each scan flop's D and SI are both timed, so the mode covers shift and
# capture cycles at 10 ns.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports {clk_core rst_n dec_valid dec_first dec_data[*] seed_ready smp_valid smp_first smp_frame[*] smp_data[*] scan_en scan_in[*]}]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# DECISION STREAM
set decision_inputs [get_ports {dec_valid dec_first dec_data[*]}]
set decision_outputs [get_ports {dec_ready dec_error}]
set_input_delay {*}$outside -max 4000 $decision_inputs
set_input_delay {*}$outside -min 0 $decision_inputs
set_output_delay {*}$outside -max 4000 $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs

# RESET
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SEED OUTPUT
set seed_outputs [get_ports {seed_valid seed_first seed_data[*]}]
set_input_delay {*}$outside -max 4000 [get_ports seed_ready]
set_input_delay {*}$outside -min 0 [get_ports seed_ready]
set_output_delay {*}$outside -max 4000 $seed_outputs
set_output_delay {*}$outside -min 0 $seed_outputs

# SAMPLE PORT
set sample_inputs [get_ports {smp_valid smp_first smp_frame[*] smp_data[*]}]
set_input_delay {*}$outside -max 4000 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 4000 [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
