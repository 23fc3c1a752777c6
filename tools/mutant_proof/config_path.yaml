input_paths:
  - ['input/golden.v', 'input/golden.v.boxes']
  - ['input/candidate.v', 'input/golden.v.boxes']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: ['@CELL_LIB@']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
constants: {scan_en: 0}
threads: @THREADS@
budget_wall_s: @WALL_S@
report_json: report.json
log_file: eqcheck.log
