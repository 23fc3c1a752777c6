../../../rtl/ixf_pkg.sv
core_test_pkg.sv
../../../rtl/ixf_reset_sync.sv
../../../rtl/ixf_sync.sv
../../../rtl/ixf_clock_gate.sv
../../../tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
../../../rtl/ixf_schedule.sv
../../../rtl/ixf_issue.sv
../../../rtl/ixf_regfile.sv
../../../rtl/ixf_writeback.sv
../../../rtl/ixf_top.sv
../../../rtl/thermal_sensor.sv
tile_model.sv
loader_model.sv
stub_models.sv
core_tb.sv
