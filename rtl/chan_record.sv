// Slot mask and first crossing offsets of one channel in the open window.
module chan_record
  import ferrite_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic                            wr_en,
  input  logic [2:0]                      wr_slot,
  input  logic [OFFSET_W-1:0]             wr_offset,
  output logic [N_SLOT-1:0]               mask,
  /* verilator lint_off MULTIDRIVEN */
  output logic [N_SLOT-1:0][OFFSET_W-1:0] offset      // each slot on its own gated clock
  /* verilator lint_on MULTIDRIVEN */
);

  logic [N_SLOT-1:0] kept;
  logic [N_SLOT-1:0] slot_hit;
  logic [N_SLOT-1:0] slot_load;

  // When a clear and a write come together, the clear empties the record and the write starts a
  // new one.
  assign kept = clear ? '0 : mask;
  assign slot_hit = wr_en ? (N_SLOT'(1) << wr_slot) : '0;
  assign slot_load = slot_hit & ~kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= kept | slot_hit;
    end
  end

  // A slot keeps its first crossing
  logic [N_SLOT-1:0] offset_clk;

  for (genvar s = 0; s < N_SLOT; s++) begin : g_slot
    clk_gate u_offset_gate (
      .clk     (clk),
      .en      (slot_load[s]),
      .test_en (scan_en),
      .gclk    (offset_clk[s])
    );

    always_ff @(posedge offset_clk[s]) begin
      offset[s] <= wr_offset;
    end
  end

endmodule
