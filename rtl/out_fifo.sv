// Four-entry asynchronous FIFO of whole event records from the core clock to the link clock.
module out_fifo
  import ferrite_pkg::*;
(
  // CORE SIDE
  input  logic                wclk,
  input  logic                wrst_n,
  input  logic                scan_en,
  input  logic                wr_hold,
  input  logic                wr_en,
  input  logic [FRAME_W-1:0]  wr_data,
  output logic                wr_full,

  // LINK SIDE
  input  logic                rclk,
  input  logic                rrst_n,
  input  logic                rd_hold,
  input  logic                rd_en,
  output logic [FRAME_W-1:0]  rd_data,
  output logic                rd_valid
);

  localparam int PTR_W = $clog2(OUT_FIFO_DEPTH) + 1;

  /* verilator lint_off MULTIDRIVEN */
  logic [OUT_FIFO_DEPTH-1:0][FRAME_W-1:0] entries;    // each entry on its own gated clock
  /* verilator lint_on MULTIDRIVEN */
  logic [PTR_W-1:0]                       rptr_gray;

  // WRITE POINTER
  logic [PTR_W-1:0] wptr_bin;
  logic [PTR_W-1:0] wptr_gray;
  logic [PTR_W-1:0] wptr_bin_next;
  logic [PTR_W-1:0] rptr_gray_sync;
  logic             write;

  assign write = wr_en & ~wr_hold;
  assign wptr_bin_next = wptr_bin + PTR_W'(1);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else if (write) begin
      wptr_bin <= wptr_bin_next;
      wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
    end
  end

  // One gate per entry
  logic [OUT_FIFO_DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < OUT_FIFO_DEPTH; i++) begin : g_entry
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

  assign wr_full = (wptr_gray == {~rptr_gray_sync[PTR_W-1:PTR_W-2], rptr_gray_sync[PTR_W-3:0]});

  // READ POINTER
  logic [PTR_W-1:0] rptr_bin;
  logic [PTR_W-1:0] rptr_bin_next;
  logic [PTR_W-1:0] rptr_gray_next;
  logic [PTR_W-1:0] wptr_gray_sync;
  logic             advance;

  assign advance = rd_en & ~rd_hold;
  assign rptr_bin_next = rptr_bin + PTR_W'(1);
  assign rptr_gray_next = rptr_bin_next ^ (rptr_bin_next >> 1);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else if (advance) begin
      rptr_bin <= rptr_bin_next;
      rptr_gray <= rptr_gray_next;
    end
  end

  synchronizer #(.WIDTH(PTR_W)) u_sync_wptr (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wptr_gray),
    .q     (wptr_gray_sync)
  );

  // READ PORT
  // In the cycle that releases the head, the outputs already show the entry behind it, so the
  // link can start the next record on the following edge without a gap.
  assign rd_data = entries[advance ? rptr_bin_next[PTR_W-2:0] : rptr_bin[PTR_W-2:0]];
  assign rd_valid = advance ? (rptr_gray_next != wptr_gray_sync) : (rptr_gray != wptr_gray_sync);

endmodule
