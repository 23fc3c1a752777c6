# Waialeale-IXF top level: scan shift from the tester at 25 MHz

# clocks
# The tester drives both clock pins at 40 ns with rising edges together.
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
create_clock -name axi_clk -period 40.0 -waveform {0 20} [get_ports axi_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# Every flip-flop shifts in this mode. test_mode is held high as the tester
# does, so that the reset synchronizers are bypassed and rst_n and axi_rst_n
# reach the flip-flops straight from their pins while the chains move.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# design rules, as in functional mode
set_max_transition 0.75 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set interconnect [at_mean_arrival axi_clk]

# tester budget, 30% of the period outside at every port
# Chain 31 and the AXI4-Lite side run on axi_clk, the rest on clk.
set tester 12.0
set unbudgeted [get_ports {clk axi_clk rst_n axi_rst_n scan_en test_mode}]
set axi_inputs [concat [get_ports s_axi_* -filter "direction == input"] [get_ports {scan_in[31]}]]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports {sensor_alarm scan_out[31]}]]
set fabric_inputs [delete_from_list [all_inputs] [concat $unbudgeted $axi_inputs]]
set fabric_outputs [delete_from_list [all_outputs] $axi_outputs]

set_input_delay {*}$fabric -max $tester $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $tester $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
set_input_delay {*}$interconnect -max $tester $axi_inputs
set_input_delay {*}$interconnect -min 0.0 $axi_inputs
set_output_delay {*}$interconnect -max $tester $axi_outputs
set_output_delay {*}$interconnect -min 0.0 $axi_outputs

# asynchronous resets
# The tester holds rst_n and axi_rst_n high while it shifts. Through the bypass
# each one reaches every flip-flop of its domain, bounded here by one period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_n axi_rst_n}]

# Hold from the raw resets is not checked, because the tester changes them
# only between shift sequences.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
