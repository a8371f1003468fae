// Hands record FIFO entries to free fit lanes and event messages to the combiner.
module dispatcher
  import ferrite_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // RECORD FIFO
  input  logic               fifo_valid,
  input  rec_t               fifo_data,
  output logic               fifo_rd_en,

  // FIT LANES
  output logic [N_LANES-1:0] lane_in_valid,
  input  logic [N_LANES-1:0] lane_in_ready,
  output rec_t               lane_in_rec,

  // COMBINER
  output logic               msg_valid,
  input  logic               msg_ready,
  output evt_msg_t           msg,

  output logic               busy
);

  // ENTRY BUFFER
  logic entry_valid;
  rec_t entry;
  logic entry_done;

  assign fifo_rd_en = fifo_valid & ~entry_valid;

  logic entry_clk;

  clk_gate u_entry_gate (
    .clk     (clk),
    .en      (fifo_rd_en),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= fifo_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (fifo_rd_en) begin
      entry_valid <= 1'b1;
    end else if (entry_done) begin
      entry_valid <= 1'b0;
    end
  end

  // CURRENT EVENT
  // Nothing is open after a domain reset, so records of an event whose first record was not
  // read here are dropped until the next first record or marker.
  logic                 event_open;
  logic [EVNUM_W-1:0]   event_num;
  logic [4:0]           event_count;
  logic [4:0]           handed;
  logic                 header_sent;

  // ENTRY DECODE
  logic entry_start;
  logic entry_marker;
  logic entry_next;
  logic entry_opens;
  logic event_short;
  logic entry_belongs;
  logic entry_drop;

  assign entry_marker = entry.marker;
  assign entry_start = ~entry.marker & (entry.rec_index == 4'd0);
  assign entry_next = ~entry.marker & (entry.rec_index != 4'd0);
  assign entry_opens = entry_marker | (entry_start & ~header_sent);
  assign event_short = event_open & (handed != event_count);
  assign entry_belongs = event_short & (entry.event_num == event_num);
  assign entry_drop = entry_next & ~entry_belongs;

  // STEP SELECT
  // The message register must be empty before any step, so a record is handed out only after
  // the combiner took its event header.
  logic step_en;
  logic send_close;
  logic send_marker;
  logic send_header;
  logic hand_out;

  assign step_en = entry_valid & ~msg_valid;
  assign send_close = step_en & entry_opens & event_short;
  assign send_marker = step_en & entry_marker & ~event_short;
  assign send_header = step_en & entry_start & ~event_short & ~header_sent;
  assign hand_out = step_en & ((entry_start & header_sent) | (entry_next & entry_belongs));

  // LANE CHOICE
  logic [N_LANES-1:0] lane_free_first;

  assign lane_free_first = lane_in_ready & (~lane_in_ready + N_LANES'(1));

  logic lane_taken;

  assign lane_in_valid = hand_out ? lane_free_first : '0;
  assign lane_in_rec = entry;
  assign lane_taken = hand_out & (|lane_in_ready);

  assign entry_done = send_marker | lane_taken | (step_en & entry_drop);

  // EVENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      header_sent <= 1'b0;
      handed <= 5'd0;
    end else begin
      if (send_close || send_marker) begin
        event_open <= 1'b0;
      end else if (send_header) begin
        event_open <= 1'b1;
        handed <= 5'd0;
      end else if (lane_taken) begin
        handed <= handed + 5'd1;
      end

      if (send_header) begin
        header_sent <= 1'b1;
      end else if (lane_taken) begin
        header_sent <= 1'b0;
      end
    end
  end

  logic header_clk;

  clk_gate u_header_gate (
    .clk     (clk),
    .en      (send_header),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    event_num <= entry.event_num;
    event_count <= entry.count[4:0];
  end

  // MESSAGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_valid <= 1'b0;
    end else if (send_close || send_marker || send_header) begin
      msg_valid <= 1'b1;
    end else if (msg_ready) begin
      msg_valid <= 1'b0;
    end
  end

  logic message_clk;

  clk_gate u_message_gate (
    .clk     (clk),
    .en      (send_close | send_marker | send_header),
    .test_en (scan_en),
    .gclk    (message_clk)
  );

  always_ff @(posedge message_clk) begin
    if (send_close) begin
      msg.kind <= MSG_CLOSE;
      msg.cut <= 1'b1;
      msg.stale <= 1'b0;
      msg.event_num <= event_num;
      msg.count <= {11'd0, handed};
      msg.timestamp <= entry.timestamp;
    end else begin
      msg.kind <= entry_marker ? MSG_MARKER : MSG_HEADER;
      msg.cut <= entry.cut;
      msg.stale <= entry.stale;
      msg.event_num <= entry.event_num;
      msg.count <= entry.count;
      msg.timestamp <= entry.timestamp;
    end
  end

  assign busy = entry_valid | msg_valid;

endmodule
