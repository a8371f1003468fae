// Eight-entry record FIFO from the acquisition clock into the core clock.
module rec_fifo
  import ferrite_pkg::*;
(
  // ACQUISITION SIDE
  input  logic       wclk,
  input  logic       wrst_n,
  input  logic       scan_en,
  input  logic       wr_hold,
  input  logic       wr_en,
  input  rec_t       wr_data,
  output logic [3:0] wr_free,

  // CORE SIDE
  input  logic       rclk,
  input  logic       rclk_free,
  input  logic       rrst_n,
  input  logic       rd_hold,
  input  logic       rd_en,
  output rec_t       rd_data,
  output logic       rd_valid,
  output logic       not_empty_free
);

  localparam int PTR_W = $clog2(REC_FIFO_DEPTH) + 1;

  /* verilator lint_off MULTIDRIVEN */
  rec_t [REC_FIFO_DEPTH-1:0] entries;           // each entry on its own gated clock
  /* verilator lint_on MULTIDRIVEN */
  logic [PTR_W-1:0] rptr_gray;

  // WRITE POINTER AND FREE COUNT
  logic             write;
  logic [PTR_W-1:0] wptr_bin;
  logic [PTR_W-1:0] wptr_bin_next;
  logic [PTR_W-1:0] wptr_gray;
  logic [PTR_W-1:0] rptr_gray_sync;
  logic [PTR_W-1:0] rptr_bin_sync;

  assign write = wr_en & ~wr_hold;
  assign wptr_bin_next = wptr_bin + PTR_W'(write);

  always_comb begin
    for (int i = 0; i < PTR_W; i++) begin
      rptr_bin_sync[i] = ^(rptr_gray_sync >> i);
    end
  end

  // The free count follows the next write pointer. It already counts the write made at this edge,
  // and the writer never sees a write in flight.
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr_bin <= '0;
      wptr_gray <= '0;
      wr_free <= 4'(REC_FIFO_DEPTH);
    end else begin
      wptr_bin <= wptr_bin_next;
      wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
      wr_free <= 4'(REC_FIFO_DEPTH) + rptr_bin_sync - wptr_bin_next;
    end
  end

  // One gate per entry
  logic [REC_FIFO_DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < REC_FIFO_DEPTH; i++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (wclk),
      .en      (write & (wptr_bin[PTR_W-2:0] == (PTR_W-1)'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entries[i] <= wr_data;
    end
  end

  synchronizer #(.WIDTH(PTR_W)) u_sync_rptr (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rptr_gray),
    .q     (rptr_gray_sync)
  );

  // READ POINTER
  // The write pointer is synchronized on the ungated root clock, because the same compare opens
  // the core clock gate.
  logic [PTR_W-1:0] rptr_bin;
  logic [PTR_W-1:0] rptr_bin_next;
  logic [PTR_W-1:0] wptr_gray_sync;
  logic             advance;

  synchronizer #(.WIDTH(PTR_W)) u_sync_wptr (
    .clk   (rclk_free),
    .rst_n (rrst_n),
    .d     (wptr_gray),
    .q     (wptr_gray_sync)
  );

  assign not_empty_free = (wptr_gray_sync != rptr_gray);
  assign rd_valid = not_empty_free;
  assign advance = rd_en & rd_valid & ~rd_hold;
  assign rptr_bin_next = rptr_bin + PTR_W'(1);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else if (advance) begin
      rptr_bin <= rptr_bin_next;
      rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
    end
  end

  // READ PORT
  assign rd_data = entries[rptr_bin[PTR_W-2:0]];

endmodule
