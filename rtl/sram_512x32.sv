// Single-port view of the 512 x 32 kit SRAM; read data follows the falling edge.
module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,        // active low
  input  logic        web,        // active low
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // MACRO CLOCK
  // The macro's views charge clock power at every clk0 edge, selected or not, so clk0 rises only
  // at the edges that sample csb low.
  logic macro_clk;

  clk_gate u_macro_gate (
    .clk     (clk),
    .en      (~csb),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  // Port 1 is unused: deselected, clock and address tied low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // CLOCK CHECK
  // These registers feed only the assertion, so synthesis drops them. Their start values keep the
  // first check in simulation from reading random state.
  logic macro_toggle;              // flips at every macro clock edge
  logic toggle_seen;               // macro_toggle before the last clk edge
  logic selected;                  // csb sampled low at the last clk edge

  initial begin
    macro_toggle = 1'b0;
    toggle_seen = 1'b0;
    selected = 1'b0;
  end

  always @(posedge macro_clk) begin
    macro_toggle <= ~macro_toggle;
  end

  always @(posedge clk) begin
    toggle_seen <= macro_toggle;
    selected <= ~csb;
  end

  // The macro clock rose at the last clk edge exactly when that edge sampled csb low
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
                  !$isunknown(selected) |-> ((macro_toggle != toggle_seen) == selected))
    else $error("%m: macro clock edge does not follow the select");

endmodule
