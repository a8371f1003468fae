// Integer fit of the reference model against the least-squares fit, by FIT_LEAD and template.
// Records hold the crossings as the hit ports deliver them: one crossing of a channel per acq_clk
// cycle (32 codes), the first of those that fall in the cycle.
module fit_lead_range;
  import ferrite_model_pkg::*;

  localparam int PULSES = 1200;
  localparam int LEAD_LAST = 20;
  localparam int SHAPES = 8;

  // Slots in the time order of one pulse's crossings: rising 0 to 3, then falling 3 to 0.
  localparam int TIME_ORDER [8] = '{0, 2, 4, 6, 7, 5, 3, 1};

  real rise [SHAPES] = '{1.0, 2.0, 2.0, 4.0, 6.0, 6.0, 8.0, 8.0};
  real decay [SHAPES] = '{40.0, 30.0, 40.0, 40.0, 25.0, 40.0, 25.0, 40.0};

  // Keeps the first crossing of each acq_clk cycle and clears the others from the mask.
  function automatic bit [7:0] port_mask(bit [7:0] mask, int offset [8]);
    bit [7:0] kept;
    int       cycle;
    int       slot;
    bit       any;
    kept = 8'd0;
    any = 1'b0;
    cycle = 0;
    for (int n = 0; n < 8; n++) begin
      slot = TIME_ORDER[n];
      if (!mask[slot])
        continue;
      if (!any || (offset[slot] >>> 5) != cycle)
        kept[slot] = 1'b1;
      any = 1'b1;
      cycle = offset[slot] >>> 5;
    end
    return kept;
  endfunction

  // Least-squares start time of the template against the record's levels, amplitude eliminated:
  // the smallest residual over starts from 64 codes before the first crossing to 1 code after it,
  // in steps of 1/64 code.
  function automatic real least_squares(ferrite_model model, bit [7:0] mask, int offset [8]);
    real first;
    real best;
    real best_t;
    real t;
    real sum_ff, sum_yf, sum_dy, sum_df, sum_dd, residual;
    first = 1.0e9;
    for (int s = 0; s < 8; s++)
      if (mask[s] && offset[s] < first)
        first = offset[s];
    best = 1.0e30;
    best_t = first;
    for (int step = 0; step <= 65 * 64; step++) begin
      t = first - 64.0 + step / 64.0;
      model.real_sums(0, mask, offset, t, sum_ff, sum_yf, sum_dy, sum_df, sum_dd, residual);
      if (residual < best) begin
        best = residual;
        best_t = t;
      end
    end
    return best_t;
  endfunction

  initial begin
    ferrite_model model;
    bit [7:0]     mask [PULSES];
    int           offset [PULSES][8];
    real          reference [PULSES];
    bit [7:0]     full_mask;
    int           t0;
    int           amp;
    real          start;
    real          height;
    real          error;
    int           misses;
    real          worst;
    real          sum_miss;
    int           count;

    model = new();
    for (int shape = 0; shape < SHAPES; shape++) begin
      model.make_template(0, rise[shape], decay[shape]);
      for (int band = 0; band < 2; band++) begin
        void'($urandom(1));
        count = 0;
        for (int k = 0; k < PULSES; k++) begin
          start = 2.0 + 28.0 * ($urandom % 100000) / 100000.0;
          if (band == 0)
            height = 2800.0 + 13200.0 * ($urandom % 100000) / 100000.0;
          else
            height = 300.0 + 2500.0 * ($urandom % 100000) / 100000.0;
          model.pulse_crossings(0, height, start, full_mask, offset[count]);
          if (full_mask == 8'd0)
            continue;
          mask[count] = port_mask(full_mask, offset[count]);
          reference[count] = least_squares(model, mask[count], offset[count]);
          count++;
        end
        for (int lead = 0; lead <= LEAD_LAST; lead++) begin
          model.fit_lead = lead;
          misses = 0;
          worst = 0.0;
          sum_miss = 0.0;
          for (int k = 0; k < count; k++) begin
            model.fit_channel(mask[k], offset[k], 0, t0, amp);
            error = t0 / 16.0 - reference[k];
            if (error < 0.0)
              error = -error;
            if (error > worst)
              worst = error;
            if (error > 1.0) begin
              misses++;
              sum_miss += error;
            end
          end
          $display("range: rise %0.1f ns decay %0.1f ns heights %s lead %0d: %0d of %0d over one code, worst %0.3f codes, mean miss %0.3f codes",
                   rise[shape], decay[shape], band == 0 ? "2800-16000" : "300-2800", lead, misses,
                   count, worst, misses > 0 ? sum_miss / misses : 0.0);
        end
      end
    end
    $finish;
  end
endmodule
