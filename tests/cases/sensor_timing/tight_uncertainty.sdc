# Read after the top's functional constraints: 16 ns more setup and 2 ns more hold uncertainty on axi_clk

set_clock_uncertainty -setup 16.54 [get_clocks axi_clk]
set_clock_uncertainty -hold 2.05 [get_clocks axi_clk]
