# Waialeale-IXF top level, as implemented

include = "signoff/ixf_top.limits.toml"
design = "designs/ixf_top.json"

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/ixf_top/synth.v"
def = "build/ixf_top/final.def"
gds = "build/ixf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ixf_top_func.sdc", "constraints/ixf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ixf_top_shift.sdc"]

# Every port is driven by a mid-size buffer and loads 10 fF. Ports that the
# specification gives no budget (scan, and every port in shift) leave 30% of
# their clock's period outside.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["u_ctx_sram*/addr0", "u_ctx_sram*/wmask0", "u_ctx_sram*/addr1"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, which no sky130hd cell reaches; its setup and hold tables are flat in slew, and the SDC holds the pins to 0.75 ns"

# context SRAMs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ixf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# thermal and process sensor, a black box with views written from the analog team's figures
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss_100C_1v60.lib", typical = "views/thermal_sensor_tt_025C_1v80.lib", fast = "views/thermal_sensor_ff_n40C_1v95.lib" }
model = ["tb/models/thermal_sensor_stim_pkg.sv", "tb/models/thermal_sensor_model.sv"]

# tile partition, hardened once
[[macro]]
name = "ixf_tile"
lef = "build/ixf_tile/ixf_tile.lef"
gds = "build/ixf_tile/final.gds"
lib = { slow = "build/ixf_tile/ixf_tile_slow.lib", typical = "build/ixf_tile/ixf_tile_typical.lib", fast = "build/ixf_tile/ixf_tile_fast.lib" }

# Both resets assert asynchronously and are released by their own two-stage
# synchronizer. Shift mode bypasses the synchronizers and is not searched.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is released through u_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "axi_rst_n is released through u_axi_reset_sync on axi_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow, while the RTL leaves scan_in unread and ties scan_out low"

# Every AXI access is a whole 32-bit word, so the two low address bits
# select nothing.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte address bits 1:0 of a word access; the interface takes unaligned addresses as aligned and applies the byte strobes"

# The register file's flip-flops sit behind the clock gates that the RTL
# instantiates, one per register, and the register check does not pair
# them; the equivalence check of the synthesized top with its RTL
# (make equiv-top) proves them.
[[retimed]]
registers = ["u_regfile.*"]
reason = "register file behind instantiated clock gates, proved equal to the RTL by the project's equivalence check of the synthesized top"
