# Waialeale-IXF tile partition, as implemented

include = "signoff/ixf_tile.limits.toml"
design = "designs/ixf_tile.json"

[files]
synth = "build/ixf_tile/synth.v"
def = "build/ixf_tile/final.def"
gds = "build/ixf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ixf_tile_func.sdc", "constraints/ixf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ixf_tile_shift.sdc"]

# Port budgets, derived in the budgets document from the top's paths. Every
# input lands on a flip-flop near its pin, and every output leaves a flip-flop
# or the result mux with its registered select.
[[timing.port]]
name = ["operand_*", "issue_*", "result_row", "config_*"]
modes = ["func"]
input_ns = [0.2, 7.2]

[[timing.port]]
name = ["chain_in"]
modes = ["func"]
input_ns = [0.2, 6.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["result"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["chain_out"]
modes = ["func"]
output_ns = [0.0, 7.2]

# Scan ports, and every port in shift, leave 30% of the period outside. The
# top drives each input from a mid-size buffer, and each output drives the
# wire to the top's first repeater.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The SRAMs and the sensor stand in the top's RTL, which the bench runs. The
# sensor's views are named too, because the layout checks load every macro.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss_100C_1v60.lib", typical = "views/thermal_sensor_tt_025C_1v80.lib", fast = "views/thermal_sensor_ff_n40C_1v95.lib" }
model = ["tb/models/thermal_sensor_stim_pkg.sv", "tb/models/thermal_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow, while the RTL leaves scan_in unread and ties scan_out low"

# The tile has no synchronizer to bypass, but keeps the port so that its
# abstract carries the same test interface as the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test port of the shared abstract; the tile has no reset synchronizer for it to bypass"
