// Event windows, record count, pending marker and record FIFO writes.
module event_builder
  import ferrite_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        chip_rst_n,
  input  logic                                        scan_en,
  input  logic                                        hold,
  input  logic [7:0]                                  cfg_window,

  // CAPTURED HITS AND TIME
  input  logic [3:0]                                  cap_valid,
  input  logic [3:0][1:0]                             cap_chan,
  input  logic [3:0][4:0]                             cap_fine,
  input  logic [TS_W-1:0]                             timestamp,
  input  logic                                        stale,

  // STOP HANDSHAKE
  input  logic                                        stop_close,
  input  logic                                        stopping,   // from the request until the acknowledge falls
  output logic                                        busy,

  // CHANNEL RECORDS
  output logic [N_CHAN-1:0]                           rec_clear,
  output logic [N_CHAN-1:0]                           rec_wr_en,
  output logic [3:0][OFFSET_W-1:0]                    quad_offset,
  input  logic [N_CHAN-1:0][N_SLOT-1:0]               rec_mask,
  input  logic [N_CHAN-1:0][N_SLOT-1:0][OFFSET_W-1:0] rec_offset,

  // RECORD FIFO
  output logic                                        fifo_wr_en,
  output rec_t                                        fifo_wr_data,
  input  logic [3:0]                                  fifo_free
);

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_DECIDE,
    WRITER_WRITE,
    WRITER_STREAM
  } writer_state_t;

  // WINDOW STATE
  logic               window_open;
  logic               window_doomed;          // opened while records were written, stores nothing
  logic [7:0]         window_age;             // E - E0 of the hits in this cycle
  logic [EVNUM_W-1:0] window_number;
  logic [4:0]         rec_count;
  logic [TS_W-1:0]    event_timestamp;
  logic               event_stale;

  // WRITER STATE
  writer_state_t      wr_state;
  logic [EVNUM_W-1:0] wr_number;
  logic               wr_cut;
  logic [3:0]         wr_index;
  logic [N_CHAN-1:0]  wr_select;              // one-hot channel written in this cycle

  // CHIP RESET CLASS
  logic [EVNUM_W-1:0] next_number;
  logic               marker_pending;
  logic [EVNUM_W-1:0] marker_first;           // first number of the head marker
  logic [15:0]        marker_head;            // index of the head marker in its run
  logic [15:0]        marker_open;            // index of the marker that lost events join
  logic [15:0]        marker_count;           // events in the open marker
  logic [15:0]        marker_cut_first;       // markers holding the first and last cut events
  logic [15:0]        marker_cut_last;
  logic               marker_cut_reached;     // the marker at marker_cut_first has been written
  logic               marker_cut_open;        // the marker at marker_cut_last has not

  // CHANNEL OCCUPANCY
  logic [N_CHAN-1:0] occupied;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      occupied[c] = |rec_mask[c];
    end
  end

  // WRITE DECISION
  // A pending marker goes into the FIFO in the decision cycle when an entry is free, and the
  // records must then fit behind it. They may follow only the run's last marker, so an event
  // that meets a longer run joins it. No marker is written during a stop, so an event that the
  // stop closes while a marker is pending joins that marker to keep the numbers in order.
  // An event decided in the stop_close cycle that is not written joins the marker flagged cut,
  // since with a marker pending or a stream to start it is the stop that keeps it out.
  logic marker_last;
  logic deciding;
  logic writing;
  logic fits;
  logic stream_room;
  logic stream;
  logic drop;

  assign deciding = (wr_state == WRITER_DECIDE);
  assign writing = (wr_state == WRITER_WRITE) | (wr_state == WRITER_STREAM);
  assign marker_last = (marker_open == marker_head);
  assign fits = ~(stopping & marker_pending)
              & (~marker_pending | marker_last)
              & (({1'b0, rec_count} + 6'(marker_pending)) <= {2'b00, fifo_free});
  assign stream_room = ~marker_pending & (fifo_free == 4'(REC_FIFO_DEPTH)) & (rec_count > 5'(REC_FIFO_DEPTH));
  assign stream = stream_room & ~wr_cut & ~stop_close;
  assign drop = ~fits & ~stream;

  // FIFO WRITES
  logic marker_write;
  logic record_write;

  assign marker_write = ~hold & ~stopping & marker_pending & (fifo_free != 4'd0) & ~writing;
  assign record_write = ~hold & ((wr_state == WRITER_WRITE)
                              | ((wr_state == WRITER_STREAM) & (fifo_free != 4'd0)));
  assign fifo_wr_en = marker_write | record_write;

  // WINDOW CONTROL
  logic [7:0]         last_age;
  logic               any_hit;
  logic               opening;
  logic               open_doomed;
  logic               doomed;
  logic               closing;
  logic               storing;
  logic [EVNUM_W-1:0] current_number;

  assign last_age = (cfg_window == 8'd0) ? 8'd0 : cfg_window - 8'd1;
  assign any_hit = |cap_valid;
  assign opening = ~hold & ~window_open & any_hit;
  assign open_doomed = writing | (deciding & ~drop);
  assign doomed = window_open ? window_doomed : open_doomed;
  assign closing = ~hold & (window_open | any_hit) & (stop_close | (window_age == last_age));
  assign storing = ~hold & any_hit & ~doomed;
  assign current_number = window_open ? window_number : next_number;

  // HIT STORE
  logic [3:0] new_channel;
  logic [4:0] count_next;

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign new_channel[q] = cap_valid[q] & (~window_open | ~occupied[{2'(q), cap_chan[q]}]);
    assign quad_offset[q] = {window_age, cap_fine[q]};
  end

  assign count_next = (window_open ? rec_count : 5'd0)
                    + 5'(new_channel[0]) + 5'(new_channel[1])
                    + 5'(new_channel[2]) + 5'(new_channel[3]);

  for (genvar c = 0; c < N_CHAN; c++) begin : g_chan
    assign rec_wr_en[c] = storing & cap_valid[c / 4] & (cap_chan[c / 4] == 2'(c % 4));
  end

  // CHANNEL ORDER
  logic [N_CHAN-1:0]               remaining;
  logic [N_CHAN-1:0]               next_select;
  logic [3:0]                      select_chan;
  logic [N_SLOT-1:0]               select_mask;
  logic [N_SLOT-1:0][OFFSET_W-1:0] select_offset;

  assign remaining = occupied & ~wr_select;

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int c = 0; c < N_CHAN; c++) begin
      next_select[c] = remaining[c] & ~lower;
      lower = lower | remaining[c];
    end
  end

  always_comb begin
    select_chan = '0;
    select_mask = '0;
    select_offset = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      select_chan = select_chan | ({4{wr_select[c]}} & 4'(c));
      select_mask = select_mask | ({N_SLOT{wr_select[c]}} & rec_mask[c]);
      select_offset = select_offset | ({N_SLOT*OFFSET_W{wr_select[c]}} & rec_offset[c]);
    end
  end

  // RECORD CLEAR
  // A hold ends the open window and the write at once, ahead of the domain reset, so that a hold
  // of several cycles adds a destroyed number to the pending marker only once.
  logic clear_all;

  assign clear_all = hold | (deciding & drop) | ((wr_state == WRITER_STREAM) & stop_close);
  assign rec_clear = {N_CHAN{clear_all}} | (record_write ? wr_select : '0);

  // WINDOW REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_doomed <= 1'b0;
      window_age <= 8'd0;
      rec_count <= 5'd0;
    end else if (hold) begin
      window_open <= 1'b0;
      window_age <= 8'd0;
    end else begin
      if (closing) begin
        window_open <= 1'b0;
        window_age <= 8'd0;
      end else if (opening) begin
        window_open <= 1'b1;
        window_doomed <= open_doomed;
        window_age <= 8'd1;
      end else if (window_open) begin
        window_age <= window_age + 8'd1;
      end

      if (storing) begin
        rec_count <= count_next;
      end
    end
  end

  logic window_number_clk;
  logic event_time_clk;
  logic writer_event_clk;

  clk_gate u_window_number_gate (
    .clk     (clk),
    .en      (opening),
    .test_en (scan_en),
    .gclk    (window_number_clk)
  );

  clk_gate u_event_time_gate (
    .clk     (clk),
    .en      (opening & ~open_doomed),
    .test_en (scan_en),
    .gclk    (event_time_clk)
  );

  clk_gate u_writer_event_gate (
    .clk     (clk),
    .en      (closing & ~doomed),
    .test_en (scan_en),
    .gclk    (writer_event_clk)
  );

  always_ff @(posedge window_number_clk) begin
    window_number <= next_number;
  end

  always_ff @(posedge event_time_clk) begin
    event_timestamp <= timestamp;
    event_stale <= stale;
  end

  always_ff @(posedge writer_event_clk) begin
    wr_number <= current_number;
    wr_cut <= stop_close;
  end

  // WRITER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_state <= WRITER_IDLE;
      wr_select <= '0;
      wr_index <= 4'd0;
    end else if (hold) begin
      wr_state <= WRITER_IDLE;
      wr_select <= '0;
    end else begin
      case (wr_state)
        WRITER_IDLE: begin
          if (closing & ~doomed) begin
            wr_state <= WRITER_DECIDE;
          end
        end

        WRITER_DECIDE: begin
          wr_index <= 4'd0;
          if (drop) begin
            wr_state <= (closing & ~doomed) ? WRITER_DECIDE : WRITER_IDLE;
          end else begin
            wr_state <= fits ? WRITER_WRITE : WRITER_STREAM;
            wr_select <= next_select;
          end
        end

        default: begin
          if ((wr_state == WRITER_STREAM) & stop_close) begin
            wr_state <= WRITER_IDLE;
            wr_select <= '0;
          end else if (record_write) begin
            wr_select <= next_select;
            wr_index <= wr_index + 4'd1;
            if (remaining == '0) begin
              wr_state <= WRITER_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign busy = window_open | (wr_state != WRITER_IDLE);

  // EVENT NUMBERS
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      next_number <= '0;
    end else if (opening) begin
      next_number <= next_number + EVNUM_W'(1);
    end
  end

  // LOST EVENTS
  // A hold also adds the event it destroys to a pending marker, so that the marker keeps covering
  // consecutive numbers. Without a pending marker the combiner reports that number as a gap.
  logic               lost;
  logic [EVNUM_W-1:0] lost_number;
  logic               lost_cut;

  always_comb begin
    lost = 1'b0;
    lost_number = current_number;
    lost_cut = stop_close;
    if (hold) begin
      lost = marker_pending & (deciding | window_open);
      lost_number = deciding ? wr_number : window_number;
      lost_cut = 1'b1;
    end else if (deciding & drop) begin
      lost = 1'b1;
      lost_number = wr_number;
      lost_cut = wr_cut | stop_close;
    end else if (closing & doomed) begin
      lost = 1'b1;
    end
  end

  // PENDING MARKER
  // A run of lost events leaves as markers of 65535 events, the open one last. The head marker
  // is written while later ones still fill, so only the indices of the head, the open marker and
  // the first and last markers holding a cut event are kept. A marker written from the first to
  // the last of those is flagged cut. Indices are only compared for equality, which holds while
  // fewer than 65536 markers are unwritten at once.
  logic        marker_done;
  logic        marker_advance;
  logic        marker_start;
  logic        marker_extend;
  logic        marker_roll;
  logic [15:0] lost_marker;

  assign marker_done = marker_write & marker_last;
  assign marker_advance = marker_write & ~marker_last;
  assign marker_start = lost & (marker_done | ~marker_pending);
  assign marker_extend = lost & ~marker_start;
  assign marker_roll = marker_extend & (marker_count == 16'hFFFF);
  assign lost_marker = marker_roll ? marker_open + 16'd1 : marker_open;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      marker_pending <= 1'b0;
    end else if (marker_start) begin
      marker_pending <= 1'b1;
    end else if (marker_done) begin
      marker_pending <= 1'b0;
    end
  end

  logic marker_first_cut;
  logic marker_cut_join;
  logic marker_number_clk;
  logic marker_count_clk;
  logic marker_open_clk;
  logic marker_cut_clk;
  logic marker_cut_first_clk;

  assign marker_cut_join = marker_extend & lost_cut;
  assign marker_first_cut = marker_cut_join & ~marker_cut_open & ~marker_cut_reached;

  clk_gate u_marker_number_gate (
    .clk     (clk),
    .en      (marker_start | marker_advance),
    .test_en (scan_en),
    .gclk    (marker_number_clk)
  );

  clk_gate u_marker_count_gate (
    .clk     (clk),
    .en      (marker_start | marker_extend),
    .test_en (scan_en),
    .gclk    (marker_count_clk)
  );

  clk_gate u_marker_open_gate (
    .clk     (clk),
    .en      (marker_start | marker_roll),
    .test_en (scan_en),
    .gclk    (marker_open_clk)
  );

  clk_gate u_marker_cut_gate (
    .clk     (clk),
    .en      (marker_start | marker_cut_join),
    .test_en (scan_en),
    .gclk    (marker_cut_clk)
  );

  clk_gate u_marker_cut_first_gate (
    .clk     (clk),
    .en      (marker_start | marker_first_cut),
    .test_en (scan_en),
    .gclk    (marker_cut_first_clk)
  );

  // The next head starts 65535 numbers on, which is one back modulo 2^16.
  always_ff @(posedge marker_number_clk) begin
    if (marker_start) begin
      marker_first <= lost_number;
      marker_head <= 16'd0;
    end else begin
      marker_first <= marker_first - EVNUM_W'(1);
      marker_head <= marker_head + 16'd1;
    end
  end

  always_ff @(posedge marker_count_clk) begin
    if (marker_start | marker_roll) begin
      marker_count <= 16'd1;
    end else begin
      marker_count <= marker_count + 16'd1;
    end
  end

  always_ff @(posedge marker_open_clk) begin
    marker_open <= marker_start ? 16'd0 : lost_marker;
  end

  always_ff @(posedge marker_cut_clk) begin
    marker_cut_last <= marker_start ? 16'd0 : lost_marker;
  end

  always_ff @(posedge marker_cut_first_clk) begin
    marker_cut_first <= marker_start ? 16'd0 : lost_marker;
  end

  // A new cut keeps the range open past a head that leaves in the same cycle.
  always_ff @(posedge clk) begin
    if (marker_start) begin
      marker_cut_open <= lost_cut;
      marker_cut_reached <= 1'b0;
    end else begin
      if (marker_cut_join) begin
        marker_cut_open <= 1'b1;
      end else if (marker_advance & (marker_head == marker_cut_last)) begin
        marker_cut_open <= 1'b0;
      end
      if (marker_advance & marker_cut_open & (marker_head == marker_cut_first)) begin
        marker_cut_reached <= 1'b1;
      end
    end
  end

  logic marker_head_cut;

  assign marker_head_cut = marker_cut_open & (marker_cut_reached | (marker_head == marker_cut_first));

  // FIFO ENTRY
  always_comb begin
    fifo_wr_data.marker = marker_write;
    fifo_wr_data.cut = marker_write ? marker_head_cut : wr_cut;
    fifo_wr_data.event_num = marker_write ? marker_first : wr_number;
    fifo_wr_data.count = marker_write ? (marker_last ? marker_count : 16'hFFFF) : 16'(rec_count);
    fifo_wr_data.rec_index = wr_index;
    fifo_wr_data.chan = select_chan;
    fifo_wr_data.mask = select_mask;
    fifo_wr_data.offset = select_offset;
    fifo_wr_data.timestamp = event_timestamp;
    fifo_wr_data.stale = event_stale;
  end

endmodule
