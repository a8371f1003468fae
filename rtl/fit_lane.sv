// Fit lane: four Gauss-Newton iterations of the pulse template against one channel record.
module fit_lane
  import ferrite_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rec_t             in_rec,             // count, index, timestamp and stale are not fitted
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][11:0] cfg_level,
  input  logic [31:0]      cfg_shape,
  input  logic [7:0]       cfg_lead,
  output logic             out_valid,
  input  logic             out_ready,
  output fit_t             out_fit,
  output logic             busy,
  input  logic             tab_req,
  input  logic             tab_we,
  input  logic [8:0]       tab_addr,
  input  logic [31:0]      tab_wdata,
  output logic             tab_ack,
  output logic [31:0]      tab_rdata,
  output logic             sram_csb,
  output logic             sram_web,
  output logic [3:0]       sram_wmask,
  output logic [8:0]       sram_addr,
  output logic [31:0]      sram_din,
  input  logic [31:0]      sram_dout
);

  // Adders whose carry out is not needed leave it open
  /* verilator lint_off PINCONNECTEMPTY */

  // ITERATION SCHEDULE
  localparam logic [5:0] PHASE_ISSUE_LAST = 6'd7;
  localparam logic [5:0] PHASE_MULTIPLY_FIRST = 6'd5;
  localparam logic [5:0] PHASE_MULTIPLY_LAST = 6'd12;
  localparam logic [5:0] PHASE_ACCUMULATE_FIRST = 6'd6;
  localparam logic [5:0] PHASE_ACCUMULATE_LAST = 6'd13;
  localparam logic [5:0] PHASE_SUMS_FIND = 6'd14;
  localparam logic [5:0] PHASE_SUMS_SCALE = 6'd15;
  localparam logic [5:0] PHASE_CROSS_FIRST = 6'd16;   // products of U, V, |N| and D
  localparam logic [5:0] PHASE_CROSS_LAST = 6'd25;
  localparam logic [5:0] PHASE_UV_FIND = 6'd21;
  localparam logic [5:0] PHASE_UV_SCALE = 6'd22;
  localparam logic [5:0] PHASE_STEP_LOAD = 6'd26;
  localparam logic [5:0] PHASE_STEP_LAST = 6'd29;
  localparam logic [5:0] PHASE_UPDATE = 6'd30;
  localparam logic [5:0] PHASE_AMP_LOAD = 6'd14;
  localparam logic [5:0] PHASE_AMP_LAST = 6'd22;
  localparam logic [5:0] PHASE_AMP_RESULT = 6'd23;
  localparam logic [5:0] PHASE_LAST = 6'd33;

  // INPUT BUFFER
  logic                             buf_full;
  logic                             buf_primed;     // buf_first holds the earliest offset
  logic [EVNUM_W-1:0]               buf_event;
  logic [3:0]                       buf_chan;
  logic                             buf_cut;
  logic [N_SLOT-1:0]                buf_mask;
  logic [N_SLOT-1:0][OFFSET_W-1:0]  buf_offset;
  logic [OFFSET_W-1:0]              buf_first;
  logic                             take;
  logic                             start;

  assign in_ready = ~buf_full & ~hold;
  assign take = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_full <= 1'b0;
      buf_primed <= 1'b0;
    end else if (!hold) begin
      if (take) begin
        buf_full <= 1'b1;
        buf_primed <= 1'b0;
      end else if (start) begin
        buf_full <= 1'b0;
        buf_primed <= 1'b0;
      end else if (buf_full) begin
        buf_primed <= 1'b1;
      end
    end
  end

  logic buffer_clk;

  clk_gate u_buffer_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buf_event <= in_rec.event_num;
    buf_chan <= in_rec.chan;
    buf_cut <= in_rec.cut;
    buf_mask <= in_rec.mask;
    buf_offset <= in_rec.offset;
  end

  // EARLIEST VALID OFFSET
  // An empty mask leaves the all-ones offset, so such a record starts at 8191 - FIT_LEAD codes.
  logic [N_SLOT-1:0][OFFSET_W-1:0] masked_offset;
  logic [3:0][OFFSET_W-1:0]        pair_first;
  logic [1:0][OFFSET_W-1:0]        quad_first;
  logic [OFFSET_W-1:0]             record_first;

  always_comb begin
    for (int s = 0; s < N_SLOT; s++) begin
      masked_offset[s] = buf_mask[s] ? buf_offset[s] : '1;
    end
    for (int p = 0; p < 4; p++) begin
      pair_first[p] = (masked_offset[2*p+1] < masked_offset[2*p]) ? masked_offset[2*p+1]
                                                                  : masked_offset[2*p];
    end
    for (int q = 0; q < 2; q++) begin
      quad_first[q] = (pair_first[2*q+1] < pair_first[2*q]) ? pair_first[2*q+1] : pair_first[2*q];
    end
    record_first = (quad_first[1] < quad_first[0]) ? quad_first[1] : quad_first[0];
  end

  logic first_clk;

  clk_gate u_first_gate (
    .clk     (clk),
    .en      (~hold & buf_full & ~buf_primed),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    buf_first <= record_first;
  end

  // FIT SEQUENCE
  logic       fitting;
  logic [5:0] phase;
  logic [1:0] iteration;
  logic       last;
  logic       finish;
  logic       last_iteration;
  logic       result_valid;

  assign last_iteration = fitting & (iteration == 2'd3);
  assign last = last_iteration & (phase == PHASE_LAST);
  assign finish = last & ~result_valid;
  assign start = buf_primed & (~fitting | finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitting <= 1'b0;
      phase <= '0;
      iteration <= '0;
    end else if (!hold) begin
      if (start) begin
        fitting <= 1'b1;
        phase <= '0;
        iteration <= '0;
      end else if (finish) begin
        fitting <= 1'b0;
      end else if (fitting && !last) begin
        if (phase == PHASE_LAST) begin
          phase <= '0;
          iteration <= iteration + 2'd1;
        end else begin
          phase <= phase + 6'd1;
        end
      end
    end
  end

  logic run;
  logic issue;
  logic multiply;
  logic accumulate;

  assign run = fitting & ~hold;
  assign issue = fitting & (phase <= PHASE_ISSUE_LAST);
  assign multiply = run & (phase >= PHASE_MULTIPLY_FIRST) & (phase <= PHASE_MULTIPLY_LAST);
  assign accumulate = run & (phase >= PHASE_ACCUMULATE_FIRST) & (phase <= PHASE_ACCUMULATE_LAST);

  // WORKING RECORD
  logic [EVNUM_W-1:0]               work_event;
  logic [3:0]                       work_chan;
  logic                             work_cut;
  logic [N_SLOT-1:0]                work_mask;
  logic [N_SLOT-1:0][OFFSET_W-1:0]  work_offset;
  logic [1:0]                       work_shape;
  logic signed [T0_W-1:0]           t0;
  logic signed [T0_W-1:0]           t0_next;
  logic [OFFSET_W:0]                start_offset;

  // t0 starts FIT_LEAD codes before the earliest crossing, in 1/16 code
  prefix_adder #(.WIDTH(OFFSET_W + 1)) u_start (
    .a         ({1'b0, buf_first}),
    .b         (~{{(OFFSET_W - 7){1'b0}}, cfg_lead}),
    .carry_in  (1'b1),
    .sum       (start_offset),
    .carry_out ()
  );

  logic work_clk;

  clk_gate u_work_gate (
    .clk     (clk),
    .en      (~hold & start),
    .test_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_event <= buf_event;
    work_chan <= buf_chan;
    work_cut <= buf_cut;
    work_mask <= buf_mask;
    work_offset <= buf_offset;
    work_shape <= cfg_shape[2*buf_chan+:2];
  end

  logic t0_clk;

  clk_gate u_t0_gate (
    .clk     (clk),
    .en      (~hold & (start | (fitting & (phase == PHASE_UPDATE)))),
    .test_en (scan_en),
    .gclk    (t0_clk)
  );

  always_ff @(posedge t0_clk) begin
    if (start) begin
      t0 <= {start_offset, 4'b0000};
    end else begin
      t0 <= t0_next;
    end
  end

  // TIME INTO THE TEMPLATE (PASS STAGE A)
  logic [2:0]          slot;
  logic [OFFSET_W-1:0] slot_offset;
  logic [18:0]         tau;
  logic                tau_in_range;
  logic                read_slot;

  assign slot = phase[2:0];
  assign slot_offset = work_offset[slot];

  prefix_adder #(.WIDTH(19)) u_tau (
    .a         ({2'b00, slot_offset, 4'b0000}),
    .b         (~{t0[T0_W-1], t0}),
    .carry_in  (1'b1),
    .sum       (tau),
    .carry_out ()
  );

  assign tau_in_range = ~|tau[18:13];
  assign read_slot = issue & work_mask[slot] & tau_in_range;

  // TABLE PORT
  // APB accesses take the port in cycles that the pass leaves free.
  logic csb_q;
  logic web_q;
  logic tab_busy;
  logic tab_issue;
  logic tab_b;
  logic tab_c;
  logic tab_d;
  logic tab_read_b;
  logic tab_read_c;

  assign tab_issue = tab_req & ~tab_busy & ~read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb_q <= 1'b1;
      web_q <= 1'b1;
      tab_busy <= 1'b0;
      tab_b <= 1'b0;
      tab_c <= 1'b0;
      tab_d <= 1'b0;
      tab_read_b <= 1'b0;
      tab_read_c <= 1'b0;
    end else if (!hold) begin
      csb_q <= ~(read_slot | tab_issue);
      web_q <= ~(tab_issue & tab_we);
      if (tab_issue) begin
        tab_busy <= 1'b1;
      end else if (tab_d) begin
        tab_busy <= 1'b0;
      end
      tab_b <= tab_issue;
      tab_c <= tab_b;
      tab_d <= tab_c;
      tab_read_b <= tab_issue & ~tab_we;
      tab_read_c <= tab_read_b;
    end
  end

  logic sram_addr_clk;

  clk_gate u_sram_addr_gate (
    .clk     (clk),
    .en      (~hold & (read_slot | tab_issue)),
    .test_en (scan_en),
    .gclk    (sram_addr_clk)
  );

  always_ff @(posedge sram_addr_clk) begin
    if (read_slot) begin
      sram_addr <= {work_shape, tau[12:6]};
    end else begin
      sram_addr <= tab_addr;
    end
  end

  // Hold forces csb high, because the domain reset that follows could cut an access short.
  assign sram_csb = csb_q | hold;
  assign sram_web = web_q;
  assign sram_wmask = 4'b1111;
  assign sram_din = tab_wdata;
  assign tab_ack = tab_d & ~hold;

  // TABLE READ (PASS STAGES B AND C)
  logic       b_read;
  logic       c_read;
  logic       d_read;
  logic [5:0] b_phi;
  logic [5:0] c_phi;
  logic [5:0] d_phi;
  logic [1:0] b_thr;
  logic [1:0] c_thr;
  logic [1:0] d_thr;
  logic [1:0] e_thr;
  logic [31:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read <= 1'b0;
      c_read <= 1'b0;
      d_read <= 1'b0;
    end else if (!hold) begin
      b_read <= read_slot;
      c_read <= b_read;
      d_read <= c_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      // An empty slot's offset is never written, so its fraction is forced to zero rather than
      // carried as an unknown into the interpolation product.
      b_phi <= read_slot ? tau[5:0] : 6'd0;
      c_phi <= b_phi;
      d_phi <= c_phi;
      b_thr <= slot[2:1];
      c_thr <= b_thr;
      d_thr <= c_thr;
    end
  end

  logic word_clk;

  clk_gate u_word_gate (
    .clk     (clk),
    .en      (~hold & (c_read | tab_read_c)),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= sram_dout;
  end

  // READ CHECK
  // These registers feed only the assertion, so synthesis drops them. The check starts at the
  // first reset, because the state before it is arbitrary.
  logic read_sampled;              // the table sampled a read at the last edge
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    read_sampled <= ~sram_csb & sram_web;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  assert property (@(posedge word_clk) disable iff ((scan_en !== 1'b0) || (reset_seen !== 1'b1))
                   read_sampled)
    else $error("%m: word_q loaded without a table read at the edge before");

  assign tab_rdata = word_q;

  // INTERPOLATION TREE (PASS STAGE D)
  logic [11:0] table_value;
  logic [11:0] table_slope;
  logic [18:0] interpolation_sum;
  logic [18:0] interpolation_carry;
  logic [18:0] interpolation_sum_q;
  logic [18:0] interpolation_carry_q;
  logic [11:0] e_slope;

  assign table_value = d_read ? word_q[11:0] : 12'd0;
  assign table_slope = d_read ? word_q[27:16] : 12'd0;

  // 16*v + d*phi in carry-save form
  booth_tree #(
    .A_WIDTH (12),
    .B_WIDTH (8),
    .P_WIDTH (19),
    .ADDEND  (1'b1)
  ) u_interpolation_tree (
    .a      (table_slope),
    .b      ({2'b00, d_phi}),
    .negate (1'b0),
    .addend ({3'b000, table_value, 4'b0000}),
    .sum    (interpolation_sum),
    .carry  (interpolation_carry)
  );

  always_ff @(posedge clk) begin
    if (!hold) begin
      interpolation_sum_q <= interpolation_sum;
      interpolation_carry_q <= interpolation_carry;
      e_slope <= table_slope;
      e_thr <= d_thr;
    end
  end

  // INTERPOLATION SUM AND CLAMP (PASS STAGE E)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] interpolated;                   // bits 3:0 are dropped by the shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] f_value;
  logic [11:0] f_q;
  logic [11:0] slope_q;
  logic [11:0] level_q;

  prefix_adder #(.WIDTH(19)) u_interpolation_adder (
    .a         (interpolation_sum_q),
    .b         (interpolation_carry_q),
    .carry_in  (1'b0),
    .sum       (interpolated),
    .carry_out ()
  );

  always_comb begin
    if (interpolated[18]) begin
      f_value = 12'd0;
    end else if (|interpolated[17:16]) begin
      f_value = 12'd4095;
    end else begin
      f_value = interpolated[15:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      f_q <= f_value;
      slope_q <= e_slope;
      level_q <= cfg_level[e_thr];
    end
  end

  // FIVE PRODUCTS AND THEIR SUMS (PASS STAGES F AND G)
  logic [26:0] sum_ff;
  logic [26:0] sum_yf;
  logic [26:0] sum_dy;
  logic [26:0] sum_df;
  logic [26:0] sum_dd;
  logic        restart;

  assign restart = (phase == PHASE_ACCUMULATE_FIRST);

  multiply_accumulate #(.A_WIDTH(13), .B_WIDTH(14), .WIDTH(27)) u_mac_ff (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .negate     (1'b0),
    .accumulate (accumulate),
    .restart    (restart),
    .a          ({1'b0, f_q}),
    .b          ({2'b00, f_q}),
    .total      (sum_ff)
  );

  multiply_accumulate #(.A_WIDTH(13), .B_WIDTH(14), .WIDTH(27)) u_mac_yf (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .negate     (1'b0),
    .accumulate (accumulate),
    .restart    (restart),
    .a          ({1'b0, level_q}),
    .b          ({2'b00, f_q}),
    .total      (sum_yf)
  );

  multiply_accumulate #(.A_WIDTH(13), .B_WIDTH(12), .WIDTH(27)) u_mac_dy (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .negate     (1'b0),
    .accumulate (accumulate),
    .restart    (restart),
    .a          ({1'b0, level_q}),
    .b          (slope_q),
    .total      (sum_dy)
  );

  multiply_accumulate #(.A_WIDTH(13), .B_WIDTH(12), .WIDTH(27)) u_mac_df (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .negate     (1'b0),
    .accumulate (accumulate),
    .restart    (restart),
    .a          ({1'b0, f_q}),
    .b          (slope_q),
    .total      (sum_df)
  );

  multiply_accumulate #(.A_WIDTH(12), .B_WIDTH(12), .WIDTH(27)) u_mac_dd (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .negate     (1'b0),
    .accumulate (accumulate),
    .restart    (restart),
    .a          (slope_q),
    .b          (slope_q),
    .total      (sum_dd)
  );

  // NORMALISE THE SUMS
  logic [4:0][15:0] sums_scaled;
  logic [15:0]      scaled_ff;
  logic [15:0]      scaled_yf;
  logic [15:0]      scaled_dy;
  logic [15:0]      scaled_df;
  logic [15:0]      scaled_dd;

  normalizer #(.COUNT(5), .IN_WIDTH(28), .OUT_WIDTH(16), .MAX_SHIFT(12)) u_sums_scale (
    .clk    (clk),
    .scan_en (scan_en),
    .find   (run & (phase == PHASE_SUMS_FIND)),
    .apply  (run & (phase == PHASE_SUMS_SCALE)),
    .value  ({{1'b0, sum_dd}, {sum_df[26], sum_df}, {sum_dy[26], sum_dy},
              {1'b0, sum_yf}, {1'b0, sum_ff}}),
    .scaled (sums_scaled)
  );

  assign scaled_ff = sums_scaled[0];
  assign scaled_yf = sums_scaled[1];
  assign scaled_dy = sums_scaled[2];
  assign scaled_df = sums_scaled[3];
  assign scaled_dd = sums_scaled[4];

  // CROSS PRODUCTS
  // One multiplier and accumulator forms U and V as sums of two products, then |N| and D.
  // The product of |N| is negated when U' is negative.
  logic [1:0][15:0] uv_scaled;
  logic [15:0]      scaled_u;
  logic [15:0]      scaled_v;
  logic [15:0]      cross_a;
  logic [15:0]      cross_b;
  logic             cross_multiply;
  logic             cross_negate;
  logic             cross_accumulate;
  logic             cross_restart;
  logic [31:0]      cross_total;
  logic [31:0]      u_q;
  logic [29:0]      numerator_q;

  assign scaled_u = uv_scaled[0];
  assign scaled_v = uv_scaled[1];

  always_comb begin
    cross_a = scaled_dy;
    cross_b = scaled_ff;
    cross_multiply = 1'b1;
    cross_negate = 1'b0;
    cross_accumulate = 1'b1;
    cross_restart = 1'b0;
    case (phase - PHASE_CROSS_FIRST)
      6'd0: begin
        cross_accumulate = 1'b0;
      end
      6'd1: begin
        cross_a = scaled_yf;
        cross_b = scaled_df;
        cross_negate = 1'b1;
        cross_restart = 1'b1;
      end
      6'd2: begin
        cross_a = scaled_ff;
        cross_b = scaled_dd;
      end
      6'd3: begin
        cross_a = scaled_df;
        cross_b = scaled_df;
        cross_negate = 1'b1;
        cross_restart = 1'b1;
      end
      6'd4: begin
        cross_multiply = 1'b0;
      end
      6'd7: begin
        cross_a = scaled_ff;
        cross_b = scaled_u;
        cross_negate = scaled_u[15];
        cross_accumulate = 1'b0;
      end
      6'd8: begin
        cross_a = scaled_yf;
        cross_b = scaled_v;
        cross_restart = 1'b1;
      end
      6'd9: begin
        cross_multiply = 1'b0;
        cross_restart = 1'b1;
      end
      default: begin
        cross_multiply = 1'b0;
        cross_accumulate = 1'b0;
      end
    endcase
  end

  multiply_accumulate #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) u_cross (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (run & cross_multiply),
    .negate     (cross_negate),
    .accumulate (run & cross_accumulate),
    .restart    (cross_restart),
    .a          (cross_a),
    .b          (cross_b),
    .total      (cross_total)
  );

  // U is kept while V accumulates, and |N| while D does
  logic cross_u_clk;

  clk_gate u_cross_u_gate (
    .clk     (clk),
    .en      (run & (phase == PHASE_CROSS_FIRST + 6'd3)),
    .test_en (scan_en),
    .gclk    (cross_u_clk)
  );

  always_ff @(posedge cross_u_clk) begin
    u_q <= cross_total;
  end

  logic numerator_clk;

  clk_gate u_numerator_gate (
    .clk     (clk),
    .en      (run & (phase == PHASE_CROSS_LAST)),
    .test_en (scan_en),
    .gclk    (numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    numerator_q <= cross_total[29:0];
  end

  // NORMALISE U AND V
  normalizer #(.COUNT(2), .IN_WIDTH(32), .OUT_WIDTH(16), .MAX_SHIFT(16)) u_uv_scale (
    .clk    (clk),
    .scan_en (scan_en),
    .find   (run & (phase == PHASE_UV_FIND)),
    .apply  (run & (phase == PHASE_UV_SCALE)),
    .value  ({cross_total, u_q}),
    .scaled (uv_scaled)
  );

  // DIVIDER
  // The amplitude division of the last iteration ends before the step division loads.
  logic        amp_load;
  logic        amp_step;
  logic        step_load;
  logic        step_step;
  logic [29:0] divide_remainder;
  logic [15:0] divide_low;
  logic [29:0] divide_divisor;
  logic [15:0] quotient;
  logic        overflow;

  assign amp_load = run & last_iteration & (phase == PHASE_AMP_LOAD);
  assign amp_step = run & last_iteration & (phase > PHASE_AMP_LOAD) & (phase <= PHASE_AMP_LAST);
  assign step_load = run & (phase == PHASE_STEP_LOAD);
  assign step_step = run & (phase > PHASE_STEP_LOAD) & (phase <= PHASE_STEP_LAST);

  // The step divides 16*|N| by D for 6 quotient bits, the amplitude 4096*Syf by Sff for 16
  always_comb begin
    if (phase == PHASE_STEP_LOAD) begin
      divide_remainder = {2'd0, numerator_q[29:2]};
      divide_low = {numerator_q[1:0], 14'd0};
      divide_divisor = cross_total[29:0];
    end else begin
      divide_remainder = {7'd0, sum_yf[26:4]};
      divide_low = {sum_yf[3:0], 12'd0};
      divide_divisor = {3'd0, sum_ff};
    end
  end

  radix4_divider #(.WIDTH(30), .LOW_WIDTH(16)) u_divider (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (amp_load | step_load),
    .step         (amp_step | step_step),
    .remainder_in (divide_remainder),
    .low_in       (divide_low),
    .divisor_in   (divide_divisor),
    .quotient     (quotient),
    .overflow     (overflow)
  );

  // AMPLITUDE
  logic [AMP_W-1:0] amp;

  logic amp_clk;

  clk_gate u_amp_gate (
    .clk     (clk),
    .en      (run & last_iteration & (phase == PHASE_AMP_RESULT)),
    .test_en (scan_en),
    .gclk    (amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    if (~|sum_ff) begin
      amp <= '0;
    end else if (overflow) begin
      amp <= '1;
    end else begin
      amp <= quotient;
    end
  end

  // TIME UPDATE
  // The step is taken away from t0, so a negative N moves t0 later.
  logic        step_valid;
  logic        step_negative;
  logic [6:0]  step_magnitude;
  logic [18:0] t0_sum;

  assign step_valid = ~cross_total[31] & (|cross_total[30:0]);
  assign step_negative = scaled_u[15];

  always_comb begin
    if (!step_valid) begin
      step_magnitude = 7'd0;
    end else if (overflow) begin
      step_magnitude = step_negative ? 7'd64 : 7'd63;
    end else begin
      step_magnitude = {1'b0, quotient[5:0]};
    end
  end

  prefix_adder #(.WIDTH(19)) u_update (
    .a         ({t0[T0_W-1], t0}),
    .b         (step_negative ? {12'd0, step_magnitude} : ~{12'd0, step_magnitude}),
    .carry_in  (~step_negative),
    .sum       (t0_sum),
    .carry_out ()
  );

  always_comb begin
    if (t0_sum[18] != t0_sum[17]) begin
      t0_next = t0_sum[18] ? {1'b1, {(T0_W - 1){1'b0}}} : {1'b0, {(T0_W - 1){1'b1}}};
    end else begin
      t0_next = t0_sum[17:0];
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (!hold) begin
      if (finish) begin
        result_valid <= 1'b1;
      end else if (out_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  logic result_clk;

  clk_gate u_result_gate (
    .clk     (clk),
    .en      (~hold & finish),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_fit.event_num <= work_event;
    out_fit.chan <= work_chan;
    out_fit.cut <= work_cut;
    out_fit.t0 <= t0;
    out_fit.amp <= amp;
  end

  assign out_valid = result_valid & ~hold;
  assign busy = fitting | buf_full | result_valid;

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
