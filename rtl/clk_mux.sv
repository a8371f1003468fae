// Clock multiplexer on a kit cell, selecting the test clock in scan.
module clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel_test,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (sel_test),
    .X  (clk_out)
  );

endmodule
