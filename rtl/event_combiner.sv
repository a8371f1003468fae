// Gathers the fits of each event, computes crystal, energy and time, and sends frames in event order.
module event_combiner
  import ferrite_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst_n,
  input  logic                chip_rst_n,
  input  logic                hold,

  // DISPATCHER
  input  logic                msg_valid,
  output logic                msg_ready,
  input  evt_msg_t            msg,

  // FIT LANES
  input  logic [N_LANES-1:0]  fit_valid,
  output logic [N_LANES-1:0]  fit_ready,
  input  fit_t [N_LANES-1:0]  fit,

  // FRAMER
  output logic                ev_valid,
  input  logic                ev_ready,
  output logic [FRAME_W-1:0]  ev_frame,

  output logic                busy,

  // TABLE ACCESS
  input  logic                tab_req,
  input  logic [1:0]          tab_sel,
  input  logic                tab_we,
  input  logic [8:0]          tab_addr,
  input  logic [31:0]         tab_wdata,
  output logic                tab_ack,
  output logic [31:0]         tab_rdata
);

  // Adders whose carry out is not needed leave it open.
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int SLOTS = 2;
  localparam int TS_KEEP = 39;               // 512 * timestamp wraps at 2^48

  logic run;

  assign run = ~hold;

  // EVENT SLOTS
  // The two slots form an ordered queue, head first. A marker takes a slot, so it leaves
  // between the events around it.
  // The elements of these arrays are written per slot on gated clocks of their own, which the
  // linter reports as several drivers, though no element has more than one.
  /* verilator lint_off MULTIDRIVEN */
  logic [SLOTS-1:0]                slot_used;
  logic [SLOTS-1:0]                slot_marker;
  logic [SLOTS-1:0][EVNUM_W-1:0]   slot_num;
  logic [SLOTS-1:0][15:0]          slot_count;
  logic [SLOTS-1:0][4:0]           slot_fits;
  logic [SLOTS-1:0]                slot_cut;
  logic [SLOTS-1:0]                slot_stale;
  logic [SLOTS-1:0][TS_KEEP-1:0]   slot_time;
  logic [SLOTS-1:0][19:0]          slot_energy;
  logic [SLOTS-1:0][21:0]          slot_xsum;    // sum of amp * (chan mod 4)
  logic [SLOTS-1:0][21:0]          slot_ysum;    // sum of amp * (chan div 4)
  logic [SLOTS-1:0]                slot_has_ref;
  logic [SLOTS-1:0][AMP_W-1:0]     slot_ref_amp;
  logic [SLOTS-1:0][3:0]           slot_ref_chan;
  logic [SLOTS-1:0][T0_W-1:0]      slot_ref_t0;
  /* verilator lint_on MULTIDRIVEN */
  logic                            head;
  logic [SLOTS-1:0]                slot_complete;

  for (genvar s = 0; s < SLOTS; s++) begin : g_complete
    assign slot_complete[s] = slot_used[s] & ~slot_marker[s] & ({11'd0, slot_fits[s]} == slot_count[s]);
  end

  // MESSAGE INTAKE
  logic             queue_full;
  logic             msg_take;
  logic             msg_insert;
  logic             msg_close;
  logic             insert_slot;
  logic [SLOTS-1:0] close_hit;

  assign queue_full = &slot_used;
  assign msg_ready = run & ((msg.kind == MSG_CLOSE) | ~queue_full);
  assign msg_take = msg_valid & msg_ready;
  assign msg_insert = msg_take & (msg.kind != MSG_CLOSE);
  assign msg_close = msg_take & (msg.kind == MSG_CLOSE);
  assign insert_slot = slot_used[head] ? ~head : head;

  for (genvar s = 0; s < SLOTS; s++) begin : g_close
    assign close_hit[s] = slot_used[s] & ~slot_marker[s] & (slot_num[s] == msg.event_num);
  end

  // FIT INTAKE
  logic [N_LANES-1:0] fit_pick;
  fit_t               fit_picked;
  logic               fit_in_valid;
  fit_t               fit_in;

  assign fit_pick = fit_valid & (~fit_valid + N_LANES'(1));
  assign fit_ready = run ? fit_pick : '0;

  always_comb begin
    fit_picked = '0;
    for (int i = 0; i < N_LANES; i++) begin
      fit_picked = fit_picked | (fit_pick[i] ? fit[i] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_in_valid <= 1'b0;
    end else if (run) begin
      fit_in_valid <= |fit_valid;
    end
  end

  logic fit_in_clk;

  clk_gate u_fit_in_gate (
    .clk     (clk),
    .en      (run & (|fit_valid)),
    .test_en (scan_en),
    .gclk    (fit_in_clk)
  );

  always_ff @(posedge fit_in_clk) begin
    fit_in <= fit_picked;
  end

  // FIT MATCH AND WEIGHTS
  // Weights 0, 21, 42 and 63 are 21 times the row or column index, so the sums hold amp times
  // the index and the factor 21 is applied once per event.
  logic [SLOTS-1:0] fit_in_hit;
  logic [16:0]      xpart;
  logic             xpart_carry;
  logic [16:0]      ypart;
  logic             ypart_carry;

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign fit_in_hit[s] = slot_used[s] & ~slot_marker[s] & ~slot_complete[s] & (slot_num[s] == fit_in.event_num);
  end

  prefix_adder #(.WIDTH(17)) u_xpart (
    .a         (fit_in.chan[0] ? {1'b0, fit_in.amp} : 17'd0),
    .b         (fit_in.chan[1] ? {fit_in.amp, 1'b0} : 17'd0),
    .carry_in  (1'b0),
    .sum       (xpart),
    .carry_out (xpart_carry)
  );

  prefix_adder #(.WIDTH(17)) u_ypart (
    .a         (fit_in.chan[2] ? {1'b0, fit_in.amp} : 17'd0),
    .b         (fit_in.chan[3] ? {fit_in.amp, 1'b0} : 17'd0),
    .carry_in  (1'b0),
    .sum       (ypart),
    .carry_out (ypart_carry)
  );

  logic                   acc_valid;
  logic                   acc_slot;
  logic [AMP_W-1:0]       acc_amp;
  logic [3:0]             acc_chan;
  logic [T0_W-1:0]        acc_t0;
  logic                   acc_cut;
  logic [17:0]            acc_xpart;
  logic [17:0]            acc_ypart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else if (run) begin
      acc_valid <= fit_in_valid & (|fit_in_hit);
    end
  end

  logic acc_clk;

  clk_gate u_acc_gate (
    .clk     (clk),
    .en      (run & fit_in_valid),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_slot <= fit_in_hit[1];
    acc_amp <= fit_in.amp;
    acc_chan <= fit_in.chan;
    acc_t0 <= fit_in.t0;
    acc_cut <= fit_in.cut;
    acc_xpart <= {xpart_carry, xpart};
    acc_ypart <= {ypart_carry, ypart};
  end

  // ACCUMULATE
  logic [19:0]      energy_next;
  logic [21:0]      xsum_next;
  logic [21:0]      ysum_next;
  logic             amp_not_less;
  logic             amp_equal;
  logic             ref_take;

  prefix_adder #(.WIDTH(20)) u_acc_energy (
    .a         (slot_energy[acc_slot]),
    .b         ({4'd0, acc_amp}),
    .carry_in  (1'b0),
    .sum       (energy_next),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(22)) u_acc_xsum (
    .a         (slot_xsum[acc_slot]),
    .b         ({4'd0, acc_xpart}),
    .carry_in  (1'b0),
    .sum       (xsum_next),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(22)) u_acc_ysum (
    .a         (slot_ysum[acc_slot]),
    .b         ({4'd0, acc_ypart}),
    .carry_in  (1'b0),
    .sum       (ysum_next),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(16)) u_amp_compare (
    .a         (acc_amp),
    .b         (~slot_ref_amp[acc_slot]),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (amp_not_less)
  );

  // Largest amplitude wins, and the lowest channel on a tie, whatever order the fits come in.
  assign amp_equal = (acc_amp == slot_ref_amp[acc_slot]);
  assign ref_take = ~slot_has_ref[acc_slot]
                  | (amp_not_less & ~amp_equal)
                  | (amp_equal & (acc_chan < slot_ref_chan[acc_slot]));

  // SLOT UPDATE
  logic frame_take;
  logic frame_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
      head <= 1'b0;
    end else if (run) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (msg_insert && insert_slot == 1'(s)) begin
          slot_used[s] <= 1'b1;
        end else if (frame_take && frame_pop && head == 1'(s)) begin
          slot_used[s] <= 1'b0;
        end
      end

      if (frame_take && frame_pop) begin
        head <= ~head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (msg_insert && insert_slot == 1'(s)) begin
          slot_cut[s] <= msg.cut;
        end else begin
          if ((msg_close && close_hit[s]) || (acc_valid && acc_slot == 1'(s) && acc_cut)) begin
            slot_cut[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Each slot field group has a gate of its own, enabled by the loads of that group alone.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic insert_here;
    logic close_here;
    logic acc_here;

    assign insert_here = msg_insert & (insert_slot == 1'(s));
    assign close_here = msg_close & close_hit[s];
    assign acc_here = acc_valid & (acc_slot == 1'(s));

    // EVENT FIELDS
    logic event_clk;

    clk_gate u_event_gate (
      .clk     (clk),
      .en      (run & insert_here),
      .test_en (scan_en),
      .gclk    (event_clk)
    );

    always_ff @(posedge event_clk) begin
      slot_marker[s] <= (msg.kind == MSG_MARKER);
      slot_num[s] <= msg.event_num;
      slot_stale[s] <= msg.stale;
      slot_time[s] <= msg.timestamp[TS_KEEP-1:0];
    end

    // RECORD COUNT
    // Insert and close both take the count of the message.
    logic count_clk;

    clk_gate u_count_gate (
      .clk     (clk),
      .en      (run & (insert_here | close_here)),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      slot_count[s] <= msg.count;
    end

    // SUMS
    logic sums_clk;

    clk_gate u_sums_gate (
      .clk     (clk),
      .en      (run & (insert_here | acc_here)),
      .test_en (scan_en),
      .gclk    (sums_clk)
    );

    always_ff @(posedge sums_clk) begin
      if (insert_here) begin
        slot_fits[s] <= 5'd0;
        slot_energy[s] <= 20'd0;
        slot_xsum[s] <= 22'd0;
        slot_ysum[s] <= 22'd0;
      end else begin
        slot_fits[s] <= slot_fits[s] + 5'd1;
        slot_energy[s] <= energy_next;
        slot_xsum[s] <= xsum_next;
        slot_ysum[s] <= ysum_next;
      end
    end

    // REFERENCE CHANNEL
    logic reference_clk;

    clk_gate u_reference_gate (
      .clk     (clk),
      .en      (run & (insert_here | (acc_here & ref_take))),
      .test_en (scan_en),
      .gclk    (reference_clk)
    );

    always_ff @(posedge reference_clk) begin
      if (insert_here) begin
        slot_has_ref[s] <= 1'b0;
        slot_ref_amp[s] <= '0;
        slot_ref_chan[s] <= 4'd0;
        slot_ref_t0[s] <= '0;
      end else begin
        slot_has_ref[s] <= 1'b1;
        slot_ref_amp[s] <= acc_amp;
        slot_ref_chan[s] <= acc_chan;
        slot_ref_t0[s] <= acc_t0;
      end
    end
  end

  // HEAD VIEW
  logic                  head_used;
  logic                  head_marker;
  logic [EVNUM_W-1:0]    head_num;
  logic [15:0]           head_count;
  logic                  head_cut;
  logic                  head_stale;
  logic                  head_complete;

  assign head_used = slot_used[head];
  assign head_marker = slot_marker[head];
  assign head_num = slot_num[head];
  assign head_count = slot_count[head];
  assign head_cut = slot_cut[head];
  assign head_stale = slot_stale[head];
  assign head_complete = slot_complete[head];

  // RESULT ENGINE
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_SCALE,
    ENGINE_SUM,
    ENGINE_DIVIDE,
    ENGINE_MAP,
    ENGINE_MAP_WAIT,
    ENGINE_CRYSTAL,
    ENGINE_GAIN_WAIT,
    ENGINE_GAIN,
    ENGINE_MULTIPLY,
    ENGINE_ENERGY,
    ENGINE_WALK_WAIT,
    ENGINE_WALK,
    ENGINE_TIME
  } engine_state_t;

  engine_state_t engine_state;
  logic [3:0] engine_count;
  logic       result_valid;

  // CENTROID
  logic [25:0] scale_x;
  logic [25:0] scale_y;
  logic [25:0] sum_x;
  logic [25:0] sum_y;
  logic [21:0] head_xsum;
  logic [21:0] head_ysum;
  logic        div_load;
  logic        div_step;
  logic [5:0]  centroid_x;
  logic [5:0]  centroid_y;

  assign head_xsum = slot_xsum[head];
  assign head_ysum = slot_ysum[head];

  // Times 21 in two adds: 5 * sum first, then 16 * sum on top.
  prefix_adder #(.WIDTH(26)) u_scale_x (
    .a         ((engine_state == ENGINE_SUM) ? {head_xsum, 4'd0} : {4'd0, head_xsum}),
    .b         ((engine_state == ENGINE_SUM) ? scale_x : {2'd0, head_xsum, 2'd0}),
    .carry_in  (1'b0),
    .sum       (sum_x),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(26)) u_scale_y (
    .a         ((engine_state == ENGINE_SUM) ? {head_ysum, 4'd0} : {4'd0, head_ysum}),
    .b         ((engine_state == ENGINE_SUM) ? scale_y : {2'd0, head_ysum, 2'd0}),
    .carry_in  (1'b0),
    .sum       (sum_y),
    .carry_out ()
  );

  logic scale_clk;

  clk_gate u_scale_gate (
    .clk     (clk),
    .en      (run & (engine_state == ENGINE_SCALE)),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_x <= sum_x;
    scale_y <= sum_y;
  end

  assign div_load = run & (engine_state == ENGINE_SUM);
  assign div_step = run & (engine_state == ENGINE_DIVIDE);

  centroid_divider u_divide_x (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (div_load),
    .step     (div_step),
    .dividend (sum_x),
    .divisor  (slot_energy[head]),
    .quotient (centroid_x)
  );

  centroid_divider u_divide_y (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (div_load),
    .step     (div_step),
    .dividend (sum_y),
    .divisor  (slot_energy[head]),
    .quotient (centroid_y)
  );

  // CRYSTAL
  // Map address 64*y + x holds four crystals a word, and word address bit 9 picks the half.
  logic        map_high;
  logic [1:0]  map_byte;
  logic [31:0] map_word;
  logic [7:0]  map_crystal;
  logic        map_none;
  logic [7:0]  crystal;
  logic        no_crystal;

  always_ff @(posedge clk) begin
    if (run && engine_state == ENGINE_MAP) begin
      map_high <= centroid_y[5];
      map_byte <= centroid_x[1:0];
    end
  end

  logic [31:0] cmap0_q;
  logic [31:0] cmap1_q;
  logic [31:0] gain_q;
  logic [15:0] walk_q;

  assign map_word = map_high ? cmap1_q : cmap0_q;
  assign map_crystal = map_word[8*map_byte +: 8];
  assign map_none = map_crystal[7] & (|map_crystal[6:4]);

  logic crystal_clk;

  clk_gate u_crystal_gate (
    .clk     (clk),
    .en      (run & (engine_state == ENGINE_CRYSTAL)),
    .test_en (scan_en),
    .gclk    (crystal_clk)
  );

  always_ff @(posedge crystal_clk) begin
    crystal <= map_none ? 8'd255 : map_crystal;
    no_crystal <= map_none;
  end

  // GAIN AND ENERGY
  logic [15:0] gain;
  logic [15:0] time_offset;
  logic        mul_load;
  logic        mul_step;
  logic [15:0] energy;

  assign gain = no_crystal ? 16'h4000 : gain_q[31:16];
  assign time_offset = no_crystal ? 16'd0 : gain_q[15:0];
  assign mul_load = run & (engine_state == ENGINE_GAIN);
  assign mul_step = run & (engine_state == ENGINE_MULTIPLY);

  gain_multiplier u_multiply (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (mul_load),
    .step       (mul_step),
    .energy_sum (slot_energy[head]),
    .gain       (gain),
    .energy     (energy)
  );

  // TIME
  logic [18:0] time_part;
  logic [18:0] time_part_sum;
  logic [18:0] time_part_a;
  logic [18:0] time_part_b;

  assign time_part_a = (engine_state == ENGINE_WALK) ? time_part : {slot_ref_t0[head][T0_W-1], slot_ref_t0[head]};
  assign time_part_b = (engine_state == ENGINE_WALK) ? {{3{walk_q[15]}}, walk_q[15:0]} : {{3{time_offset[15]}}, time_offset};

  prefix_adder #(.WIDTH(19)) u_time_part (
    .a         (time_part_a),
    .b         (time_part_b),
    .carry_in  (1'b0),
    .sum       (time_part_sum),
    .carry_out ()
  );

  logic time_part_clk;

  clk_gate u_time_part_gate (
    .clk     (clk),
    .en      (run & ((engine_state == ENGINE_GAIN) | (engine_state == ENGINE_WALK))),
    .test_en (scan_en),
    .gclk    (time_part_clk)
  );

  always_ff @(posedge time_part_clk) begin
    time_part <= time_part_sum;
  end

  // The low nine bits of 512 * timestamp are zero, so only the bits above take a carry.
  logic [TS_KEEP-1:0] time_high;
  logic [47:0]        event_time;

  prefix_adder #(.WIDTH(TS_KEEP)) u_time (
    .a         (slot_time[head]),
    .b         ({{(TS_KEEP - 10){time_part[18]}}, time_part[18:9]}),
    .carry_in  (1'b0),
    .sum       (time_high),
    .carry_out ()
  );

  logic event_time_clk;

  clk_gate u_event_time_gate (
    .clk     (clk),
    .en      (run & (engine_state == ENGINE_TIME)),
    .test_en (scan_en),
    .gclk    (event_time_clk)
  );

  always_ff @(posedge event_time_clk) begin
    event_time <= {time_high, time_part[8:0]};
  end

  // ENGINE SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_count <= 4'd0;
      result_valid <= 1'b0;
    end else if (run) begin
      engine_count <= engine_count + 4'd1;
      case (engine_state)
        ENGINE_IDLE: begin
          if (head_complete && !result_valid) begin
            engine_state <= ENGINE_SCALE;
          end
        end
        ENGINE_SCALE: engine_state <= ENGINE_SUM;
        ENGINE_SUM: begin
          engine_state <= ENGINE_DIVIDE;
          engine_count <= 4'd0;
        end
        ENGINE_DIVIDE: begin
          if (engine_count == 4'd5) begin
            engine_state <= ENGINE_MAP;
          end
        end
        ENGINE_MAP: begin
          engine_state <= ENGINE_MAP_WAIT;
          engine_count <= 4'd0;
        end
        ENGINE_MAP_WAIT: begin
          if (engine_count == 4'd1) begin
            engine_state <= ENGINE_CRYSTAL;
          end
        end
        ENGINE_CRYSTAL: begin
          engine_state <= ENGINE_GAIN_WAIT;
          engine_count <= 4'd0;
        end
        ENGINE_GAIN_WAIT: begin
          if (engine_count == 4'd1) begin
            engine_state <= ENGINE_GAIN;
          end
        end
        ENGINE_GAIN: begin
          engine_state <= ENGINE_MULTIPLY;
          engine_count <= 4'd0;
        end
        ENGINE_MULTIPLY: begin
          if (engine_count == 4'd15) begin
            engine_state <= ENGINE_ENERGY;
          end
        end
        ENGINE_ENERGY: begin
          engine_state <= ENGINE_WALK_WAIT;
          engine_count <= 4'd0;
        end
        ENGINE_WALK_WAIT: begin
          if (engine_count == 4'd1) begin
            engine_state <= ENGINE_WALK;
          end
        end
        ENGINE_WALK: engine_state <= ENGINE_TIME;
        ENGINE_TIME: begin
          engine_state <= ENGINE_IDLE;
          result_valid <= 1'b1;
        end
        default: engine_state <= ENGINE_IDLE;
      endcase

      if (frame_take && frame_pop) begin
        result_valid <= 1'b0;
      end
    end
  end

  // FRAME BUILD
  // A gap before the head's first number leaves as cut markers of at most 65535 numbers ahead of
  // the head itself.
  logic [15:0]          emit_next;
  logic [15:0]          gap;
  logic                 gap_pending;
  logic [23:0]          held_numbers;     // numbers covered by the slots
  logic [23:0]          lost_numbers;     // destroyed by a core reset, not yet sent
  logic [23:0]          held_in;
  logic [23:0]          msg_numbers;      // new numbers in the message on offer
  logic                 hold_q;
  logic [23:0]          held_out;
  logic [23:0]          gap_numbers;
  logic [15:0]          gap_rest;
  logic [15:0]          gap_count;
  logic [15:0]          frame_count;
  logic [15:0]          after_head;
  logic                 frame_valid;
  logic                 frame_load;
  logic [FRAME_W-1:0]   frame;
  logic [15:0]          frame_next;
  logic [7:0]           event_flags;

  prefix_adder #(.WIDTH(16)) u_gap (
    .a         (head_num),
    .b         (~emit_next),
    .carry_in  (1'b1),
    .sum       (gap),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(16)) u_after_head (
    .a         (head_num),
    .b         (head_marker ? head_count : 16'd1),
    .carry_in  (1'b0),
    .sum       (after_head),
    .carry_out ()
  );

  assign gap_rest = gap - lost_numbers[15:0];
  assign gap_numbers = lost_numbers + {8'd0, gap_rest};
  assign gap_count = (gap_numbers[23:16] != 8'd0) ? 16'hFFFF : gap_numbers[15:0];
  assign gap_pending = head_used & (gap_numbers != 24'd0);
  assign frame_load = run & ~frame_valid & head_used & (gap_pending | head_marker | result_valid);
  assign event_flags = {head_cut, 2'b00, no_crystal, head_stale, 3'b000};

  logic frame_clk;

  clk_gate u_frame_gate (
    .clk     (clk),
    .en      (frame_load),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (gap_pending) begin
      frame <= {8'b1010_0000, emit_next, 8'd0, gap_count, 48'd0};
      frame_next <= emit_next + gap_count;
      frame_pop <= 1'b0;
    end else if (head_marker) begin
      frame <= {head_cut, 7'b110_0000, head_num, 8'd0, head_count, 48'd0};
      frame_next <= after_head;
      frame_pop <= 1'b1;
    end else begin
      frame <= {event_flags, head_num, crystal, energy, event_time};
      frame_next <= after_head;
      frame_pop <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (run) begin
      if (frame_load) begin
        frame_valid <= 1'b1;
      end else if (ev_ready) begin
        frame_valid <= 1'b0;
      end
    end
  end

  assign ev_valid = frame_valid & run;
  assign ev_frame = frame;
  assign frame_take = frame_valid & ev_ready & run;

  // LOST NUMBERS
  // A core domain reset destroys the slots, the frame and the dispatcher's message and entry, and
  // the next head shows their numbers as a gap. Modulo 2^16 that gap cannot tell a destroyed
  // marker of a long run from none, so the numbers held in the slots are counted in the chip
  // reset class, and the first cycle of the hold moves them, with those of a message on offer, to
  // the lost count. The gap is the lost count plus the rest of the difference modulo 2^16, which
  // holds the at most 65535 numbers of the dispatcher's entry.

  assign msg_numbers = ~msg_valid ? 24'd0
                     : (msg.kind == MSG_MARKER) ? {8'd0, msg.count}
                     : (msg.kind == MSG_HEADER) ? 24'd1 : 24'd0;
  assign held_in = msg_insert ? msg_numbers : 24'd0;
  assign held_out = (frame_take & frame_pop) ? (head_marker ? {8'd0, head_count} : 24'd1) : 24'd0;
  assign frame_count = frame[63:48];

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      hold_q <= 1'b0;
      held_numbers <= 24'd0;
      lost_numbers <= 24'd0;
    end else if (hold) begin
      hold_q <= 1'b1;
      held_numbers <= 24'd0;
      if (!hold_q) begin
        lost_numbers <= lost_numbers + held_numbers + msg_numbers;
      end
    end else begin
      hold_q <= 1'b0;
      held_numbers <= held_numbers + held_in - held_out;
      if (frame_take & ~frame_pop) begin
        lost_numbers <= (lost_numbers > {8'd0, frame_count}) ? lost_numbers - {8'd0, frame_count} : 24'd0;
      end
    end
  end

  // The next number to send survives a core domain reset, so numbers destroyed by it show up
  // as a gap when the next event reaches the head.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      emit_next <= 16'd0;
    end else if (frame_take) begin
      emit_next <= frame_next;
    end
  end

  // TABLE PORTS
  // Index 0 and 1 are the crystal map halves, 2 the gain table and 3 the walk table, as tab_sel.
  localparam int TABLES = 4;

  logic [TABLES-1:0]       engine_read;
  logic [TABLES-1:0][8:0]  engine_addr;
  logic                    access_issue;
  logic [TABLES-1:0]       csb_q;
  // Each table's registers have gated clocks of their own (linter note as for the slots)
  /* verilator lint_off MULTIDRIVEN */
  logic [TABLES-1:0]       web_q;
  logic [TABLES-1:0][8:0]  addr_q;
  logic [TABLES-1:0][31:0] din_q;
  logic [TABLES-1:0][1:0]  read_pipe;
  logic [TABLES-1:0][31:0] dout;
  logic [TABLES-1:0][31:0] dout_q;
  /* verilator lint_on MULTIDRIVEN */

  assign engine_read[0] = run & (engine_state == ENGINE_MAP) & ~centroid_y[5];
  assign engine_read[1] = run & (engine_state == ENGINE_MAP) & centroid_y[5];
  assign engine_read[2] = run & (engine_state == ENGINE_CRYSTAL) & ~map_none;
  assign engine_read[3] = run & (engine_state == ENGINE_ENERGY);
  assign engine_addr[0] = {centroid_y[4:0], centroid_x[5:2]};
  assign engine_addr[1] = {centroid_y[4:0], centroid_x[5:2]};
  assign engine_addr[2] = {1'b0, map_crystal};
  assign engine_addr[3] = {1'b0, energy[15:8]};

  // APB ACCESS SEQUENCE
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_CAPTURE,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;

  // The engine reads a table first, and the access waits for a cycle without such a read.
  assign access_issue = run & (access_state == ACCESS_IDLE) & tab_req & ~engine_read[tab_sel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else if (run) begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_issue) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT:    access_state <= ACCESS_CAPTURE;
        ACCESS_CAPTURE: access_state <= ACCESS_ACK;
        ACCESS_ACK:     access_state <= ACCESS_IDLE;
        default:        access_state <= ACCESS_IDLE;
      endcase
    end
  end

  assign tab_ack = run & (access_state == ACCESS_ACK);
  assign tab_rdata = dout_q[tab_sel];

  // SRAM INPUT AND OUTPUT REGISTERS
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic apb_here;

    assign apb_here = access_issue & (tab_sel == 2'(t));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb_q[t] <= 1'b1;
        read_pipe[t] <= 2'b00;
      end else begin
        csb_q[t] <= ~(engine_read[t] | apb_here);
        read_pipe[t] <= {read_pipe[t][0], engine_read[t] | (apb_here & ~tab_we)};
      end
    end

    logic addr_clk;

    clk_gate u_addr_gate (
      .clk     (clk),
      .en      (engine_read[t] | apb_here),
      .test_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (engine_read[t]) begin
        web_q[t] <= 1'b1;
        addr_q[t] <= engine_addr[t];
      end else begin
        web_q[t] <= ~tab_we;
        addr_q[t] <= tab_addr;
      end
    end

    logic din_clk;

    clk_gate u_din_gate (
      .clk     (clk),
      .en      (~engine_read[t] & apb_here),
      .test_en (scan_en),
      .gclk    (din_clk)
    );

    always_ff @(posedge din_clk) begin
      din_q[t] <= tab_wdata;
    end

    logic dout_clk;

    clk_gate u_dout_gate (
      .clk     (clk),
      .en      (read_pipe[t][1]),
      .test_en (scan_en),
      .gclk    (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout_q[t] <= dout[t];
    end

    // READ CHECK
    // These registers feed only the assertion, so synthesis drops them. The check starts at the
    // first reset, because the state before it is arbitrary.
    logic read_sampled;            // the macro sampled a read at the last edge
    logic reset_seen;

    initial reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      read_sampled <= ~(csb_q[t] | hold) & web_q[t];
    end

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end else begin
        reset_seen <= reset_seen;
      end
    end

    assert property (@(posedge dout_clk) disable iff ((scan_en !== 1'b0) || (reset_seen !== 1'b1))
                     read_sampled)
      else $error("%m: dout_q loaded without a read of its macro at the edge before");
  end

  assign cmap0_q = dout_q[0];
  assign cmap1_q = dout_q[1];
  assign gain_q = dout_q[2];
  assign walk_q = dout_q[3][15:0];

  // MACROS
  // Chip select is forced high while hold is up, so no access meets a domain reset edge.
  sram_512x32 u_cmap0 (
    .clk   (clk),
    .scan_en (scan_en),
    .csb   (csb_q[0] | hold),
    .web   (web_q[0]),
    .wmask (4'hF),
    .addr  (addr_q[0]),
    .din   (din_q[0]),
    .dout  (dout[0])
  );

  sram_512x32 u_cmap1 (
    .clk   (clk),
    .scan_en (scan_en),
    .csb   (csb_q[1] | hold),
    .web   (web_q[1]),
    .wmask (4'hF),
    .addr  (addr_q[1]),
    .din   (din_q[1]),
    .dout  (dout[1])
  );

  sram_256x32 u_gain (
    .clk   (clk),
    .scan_en (scan_en),
    .csb   (csb_q[2] | hold),
    .web   (web_q[2]),
    .wmask (4'hF),
    .addr  (addr_q[2][7:0]),
    .din   (din_q[2]),
    .dout  (dout[2])
  );

  sram_256x32 u_walk (
    .clk   (clk),
    .scan_en (scan_en),
    .csb   (csb_q[3] | hold),
    .web   (web_q[3]),
    .wmask (4'hF),
    .addr  (addr_q[3][7:0]),
    .din   (din_q[3]),
    .dout  (dout[3])
  );

  // BUSY
  assign busy = fit_in_valid
              | acc_valid
              | (engine_state != ENGINE_IDLE)
              | frame_valid
              | (head_used & (gap_pending | head_marker | head_complete))
              | (access_state != ACCESS_IDLE);

endmodule
