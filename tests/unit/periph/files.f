../../../rtl/ixf_pkg.sv
../../../rtl/ixf_sync.sv
../../../rtl/ixf_reset_sync.sv
../../../rtl/ixf_clock_gate.sv
../../../rtl/ixf_sram.sv
../../../rtl/ixf_ctx_loader.sv
../../../rtl/ixf_sensor_if.sv
../../../rtl/ixf_axi_slave.sv
../../../tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
../../../tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
../../../tb/models/thermal_sensor_stim_pkg.sv
../../../tb/models/thermal_sensor_model.sv
tb_periph.sv
