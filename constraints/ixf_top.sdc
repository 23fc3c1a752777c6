# Waialeale-IXF top level: functional mode, also read by the layout flow

# fabric clock
create_clock -name clk -period 8.978 -waveform {0 4.489} [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-Lite clock
# axi_clk is clk divided by two outside the block, with its rising edges on
# rising edges of clk, so both are defined from time 0 and timed together.
create_clock -name axi_clk -period 17.956 -waveform {0 8.978} [get_ports axi_clk]
set_clock_uncertainty -setup 0.54 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The context SRAM has only a typical view, so it takes a 10% derate to stand
# in for the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The sensor's views carry one set of figures for every corner, as the analog
# team gave them, so it takes the same 10% as a typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */thermal_sensor]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */thermal_sensor]

# design rules
# This limit also binds the SRAM's address and mask pins, whose own 0.04 ns
# no cell can reach. Their tables are flat in input slew.
set_max_transition 0.75 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# test_mode only hands both resets to the tester, and scan_en only moves in
# shift, which the shift mode times at 40 ns. Held low here, the flow
# repairs the functional reset trees rather than the bypass, and does not
# buffer scan_en for the functional period (run t30 missed by 3.6 ns at the
# tiles' scan_en pins before repair). The shift paths' hold checks stay.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set interconnect [at_mean_arrival axi_clk]

# west edge, core interface
set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay {*}$fabric -max 3.6 $core_inputs
set_input_delay {*}$fabric -min 0.0 $core_inputs
set_output_delay {*}$fabric -max 3.6 $core_outputs
set_output_delay {*}$fabric -min 0.0 $core_outputs

# south edge, AXI4-Lite slave and sensor alarm
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$interconnect -max 9.0 $axi_inputs
set_input_delay {*}$interconnect -min 0.0 $axi_inputs
set_output_delay {*}$interconnect -max 9.0 $axi_outputs
set_output_delay {*}$interconnect -min 0.0 $axi_outputs
set_output_delay {*}$interconnect -max 9.9 [get_ports sensor_alarm]
set_output_delay {*}$interconnect -min 0.0 [get_ports sensor_alarm]

# scan and test ports, 30% of the period outside
# Chains 0 to 30 run on clk and chain 31 on axi_clk.
set fabric_scan [expr {0.3 * 8.978}]
set fabric_scan_inputs [delete_from_list [get_ports {scan_in[*] scan_en}] [get_ports {scan_in[31]}]]
set fabric_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[31]}]]
set_input_delay {*}$fabric -max $fabric_scan $fabric_scan_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fabric -max $fabric_scan $fabric_scan_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_scan_outputs

set axi_scan [expr {0.3 * 17.956}]
set_input_delay {*}$interconnect -max $axi_scan [get_ports {scan_in[31]}]
set_input_delay {*}$interconnect -min 0.0 [get_ports {scan_in[31]}]
set_output_delay {*}$interconnect -max $axi_scan [get_ports {scan_out[31]}]
set_output_delay {*}$interconnect -min 0.0 [get_ports {scan_out[31]}]

# asynchronous resets
# rst_n and axi_rst_n assert at any time and are released through the reset
# synchronizers, so they take no input delay. Each path from the pin is
# bounded by one period of its own clock.
set_max_delay -ignore_clock_latency 8.978 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 17.956 -from [get_ports axi_rst_n]

# Hold from the raw resets is not checked, because the synchronizers retime
# their release.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
