# Budgets of a small stand-in for the tile, for the window generator's test

create_clock -name clk -period 8.978 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

set_input_delay {*}$fabric -max 7.2 [get_ports {operand_*}]
set_input_delay {*}$fabric -min 0.2 [get_ports {operand_*}]
set_input_delay {*}$fabric -max 6.0 [get_ports {chain_in[*]}]
set_input_delay {*}$fabric -min 0.2 [get_ports {chain_in[*]}]
set_input_delay {*}$fabric -max 4.5 [get_ports rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_n]
set_input_delay {*}$fabric -max 2.6934 [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_en]
