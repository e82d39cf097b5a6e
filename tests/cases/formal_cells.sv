module sky130_fd_sc_hd__inv_8 (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module sky130_fd_sc_hd__mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

// Kept as a box: the proof script turns every flip-flop behind it into one
// with an enable of GATE or SCE on the ungated clock.
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
