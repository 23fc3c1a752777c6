rtl/ixf_pkg.sv
tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
rtl/ixf_clock_gate.sv
rtl/ixf_prefix_carry.sv
rtl/ixf_carry_save_adder.sv
rtl/ixf_slice_chain.sv
rtl/ixf_booth_mul.sv
rtl/ixf_row.sv
rtl/ixf_tile_config.sv
rtl/ixf_tile.sv
tests/unit/tile/tb_tile.sv
