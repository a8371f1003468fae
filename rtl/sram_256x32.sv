// Single-port view of the 256 x 32 kit SRAM; read data follows the falling edge.
module sram_256x32 (
  input  logic        clk,
  input  logic        csb,        // active low
  input  logic        web,        // active low
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // Port 1 is unused: deselected, clock and address tied low.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
