{
  "top": "ixf_top",
  "files": [
    "rtl/ixf_pkg.sv",
    "rtl/ixf_clock_gate.sv",
    "rtl/ixf_prefix_carry.sv",
    "rtl/ixf_carry_save_adder.sv",
    "rtl/ixf_slice_chain.sv",
    "rtl/ixf_booth_mul.sv",
    "rtl/ixf_row.sv",
    "rtl/ixf_tile_config.sv",
    "rtl/ixf_tile.sv",
    "rtl/ixf_reset_sync.sv",
    "rtl/ixf_sync.sv",
    "rtl/ixf_sram.sv",
    "rtl/ixf_schedule.sv",
    "rtl/ixf_issue.sv",
    "rtl/ixf_regfile.sv",
    "rtl/ixf_writeback.sv",
    "rtl/ixf_ctx_loader.sv",
    "rtl/ixf_sensor_if.sv",
    "rtl/ixf_axi_slave.sv",
    "rtl/thermal_sensor.sv",
    "rtl/ixf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.978,
      "target_ns": 8.978
    },
    {
      "port": "axi_clk",
      "period_ns": 17.956,
      "target_ns": 17.956
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ixf_tb",
    "files": [
      "tb/models/sky130_fd_sc_hd__sdlclkp_1.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/thermal_sensor_stim_pkg.sv",
      "model/ixf_model_pkg.sv",
      "tb/ixf_tb_pkg.sv",
      "tb/ixf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=chain",
      "+test=datapath",
      "+test=contexts",
      "+test=sensor",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ixf_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "thermal_sensor",
    "ixf_tile"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/ixf_top/config.mk",
    "sdc": [
      "constraints/ixf_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Borgatti et al., A Reconfigurable System Featuring Dynamically Extensible Embedded Microprocessor, FPGA, and Customizable I/O"
    ]
  }
}
