# Waialeale-IXF tile: scan shift from the tester at 25 MHz

# clock
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Every flip-flop shifts in this mode, and the top holds test_mode high as the
# tester does.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# design rules, as in functional mode
set_max_transition 0.75 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# tester budget, 30% of the period outside at every port
# In shift the tile's rst_n is the top's pin through the synchronizer bypass,
# held high by the tester, and takes the same budget.
set tester 12.0
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode}]]
set_input_delay {*}$fabric -max $tester $inputs
set_input_delay {*}$fabric -min 0.0 $inputs
set_output_delay {*}$fabric -max $tester [all_outputs]
set_output_delay {*}$fabric -min 0.0 [all_outputs]
