// The kit's clock gate with test enable, left as a box for the enable pass
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
