# Constraints that name a port the block lacks and a library by its slow
# corner's name, read at the typical corner
create_clock -name clk -period 8.978 [get_ports clk]
set_input_delay 3.6 -clock clk [get_ports core_issue_valid]
set_input_delay 3.6 -clock clk [get_ports core_issue_flush]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {thermal_sensor_ss_100C_1v60/thermal_sensor}]
