# Waialeale-IXF tile partition

kind = "block"
kit = "sky130hd"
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
