// Passes frames from the combiner into the output FIFO and keeps the event counters.
module out_framer
  import ferrite_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // COMBINER
  input  logic                ev_valid,
  output logic                ev_ready,
  input  logic [FRAME_W-1:0]  ev_frame,

  // OUTPUT FIFO
  output logic                fifo_wr_en,
  output logic [FRAME_W-1:0]  fifo_wr_data,
  input  logic                fifo_full,

  // COUNTERS AND INTERRUPT
  output logic [2:0]          irq_set,
  output logic [2:0][31:0]    event_count,

  output logic                busy
);

  // Adders whose carry out is not needed leave it open.
  /* verilator lint_off PINCONNECTEMPTY */

  // WRITE
  assign ev_ready = ~fifo_full;
  assign fifo_wr_en = ev_valid & ~fifo_full;
  assign fifo_wr_data = ev_frame;

  // FRAME FLAGS
  logic        flag_cut;
  logic        flag_overflow;
  logic        flag_marker;
  logic [15:0] frame_count;                  // bytes 4 and 5: events covered by a marker

  assign flag_cut = ev_frame[FRAME_W - 8 + FLAG_CUT];
  assign flag_overflow = ev_frame[FRAME_W - 8 + FLAG_OVERFLOW];
  assign flag_marker = ev_frame[FRAME_W - 8 + FLAG_MARKER];
  assign frame_count = ev_frame[63:48];

  // COUNT STAGE
  // The amounts are registered first, so each counter add starts from flops.
  logic        count_valid;
  logic        add_whole;
  logic [15:0] add_overflow;
  logic [15:0] add_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      irq_set <= 3'b000;
    end else begin
      count_valid <= fifo_wr_en;
      irq_set[0] <= fifo_wr_en & flag_marker & flag_overflow;
      irq_set[1] <= fifo_wr_en & flag_cut;
      irq_set[2] <= fifo_wr_en & ~flag_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_wr_en) begin
      add_whole <= ~flag_marker & ~flag_cut;
      add_overflow <= (flag_marker & flag_overflow) ? frame_count : 16'd0;
      add_cut <= flag_cut ? (flag_marker ? frame_count : 16'd1) : 16'd0;
    end
  end

  // COUNTERS
  logic [31:0] whole_sum;
  logic [31:0] overflow_sum;
  logic [31:0] cut_sum;

  prefix_adder #(.WIDTH(32)) u_whole (
    .a         (event_count[0]),
    .b         (32'd0),
    .carry_in  (add_whole),
    .sum       (whole_sum),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(32)) u_overflow (
    .a         (event_count[1]),
    .b         ({16'd0, add_overflow}),
    .carry_in  (1'b0),
    .sum       (overflow_sum),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(32)) u_cut (
    .a         (event_count[2]),
    .b         ({16'd0, add_cut}),
    .carry_in  (1'b0),
    .sum       (cut_sum),
    .carry_out ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else if (count_valid) begin
      event_count[0] <= whole_sum;
      event_count[1] <= overflow_sum;
      event_count[2] <= cut_sum;
    end
  end

  assign busy = count_valid;

endmodule
