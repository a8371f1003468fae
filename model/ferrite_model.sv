package ferrite_model_pkg;

  localparam real    CODE_NS     = 0.3125;
  localparam int     TABLE_CODES = 512;
  localparam longint T0_MIN      = -131072;
  localparam longint T0_MAX      = 131071;
  localparam longint TIME_MASK   = 64'h0000_FFFF_FFFF_FFFF;

  class ferrite_model;

    logic [31:0] model_table [512];   // {shape, bin}: slope 27:16, value 11:0
    logic [31:0] cmap [1024];         // low half 0..511, high half 512..1023
    logic [31:0] gain [256];          // gain 31:16, time offset 15:0
    logic [31:0] walk [256];          // walk 15:0
    int          level [4];
    int          shape [16];
    int          fit_lead;
    bit [15:0]   channel_mask;        // CHANNEL_MASK as written over APB
    bit          stop_status;         // IRQ_STATUS bit 3
    bit          stop_enable;         // IRQ_ENABLE bit 3

    int          step_t0 [4];         // t0 after each iteration of the last integer fit

    bit          template_known [4];
    real         template_rise [4];
    real         template_decay [4];
    real         template_scale [4];

    function new();
      level = '{256, 768, 1536, 2560};
      shape = '{default: 0};
      fit_lead = 4;
      channel_mask = '0;
      stop_status = 1'b0;
      stop_enable = 1'b0;
      step_t0 = '{default: 0};
      template_known = '{default: 1'b0};
    endfunction

    // CHANNEL MASK
    // A hit of a masked channel is not accepted; the bench applies this once the write has
    // passed the synchronizers
    function bit hit_masked(int port, int chan);
      return channel_mask[4 * port + chan];
    endfunction

    // ACQUISITION STOP INTERRUPT
    // Bit 3 of IRQ_STATUS is set when a stop begins and cleared by writing 1. A stop that begins
    // on the clearing edge wins, so begun is applied after the clear.
    function void stop_interrupt(bit begun, bit clear);
      stop_status = begun | (stop_status & ~clear);
    endfunction

    function void stop_begins();
      stop_interrupt(1'b1, 1'b0);
    endfunction

    function void irq_status_written(logic [31:0] data);
      stop_interrupt(1'b0, data[3]);
    endfunction

    function void irq_enable_written(logic [31:0] data);
      stop_enable = data[3];
    endfunction

    // Chip and core domain resets clear both bits and never set them
    function void core_cleared();
      stop_status = 1'b0;
      stop_enable = 1'b0;
    endfunction

    function bit stop_irq();
      return stop_status & stop_enable;
    endfunction

    // ARITHMETIC

    static function int round_real(real x);
      if (x >= 0.0)
        return $rtoi(x + 0.5);
      return -$rtoi(0.5 - x);
    endfunction

    static function longint clamp(longint x, longint low, longint high);
      if (x < low)
        return low;
      if (x > high)
        return high;
      return x;
    endfunction

    static function longint magnitude(longint x);
      return (x < 0) ? -x : x;
    endfunction

    static function longint larger(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    // Shift that brings a magnitude below 2^15
    static function int norm_shift(longint largest);
      int shift = 0;
      while (largest >= (64'sd1 << (15 + shift)))
        shift++;
      return shift;
    endfunction

    function int level_of(int slot);
      return level[slot >> 1] & 32'hfff;
    endfunction

    function int shape_of(int chan);
      return shape[chan & 15] & 3;
    endfunction

    // CONTINUOUS TEMPLATE

    static function real biexp(real t_ns, real rise_ns, real decay_ns);
      if (t_ns <= 0.0)
        return 0.0;
      if (rise_ns == decay_ns)
        return (t_ns / rise_ns) * $exp(-t_ns / rise_ns);
      return $exp(-t_ns / decay_ns) - $exp(-t_ns / rise_ns);
    endfunction

    static function real biexp_slope(real t_ns, real rise_ns, real decay_ns);
      if (t_ns < 0.0)
        return 0.0;
      if (rise_ns == decay_ns)
        return (1.0 - t_ns / rise_ns) * $exp(-t_ns / rise_ns) / rise_ns;
      return $exp(-t_ns / rise_ns) / rise_ns - $exp(-t_ns / decay_ns) / decay_ns;
    endfunction

    static function real biexp_peak(real rise_ns, real decay_ns);
      if (rise_ns == decay_ns)
        return rise_ns;
      return $ln(decay_ns / rise_ns) * rise_ns * decay_ns / (decay_ns - rise_ns);
    endfunction

    // Shapes that make_template never filled fall back to the table word, interpolated as the
    // lane does but in real numbers, with 1.0 = 4096.
    function real template_value(int shape_index, real tau);
      int  bin;
      int  value;
      int  slope;
      real result;

      if (tau < 0.0)
        return 0.0;
      if (template_known[shape_index])
        return template_scale[shape_index] *
               biexp(tau * CODE_NS, template_rise[shape_index], template_decay[shape_index]);

      if (tau >= TABLE_CODES)
        return 0.0;
      bin = $rtoi(tau / 4.0);
      value = int'(model_table[shape_index * 128 + bin][11:0]);
      slope = int'(model_table[shape_index * 128 + bin][27:16]);
      if (slope >= 2048)
        slope -= 4096;
      result = (value + slope * (tau - 4.0 * bin)) / 4096.0;
      if (result < 0.0)
        return 0.0;
      if (result > 4095.0 / 4096.0)
        return 4095.0 / 4096.0;
      return result;
    endfunction

    function real template_slope(int shape_index, real tau);
      int bin;
      int slope;

      if (tau < 0.0)
        return 0.0;
      if (template_known[shape_index])
        return template_scale[shape_index] * CODE_NS *
               biexp_slope(tau * CODE_NS, template_rise[shape_index], template_decay[shape_index]);

      if (tau >= TABLE_CODES)
        return 0.0;
      bin = $rtoi(tau / 4.0);
      slope = int'(model_table[shape_index * 128 + bin][27:16]);
      if (slope >= 2048)
        slope -= 4096;
      return slope / 4096.0;
    endfunction

    function real template_peak_time(int shape_index);
      real best_time = 0.0;
      real best_value = 0.0;
      real probe;

      if (template_known[shape_index])
        return biexp_peak(template_rise[shape_index], template_decay[shape_index]) / CODE_NS;

      for (int bin = 0; bin < 128; bin++) begin
        probe = 4.0 * bin;
        if (template_value(shape_index, probe) > best_value) begin
          best_value = template_value(shape_index, probe);
          best_time = probe;
        end
        probe = 4.0 * bin + 4.0 - 1.0 / 16.0;
        if (template_value(shape_index, probe) > best_value) begin
          best_value = template_value(shape_index, probe);
          best_time = probe;
        end
      end
      return best_time;
    endfunction

    // MODEL TABLE

    function void make_template(int shape_index, real rise_ns, real decay_ns);
      real f_start;
      real f_next;
      int  value;
      int  slope;

      template_rise[shape_index] = rise_ns;
      template_decay[shape_index] = decay_ns;
      template_scale[shape_index] =
        1.0 / biexp(biexp_peak(rise_ns, decay_ns), rise_ns, decay_ns);
      template_known[shape_index] = 1'b1;

      for (int bin = 0; bin < 128; bin++) begin
        f_start = template_value(shape_index, 4.0 * bin);
        f_next = template_value(shape_index, 4.0 * bin + 4.0);
        value = int'(clamp(longint'(round_real(4095.0 * f_start)), 0, 4095));
        slope = int'(clamp(longint'(round_real(4096.0 * (f_next - f_start) / 4.0)), -2048, 2047));
        model_table[shape_index * 128 + bin] = {4'd0, slope[11:0], 4'd0, value[11:0]};
      end
    endfunction

    // FIT LANE

    function void fit_channel(bit [7:0] mask, int offset [8], int chan,
                              output int t0, output int amp);
      int          sh;
      int          lead;
      bit          found;
      longint      first;
      longint      t;
      longint      tau;
      longint      bin;
      longint      phi;
      logic [31:0] word;
      longint      v;
      longint      d;
      longint      f;
      longint      y;
      longint      sum_ff, sum_yf, sum_dy, sum_df, sum_dd;
      longint      ff, yf, dy, df, dd;
      longint      largest;
      longint      u, w;
      longint      u_norm, w_norm;
      longint      num, den;
      longint      step;
      int          k;
      int          j;

      sh = shape_of(chan);
      amp = 0;

      // Start
      found = 1'b0;
      first = 0;
      for (int s = 0; s < 8; s++)
        if (mask[s] && (!found || longint'(offset[s]) < first)) begin
          first = longint'(offset[s]);
          found = 1'b1;
        end
      lead = fit_lead & 32'hff;
      t = clamp(16 * (first - longint'(lead)), T0_MIN, T0_MAX);

      for (int iteration = 0; iteration < 4; iteration++) begin

        // Accumulate
        sum_ff = 0;
        sum_yf = 0;
        sum_dy = 0;
        sum_df = 0;
        sum_dd = 0;
        for (int s = 0; s < 8; s++) begin
          if (!mask[s])
            continue;
          y = longint'(level_of(s));
          tau = 16 * longint'(offset[s]) - t;
          if (tau < 0 || tau >= 8192) begin
            f = 0;
            d = 0;
          end else begin
            bin = tau >> 6;
            phi = tau & 63;
            word = model_table[sh * 128 + int'(bin)];
            v = longint'(word[11:0]);
            d = longint'(word[27:16]);
            if (d >= 2048)
              d -= 4096;
            f = clamp((16 * v + d * phi) >>> 4, 0, 4095);
          end
          sum_ff += f * f;
          sum_yf += y * f;
          sum_dy += d * y;
          sum_df += d * f;
          sum_dd += d * d;
        end

        // Normalize sums
        largest = larger(larger(sum_ff, sum_yf), larger(magnitude(sum_dy), magnitude(sum_df)));
        k = norm_shift(larger(largest, sum_dd));
        ff = sum_ff >>> k;
        yf = sum_yf >>> k;
        dy = sum_dy >>> k;
        df = sum_df >>> k;
        dd = sum_dd >>> k;

        // Cross terms
        u = dy * ff - yf * df;
        w = ff * dd - df * df;
        j = norm_shift(larger(magnitude(u), magnitude(w)));
        u_norm = u >>> j;
        w_norm = w >>> j;

        // Step
        num = ff * u_norm;
        den = yf * w_norm;
        if (den <= 0)
          step = 0;
        else
          step = clamp((16 * num) / den, -64, 63);

        // Amplitude from the last pass, before its update
        if (iteration == 3)
          amp = (sum_ff == 0) ? 0 : int'(clamp((4096 * sum_yf) / sum_ff, 0, 65535));

        t = clamp(t - step, T0_MIN, T0_MAX);
        step_t0[iteration] = int'(t);
      end

      t0 = int'(t);
    endfunction

    // Sums of the floating-point fit at start t, over the lane's template domain of 0 to 512
    // codes, and the residual with the amplitude eliminated.
    function void real_sums(int sh, bit [7:0] mask, int offset [8], real t,
                            output real sum_ff, output real sum_yf, output real sum_dy,
                            output real sum_df, output real sum_dd, output real residual);
      real tau;
      real f;
      real d;
      real y;
      real sum_yy;

      sum_ff = 0.0;
      sum_yf = 0.0;
      sum_dy = 0.0;
      sum_df = 0.0;
      sum_dd = 0.0;
      sum_yy = 0.0;
      for (int s = 0; s < 8; s++) begin
        if (!mask[s])
          continue;
        y = level_of(s);
        sum_yy += y * y;
        tau = offset[s] - t;
        if (tau < 0.0 || tau >= TABLE_CODES)
          continue;
        f = template_value(sh, tau);
        d = template_slope(sh, tau);
        sum_ff += f * f;
        sum_yf += y * f;
        sum_dy += d * y;
        sum_df += d * f;
        sum_dd += d * d;
      end
      residual = (sum_ff > 0.0) ? sum_yy - sum_yf * sum_yf / sum_ff : sum_yy;
    endfunction

    function void fit_channel_real(bit [7:0] mask, int offset [8], int chan,
                                   output real t0, output real amp);
      int  sh;
      bit  found;
      real t;
      real sum_ff, sum_yf, sum_dy, sum_df, sum_dd, residual;
      real try_ff, try_yf, try_dy, try_df, try_dd, try_residual;
      real den;
      real dt;

      sh = shape_of(chan);

      found = 1'b0;
      t = 0.0;
      for (int s = 0; s < 8; s++)
        if (mask[s] && (!found || offset[s] < t)) begin
          t = offset[s];
          found = 1'b1;
        end
      t = t - (fit_lead & 32'hff);

      // Gauss-Newton to convergence, halving a step that does not lower the residual
      real_sums(sh, mask, offset, t, sum_ff, sum_yf, sum_dy, sum_df, sum_dd, residual);
      for (int iteration = 0; iteration < 80; iteration++) begin
        den = sum_yf * (sum_ff * sum_dd - sum_df * sum_df);
        if (den <= 0.0)
          break;
        dt = sum_ff * (sum_dy * sum_ff - sum_yf * sum_df) / den;
        if (dt < 1.0e-9 && dt > -1.0e-9)
          break;

        // Steps of at most four codes, as in the lane, keep the search on the minimum nearest the
        // start; far above the top level a longer step can land on a second, spurious minimum.
        if (dt > 4.0)
          dt = 4.0;
        if (dt < -4.0)
          dt = -4.0;

        for (int halving = 0; halving < 30; halving++) begin
          real_sums(sh, mask, offset, t - dt, try_ff, try_yf, try_dy, try_df, try_dd, try_residual);
          if (try_residual <= residual)
            break;
          dt = 0.5 * dt;
        end
        if (try_residual > residual)
          break;

        t = t - dt;
        sum_ff = try_ff;
        sum_yf = try_yf;
        sum_dy = try_dy;
        sum_df = try_df;
        sum_dd = try_dd;
        residual = try_residual;
      end

      t0 = t;
      amp = (sum_ff > 0.0) ? sum_yf / sum_ff : 0.0;
    endfunction

    // EVENT COMBINER

    function bit [95:0] event_frame(int event_num, longint timestamp, bit stale, bit cut,
                                    bit [15:0] present, bit [7:0] mask [16],
                                    int offset [16][8]);
      int          t0 [16];
      int          amp [16];
      int          weight [4];
      longint      sum_e;
      longint      sum_x;
      longint      sum_y;
      int          x;
      int          y;
      int          address;
      logic [31:0] map_word;
      int          crystal;
      bit          no_crystal;
      longint      gain_value;
      longint      time_offset;
      longint      energy;
      longint      walk_value;
      int          reference_channel;
      longint      event_time;
      bit [7:0]    flags;

      weight = '{0, 21, 42, 63};

      // Fits
      for (int c = 0; c < 16; c++) begin
        t0[c] = 0;
        amp[c] = 0;
        if (present[c])
          fit_channel(mask[c], offset[c], c, t0[c], amp[c]);
      end

      // Energy and centroid
      sum_e = 0;
      sum_x = 0;
      sum_y = 0;
      for (int c = 0; c < 16; c++)
        if (present[c]) begin
          sum_e += longint'(amp[c]);
          sum_x += longint'(amp[c]) * weight[c % 4];
          sum_y += longint'(amp[c]) * weight[c / 4];
        end
      x = (sum_e == 0) ? 0 : int'(sum_x / sum_e);
      y = (sum_e == 0) ? 0 : int'(sum_y / sum_e);

      // Crystal lookup
      address = 64 * y + x;
      map_word = cmap[address / 4];
      crystal = int'(map_word >> (8 * (address % 4))) & 32'hff;
      no_crystal = (crystal >= 144);
      if (no_crystal) begin
        crystal = 255;
        gain_value = 64'h4000;
        time_offset = 0;
      end else begin
        gain_value = longint'(gain[crystal][31:16]);
        time_offset = longint'(gain[crystal][15:0]);
        if (time_offset >= 32768)
          time_offset -= 65536;
      end

      // Energy and walk
      energy = clamp((sum_e * gain_value) >>> 14, 0, 65535);
      walk_value = longint'(walk[int'(energy >>> 8)][15:0]);
      if (walk_value >= 32768)
        walk_value -= 65536;

      // Reference channel
      reference_channel = -1;
      for (int c = 0; c < 16; c++)
        if (present[c] && (reference_channel < 0 || amp[c] > amp[reference_channel]))
          reference_channel = c;

      // Time
      event_time = 512 * (timestamp & 64'h0000_00ff_ffff_ffff) + time_offset + walk_value;
      if (reference_channel >= 0)
        event_time += longint'(t0[reference_channel]);
      event_time &= TIME_MASK;

      flags = {cut, 1'b0, 1'b0, no_crystal, stale, 3'b000};
      return {flags, event_num[15:0], crystal[7:0], energy[15:0], event_time[47:0]};
    endfunction

    // LINK RECORDS

    function bit [95:0] marker_frame(int first, int count, bit overflow, bit cut);
      bit [7:0] flags;

      flags = {cut, overflow, 1'b1, 5'b00000};
      return {flags, first[15:0], 8'd0, count[15:0], 48'd0};
    endfunction

    // PULSE CROSSINGS

    function void pulse_crossings(int shape_index, real amp, real t0_codes,
                                  output bit [7:0] mask, output int offset [8]);
      real peak_time;
      real peak;
      real target;
      real low;
      real high;
      real middle;
      real tail;

      mask = 8'd0;
      offset = '{default: 0};
      peak_time = template_peak_time(shape_index);
      peak = amp * template_value(shape_index, peak_time);

      tail = peak_time + TABLE_CODES;
      if (template_known[shape_index])
        while (amp * template_value(shape_index, tail) >= 1.0)
          tail = 2.0 * tail;

      for (int thr = 0; thr < 4; thr++) begin
        target = level[thr] & 32'hfff;
        if (peak <= target)
          continue;

        // Rising edge
        low = 0.0;
        high = peak_time;
        for (int n = 0; n < 64; n++) begin
          middle = 0.5 * (low + high);
          if (amp * template_value(shape_index, middle) >= target)
            high = middle;
          else
            low = middle;
        end
        mask[2 * thr] = 1'b1;
        offset[2 * thr] = $rtoi($floor(t0_codes + high));

        // Falling edge
        if (amp * template_value(shape_index, tail) >= target)
          continue;
        low = peak_time;
        high = tail;
        for (int n = 0; n < 64; n++) begin
          middle = 0.5 * (low + high);
          if (amp * template_value(shape_index, middle) >= target)
            low = middle;
          else
            high = middle;
        end
        mask[2 * thr + 1] = 1'b1;
        offset[2 * thr + 1] = $rtoi($floor(t0_codes + high));
      end
    endfunction

  endclass

endpackage
