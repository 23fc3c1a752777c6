# Read after the top's functional constraints: 5 ns more setup uncertainty on clk

set_clock_uncertainty -setup 5.27 [get_clocks clk]
