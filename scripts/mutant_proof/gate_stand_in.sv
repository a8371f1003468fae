// One-clock stand-in for the kit's scan-enabled clock gating cell.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // The proof steps every register on every cycle, gated or not, so GCLK is never read. No
  // register that loads buf_full or buf_primed, or decides when they load, sits behind a gate.
  assign GCLK = CLK;

endmodule
