# Waialeale-IXF top level

kind = "block"
kit = "sky130hd"
# ceiling on synthesized cells: twice the estimate of 25,000, since synthesis
# settings alone move a count by half
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# SRAM and sensor power for static IR analysis
[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0, "thermal_sensor" = 2.16 }

# fabric clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.978
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# AXI4-Lite clock, divided by two from the fabric clock
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.956
uncertainty_ns = [0.05, 0.54]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge, abutting core
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# south edge, AXI4-Lite interconnect
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# south edge, power manager
[[timing.port]]
name = "sensor_alarm"
modes = ["func"]
output_ns = [0.0, 9.9]

# sustained workload
[[goal]]
figure = "bench_issue_rate"
min = 1.0

# one-row ALU instruction, issue to written result
[[goal]]
figure = "bench_alu_latency_cycles"
max = 5

# outline frozen with the RTL: 2,450 x 2,040 um
[[goal]]
figure = "die_area_um2"
max = 4998000
