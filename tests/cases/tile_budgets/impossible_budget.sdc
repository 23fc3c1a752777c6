# The tile's constraints with a result_row budget that no layout can meet

source constraints/ixf_tile.sdc

set_input_delay -clock clk -max -1.0 [get_ports result_row*]
