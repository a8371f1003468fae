`timescale 1ns/1ps

package ferrite_tb_pkg;

  import ferrite_model_pkg::*;

  localparam int NO_HIT = -1;

  // RANDOM NUMBERS

  // The bench draws its own numbers, so a run gives the same stimulus in every simulator.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(longint'(next()) % span);
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * (real'(longint'(next())) / 4294967296.0);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Distinct channels
    function bit [15:0] channels(int count);
      bit [15:0] set;
      int        chan;
      set = '0;
      while ($countones(set) < count) begin
        chan = range(0, 15);
        set[chan] = 1'b1;
      end
      return set;
    endfunction
  endclass

  // Integer hash
  function automatic int unsigned mix(int unsigned value, int unsigned salt);
    int unsigned hash;
    hash = value * 32'h9e37_79b1 + salt;
    hash ^= hash >> 15;
    hash *= 32'h85eb_ca6b;
    hash ^= hash >> 13;
    hash *= 32'hc2b2_ae35;
    hash ^= hash >> 16;
    return hash;
  endfunction

  // TABLE CONTENTS

  // About one map byte in seven holds a number of 144 or more, which means no crystal.
  function automatic logic [31:0] cmap_word(int word, int unsigned salt);
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      value[8*i +: 8] = 8'(mix(word * 4 + i, salt) % 168);
    return value;
  endfunction

  function automatic logic [31:0] gain_word(int crystal, int unsigned salt);
    int unsigned bits;
    logic [15:0] gain;
    logic [15:0] offset;
    bits = mix(crystal, salt ^ 32'h5151);
    gain = 16'h3000 + 16'(bits % 16'h2000);
    offset = 16'(int'(mix(crystal, salt ^ 32'h7373) % 4001) - 2000);
    return {gain, offset};
  endfunction

  // The upper half is stored and ignored, so it carries a pattern too.
  function automatic logic [31:0] walk_word(int index, int unsigned salt);
    logic [15:0] walk;
    walk = 16'(int'(mix(index, salt ^ 32'h2929) % 1001) - 500);
    return {16'(mix(index, salt ^ 32'h1111)), walk};
  endfunction

  // EVENTS

  class bench_event;
    int          number;             // bench count of windows since rst_n
    int          window;
    int          plan [];            // per edge and port: NO_HIT or {duplicate, chan, thr, edge, fine}
    int          last_row;
    int          sync_row;           // edge of the window that carries time_sync, or -1
    int          rows_driven;
    int          refused_row;        // first row that a stop request kept out, or -1
    bit          finished;           // every row presented, or the rest given up at a stop

    bit [15:0]   present;
    bit [7:0]    mask [16];
    int          offset [16][8];
    int          records;

    real         amp [16];
    real         start [16];         // pulse start in codes from the open edge

    longint      open_edge;          // E0, counted in acq_clk edges since time zero
    realtime     open_ns;            // time of E0
    longint      timestamp;
    bit          timestamp_known;
    bit          stale;

    bit          allow_whole;
    bit          allow_cut_record;
    bit          allow_cut_marker;
    bit          allow_overflow;
    bit          cut_whole;          // a cut record must hold every record
    bit          marker_cut;         // inside a marker, the marker must have bit 7
    bit          prefix_tables;      // table words of every record prefix are loaded
    bit          overlap;            // opens while the previous event's records are written
    bit          has_alternate;      // a second outcome is allowed (table written during the fit)
    bit [95:0]   alternate;
    bit          stand_in;           // one object for many events that can only be lost

    realtime     first_byte_ns;
    bit          delivered;

    function new(int window_cycles);
      window = window_cycles;
      plan = new[window_cycles * 4];
      foreach (plan[i])
        plan[i] = NO_HIT;
      last_row = -1;
      sync_row = -1;
      rows_driven = 0;
      refused_row = -1;
      finished = 1'b0;
      number = -1;
      open_edge = -1;
      open_ns = 0;
      timestamp = 0;
      timestamp_known = 1'b0;
      stale = 1'b0;
      allow_whole = 1'b1;
      allow_cut_record = 1'b0;
      allow_cut_marker = 1'b0;
      allow_overflow = 1'b0;
      cut_whole = 1'b0;
      marker_cut = 1'b0;
      prefix_tables = 1'b0;
      overlap = 1'b0;
      has_alternate = 1'b0;
      alternate = '0;
      stand_in = 1'b0;
      first_byte_ns = 0;
      delivered = 1'b0;
      foreach (amp[c]) begin
        amp[c] = 0.0;
        start[c] = 0.0;
      end
      derive(0);
    endfunction

    static function int hit_code(int chan, int slot, int fine, bit duplicate);
      return (int'(duplicate) << 10) | ((chan & 3) << 8) | ((slot >> 1) << 6) | ((slot & 1) << 5) | fine;
    endfunction

    function void place(int row, int chan, int slot, int fine);
      plan[row * 4 + chan / 4] = hit_code(chan, slot, fine, 1'b0);
      if (row > last_row)
        last_row = row;
      derive(window);
    endfunction

    function bit port_free(int row, int port);
      return plan[row * 4 + port] == NO_HIT;
    endfunction

    // Records from the rows presented
    function void derive(int rows);
      int code;
      int chan;
      int slot;
      present = '0;
      for (int c = 0; c < 16; c++) begin
        mask[c] = '0;
        for (int s = 0; s < 8; s++)
          offset[c][s] = 0;
      end
      for (int row = 0; row < rows && row < window; row++)
        for (int port = 0; port < 4; port++) begin
          code = plan[row * 4 + port];
          if (code == NO_HIT || code[10])
            continue;
          chan = port * 4 + ((code >> 8) & 3);
          slot = ((code >> 6) & 3) * 2 + ((code >> 5) & 1);
          if (mask[chan][slot])
            continue;
          mask[chan][slot] = 1'b1;
          offset[chan][slot] = row * 32 + (code & 31);
          present[chan] = 1'b1;
        end
      records = $countones(present);
    endfunction

    // First channels in channel order
    function bit [15:0] prefix(int count);
      bit [15:0] set;
      int        taken;
      set = '0;
      taken = 0;
      for (int c = 0; c < 16; c++)
        if (present[c] && taken < count) begin
          set[c] = 1'b1;
          taken++;
        end
      return set;
    endfunction

    function string describe();
      string text;
      text = $sformatf("event %0d (E0 %0d, timestamp %0d%s, stale %0d, %0d records)",
                       number, open_edge, timestamp, timestamp_known ? "" : " unknown", stale,
                       records);
      for (int c = 0; c < 16; c++)
        if (present[c]) begin
          text = {text, $sformatf("\n    chan %2d mask %02h offsets", c, mask[c])};
          for (int s = 0; s < 8; s++)
            text = {text, mask[c][s] ? $sformatf(" %4d", offset[c][s]) : "    -"};
        end
      return text;
    endfunction
  endclass

  // A crossing that finds its port taken in its cycle is moved to the next free cycle or dropped.
  // The records then hold what the ports presented, not the ideal pulse.
  function automatic bench_event build_event(ferrite_model model, bench_random rng,
                                             bit [15:0] channels, int window,
                                             real amp_low, real amp_high, real start_spread,
                                             bit moved, int duplicates);
    bench_event event_plan;
    bit [7:0]   mask;
    int         offset [8];
    int         cross_chan [$];
    int         cross_slot [$];
    int         cross_offset [$];
    int         first_cycle;
    int         row;
    int         port;
    int         placed;
    int         swap;

    event_plan = new(window);

    // Crossings of every pulse
    for (int c = 0; c < 16; c++) begin
      if (!channels[c])
        continue;
      event_plan.amp[c] = rng.uniform(amp_low, amp_high);
      event_plan.start[c] = rng.uniform(0.0, start_spread);
      model.pulse_crossings(model.shape_of(c), event_plan.amp[c], event_plan.start[c], mask, offset);
      for (int s = 0; s < 8; s++)
        if (mask[s]) begin
          cross_chan.push_back(c);
          cross_slot.push_back(s);
          cross_offset.push_back(offset[s]);
        end
    end
    if (cross_offset.size() == 0)
      return event_plan;

    // Earliest first, opening the window in cycle 0
    for (int i = 1; i < cross_offset.size(); i++)
      for (int k = i; k > 0 && (cross_offset[k] < cross_offset[k-1] ||
                                (cross_offset[k] == cross_offset[k-1] &&
                                 cross_chan[k] < cross_chan[k-1])); k--) begin
        swap = cross_offset[k]; cross_offset[k] = cross_offset[k-1]; cross_offset[k-1] = swap;
        swap = cross_chan[k];   cross_chan[k] = cross_chan[k-1];     cross_chan[k-1] = swap;
        swap = cross_slot[k];   cross_slot[k] = cross_slot[k-1];     cross_slot[k-1] = swap;
      end
    first_cycle = cross_offset[0] / 32;
    for (int c = 0; c < 16; c++)
      event_plan.start[c] -= 32.0 * first_cycle;

    // Serialize onto the ports
    foreach (cross_offset[i]) begin
      row = cross_offset[i] / 32 - first_cycle;
      port = cross_chan[i] / 4;
      if (moved)
        while (row < window && !event_plan.port_free(row, port))
          row++;
      if (row >= window || !event_plan.port_free(row, port))
        continue;
      event_plan.plan[row * 4 + port] =
        bench_event::hit_code(cross_chan[i], cross_slot[i], cross_offset[i] % 32, 1'b0);
      if (row > event_plan.last_row)
        event_plan.last_row = row;
    end

    // Repeated crossings of filled slots
    placed = 0;
    for (int attempt = 0; attempt < 200 && placed < duplicates; attempt++) begin
      int chan;
      int slot;
      chan = rng.range(0, 15);
      slot = rng.range(0, 7);
      port = chan / 4;
      event_plan.derive(window);
      if (!event_plan.mask[chan][slot])
        continue;
      row = event_plan.offset[chan][slot] / 32 + rng.range(1, 6);
      if (row >= window || !event_plan.port_free(row, port))
        continue;
      event_plan.plan[row * 4 + port] = bench_event::hit_code(chan, slot, rng.range(0, 31), 1'b1);
      if (row > event_plan.last_row)
        event_plan.last_row = row;
      placed++;
    end

    event_plan.derive(window);
    return event_plan;
  endfunction

endpackage
