# Waialeale-IXF tile partition

kind = "block"
kit = "sky130hd"
# ceiling on synthesized cells: twice the estimate of 20,000, since synthesis
# settings alone move a count by half
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

# tile outline frozen with the RTL: 537.74 x 598.40 um
[[goal]]
figure = "die_area_um2"
max = 321784
