# Waialeale-IXF tile: functional mode, also read by the layout flow

# fabric clock
create_clock -name clk -period 8.978 -waveform {0 4.489} [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# design rules
set_max_transition 0.75 [current_design]

# port drivers and loads
# The flow writes the timing views from a copy without the driver line, so it
# must stay on one line.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# Each chain output drives the hop across the 39.56 um channel on the top's
# met3 (at most 6.9 fF in the top's routed extraction at ss) into the next
# tile's chain_in receiver (3.4 fF in the slow view), and tile 3's drives
# 2.4 fF of wire into the returning chain's buf_16 (13.3 fF). That is 15.7 fF
# at most, under the 20 fF that sign-off asks of every output, so the chain
# keeps 20 fF.
set_load 0.020 [get_ports {chain_out[*]}]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# operand bus, issue, result row and configuration inputs
# Each lands on a flip-flop near its pin, after the top's register-file read
# and bus.
set late_inputs [get_ports {operand_* issue_* result_row* config_*}]
set_input_delay {*}$fabric -max 7.2 $late_inputs
set_input_delay {*}$fabric -min 0.2 $late_inputs

# chain inputs, from the previous tile's last row register
# The chain pins are spread over the tile's height, so the capture flip-flops
# get more of the cycle than the operands' do.
set_input_delay {*}$fabric -max 6.0 [get_ports {chain_in[*]}]
set_input_delay {*}$fabric -min 0.2 [get_ports {chain_in[*]}]

# reset, released by the top's synchronizer on a clk edge
set_input_delay {*}$fabric -max 4.5 [get_ports rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_n]

# result, from the row registers through the mux with a registered select
set_output_delay {*}$fabric -max 5.0 [get_ports {result[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {result[*]}]

# chain, from the last row register
set_output_delay {*}$fabric -max 7.2 [get_ports {chain_out[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {chain_out[*]}]

# scan and test ports, 30% of the period outside
# scan_en and test_mode are left free here so that the flow repairs the shift
# paths too.
set scan_budget [expr {0.3 * 8.978}]
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[*]}]
