`timescale 1ns/1ps

module ferrite_tb;

  import ferrite_model_pkg::*;
  import ferrite_tb_pkg::*;

  // REGISTER MAP
  localparam int ADDR_ID              = 'h000;
  localparam int ADDR_DOMAIN_RESET    = 'h004;
  localparam int ADDR_WINDOW          = 'h008;
  localparam int ADDR_LEVEL_01        = 'h00c;
  localparam int ADDR_LEVEL_23        = 'h010;
  localparam int ADDR_SHAPE_SELECT    = 'h014;
  localparam int ADDR_FIT_LEAD        = 'h018;
  localparam int ADDR_STATUS          = 'h01c;
  localparam int ADDR_CHANNEL_MASK    = 'h040;
  localparam int ADDR_TABLE_SELECT    = 'h100;
  localparam int ADDR_TABLE_ADDR      = 'h104;
  localparam int ADDR_TABLE_DATA      = 'h108;
  localparam int ADDR_IRQ_STATUS      = 'h10c;
  localparam int ADDR_IRQ_ENABLE      = 'h110;
  localparam int ADDR_EVENTS_WHOLE    = 'h114;
  localparam int ADDR_EVENTS_OVERFLOW = 'h118;
  localparam int ADDR_EVENTS_CUT      = 'h11c;

  localparam int TABLE_CMAP_LOW  = 4;
  localparam int TABLE_CMAP_HIGH = 5;
  localparam int TABLE_GAIN      = 6;
  localparam int TABLE_WALK      = 7;
  localparam int TABLE_BROADCAST = 'h100;

  localparam int BURST_CORE_CYCLES = 552;
  localparam int APB_CORE_WAITS    = 16;
  localparam int READY_CYCLES      = 8;
  localparam int WAKE_CYCLES       = 4;
  localparam int STATUS_FOLLOW_CYCLES = 4;
  localparam int STOP_ACK_CYCLES   = 16;
  localparam int DETAIL_LIMIT      = 12;
  localparam int LONG_MARKER_EVENTS = 600;
  localparam int LONG_RUN_HITS     = 100_000;
  localparam int CUT_RUN_HITS      = 197_000;
  localparam int HELD_RUN_EVENTS   = 5;
  localparam real HELD_DRAIN_NS    = 20_000.0;
  localparam int RESET_RUN_HITS    = 65_600;
  localparam int RESET_PAIR_HITS   = 131_070;  // two full markers
  localparam int STORED_EVENTS     = 15;     // one-record events held with the link down
  localparam int LEADS [6]          = '{0, 1, 9, 16, 24, 40};

  // PORTS
  logic        acq_clk_pin = 1'b0;
  int          branches_left;   // parallel branches still running; join_none keeps the coverage build compiling
  logic        core_clk_pin = 1'b0;
  logic        link_clk_pin = 1'b0;
  logic        apb_clk_pin = 1'b0;
  logic        test_clk = 1'b0;
  bit          on_test_clk = 1'b0;

  // The bench follows test_clk in test mode, while the functional clock pins stay still.
  wire         acq_clk = on_test_clk ? test_clk : acq_clk_pin;
  wire         core_clk = on_test_clk ? test_clk : core_clk_pin;
  wire         link_clk = on_test_clk ? test_clk : link_clk_pin;
  wire         apb_clk = on_test_clk ? test_clk : apb_clk_pin;
  logic        rst_n = 1'b0;

  logic [3:0]  hit_valid = '0;
  logic [1:0]  hit_chan [4];
  logic [1:0]  hit_thr [4];
  logic [3:0]  hit_edge = '0;
  logic [4:0]  hit_fine [4];
  logic        acq_stop_req = 1'b0;
  wire         acq_stop_ack;
  logic        time_sync = 1'b0;

  wire  [7:0]  link_data;
  wire         link_valid;
  logic        link_ready = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [7:0]  status;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  ferrite_mvt dut (
    .acq_clk      (acq_clk_pin),
    .hit0_valid   (hit_valid[0]),
    .hit0_chan    (hit_chan[0]),
    .hit0_thr     (hit_thr[0]),
    .hit0_edge    (hit_edge[0]),
    .hit0_fine    (hit_fine[0]),
    .hit1_valid   (hit_valid[1]),
    .hit1_chan    (hit_chan[1]),
    .hit1_thr     (hit_thr[1]),
    .hit1_edge    (hit_edge[1]),
    .hit1_fine    (hit_fine[1]),
    .hit2_valid   (hit_valid[2]),
    .hit2_chan    (hit_chan[2]),
    .hit2_thr     (hit_thr[2]),
    .hit2_edge    (hit_edge[2]),
    .hit2_fine    (hit_fine[2]),
    .hit3_valid   (hit_valid[3]),
    .hit3_chan    (hit_chan[3]),
    .hit3_thr     (hit_thr[3]),
    .hit3_edge    (hit_edge[3]),
    .hit3_fine    (hit_fine[3]),
    .acq_stop_req (acq_stop_req),
    .acq_stop_ack (acq_stop_ack),
    .link_clk     (link_clk_pin),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .apb_clk      (apb_clk_pin),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .status       (status),
    .rst_n        (rst_n),
    .time_sync    (time_sync),
    .core_clk     (core_clk_pin),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  ferrite_model model;
  bench_random  rng;                 // run plans
  bench_random  rng_link;            // link_ready pattern
  bench_random  rng_acq;             // hits presented while the domain must ignore them
  bench_random  rng_stop;            // clock stop phases
  bench_random  rng_quick;           // stop requests withdrawn before acq_stop_ack
  string        test_name = "";
  int           seed = 1;
  int           misses = 0;
  int           details = 0;
  bit           monitors_on = 1'b0;
  int           lanes = 3;
  int unsigned  table_salt = 0;
  int           window_cycles = 32;
  realtime      run_limit_ns = 2.0e6;

  // CLOCKS
  real          acq_period = 10.0;
  real          core_period = 12.5;
  real          link_period = 40.0;
  real          apb_period = 50.0;
  real          test_period = 50.0;
  bit           acq_run = 1'b0;
  bit           core_run = 1'b0;
  bit           link_run = 1'b0;
  bit           apb_run = 1'b0;
  bit           test_run = 1'b0;
  int           core_stops = 0;
  int           link_stops = 0;

  // A clock that is stopped holds its level and restarts a half period after its run flag rises,
  // so stops and restarts fall at any phase.
  initial forever begin
    wait (acq_run);
    #(acq_period / 2.0);
    if (acq_run)
      acq_clk_pin = ~acq_clk_pin;
  end

  initial forever begin
    wait (core_run);
    #(core_period / 2.0);
    if (core_run)
      core_clk_pin = ~core_clk_pin;
  end

  initial forever begin
    wait (link_run);
    #(link_period / 2.0);
    if (link_run)
      link_clk_pin = ~link_clk_pin;
  end

  initial forever begin
    wait (apb_run);
    #(apb_period / 2.0);
    if (apb_run)
      apb_clk_pin = ~apb_clk_pin;
  end

  initial forever begin
    wait (test_run);
    #(test_period / 2.0);
    if (test_run)
      test_clk = ~test_clk;
  end

  // EDGE COUNTS AND TIMESTAMP
  longint acq_edges = 0;
  longint timestamp_now = 0;          // timestamp of the last acq_clk edge
  bit     timestamp_known = 1'b0;
  bit     stale_state = 1'b1;

  always @(posedge acq_clk) begin
    acq_edges++;
    if (time_sync === 1'b1) begin
      timestamp_now = 0;
      timestamp_known = 1'b1;
      stale_state = 1'b0;
    end else begin
      timestamp_now++;
    end
  end

  // MISSES AND FIGURES
  int wake_max = -1;
  int wake_samples = 0;
  int ready_max = -1;
  int ready_samples = 0;

  function automatic void miss(string text);
    misses++;
    $display("BENCH MISS at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note_ready(string what, int cycles);
    ready_samples++;
    if (cycles > ready_max)
      ready_max = cycles;
    if (cycles > READY_CYCLES)
      miss($sformatf("%s: ready after %0d cycles, limit %0d", what, cycles, READY_CYCLES));
  endfunction

  // Clock stops made by the stop tasks, for the messages of lost events
  string   stopped_clocks [$];
  realtime stopped_from_ns [$];
  real     stopped_for_ns [$];

  function automatic void log_clock_stop(string clock_name, real length_ns);
    stopped_clocks.push_back(clock_name);
    stopped_from_ns.push_back($realtime);
    stopped_for_ns.push_back(length_ns);
  endfunction

  // Stops that overlap the 5 us before E0 or the first 1 us after it, timed from E0
  function automatic string stops_around(realtime open_ns);
    string text;
    real   period;
    int    ordinal [string];
    text = "";
    foreach (stopped_clocks[k]) begin
      ordinal[stopped_clocks[k]]++;
      if (stopped_from_ns[k] + stopped_for_ns[k] < open_ns - 5000.0 ||
          stopped_from_ns[k] > open_ns + 1000.0)
        continue;
      period = stopped_clocks[k] == "acq_clk" ? acq_period :
               stopped_clocks[k] == "core_clk" ? core_period : link_period;
      text = {text, $sformatf("\n    %s stop %0d, %0.1f ns (%0.1f cycles), from %0.1f to %0.1f ns after E0",
                              stopped_clocks[k], ordinal[stopped_clocks[k]], stopped_for_ns[k],
                              stopped_for_ns[k] / period, stopped_from_ns[k] - open_ns,
                              stopped_from_ns[k] + stopped_for_ns[k] - open_ns)};
    end
    if (text == "")
      return "\n    none from 5000 ns before E0 to 1000 ns after";
    return text;
  endfunction

  function automatic void note_wake(int cycles);
    wake_samples++;
    if (cycles > wake_max)
      wake_max = cycles;
    if (cycles > WAKE_CYCLES)
      miss($sformatf("first gated core edge %0d core_clk edges after the record write, limit %0d",
                     cycles, WAKE_CYCLES));
  endfunction

  // ACQUISITION DRIVER
  bench_event drive_queue [$];
  bench_event driving;
  bench_event events [$];             // every window opened since rst_n, by event number
  int         drive_row = 0;
  bit         drive_busy = 1'b0;
  int         drives_done = 0;
  event       drive_finished;
  int         drives_asked = 0;
  bit         stop_want = 1'b0;
  bit         sync_request = 1'b0;
  bit         ignored_hits = 1'b0;
  int         ignored_count = 0;
  bit         stop_ack_wait = 1'b0;
  int         stop_ack_edges = 0;
  bit         restart_wait = 1'b0;
  int         restart_edges = 0;
  int         acq_restarts = 0;
  longint     wake_edge_queue [$];
  int         wake_number_queue [$];
  longint     quiet_edge = 0;              // first edge after the last event's record writes
  bit         stops_anywhere = 1'b0;       // stop requests and events ignore each other
  bit         stop_taken = 1'b0;           // a request sampled high since acq_stop_ack last fell
  bit         stop_acked = 1'b0;
  longint     stop_edge = -1;              // S
  longint     stop_low_edge = -1;          // L
  logic       ack_before = 1'b1;
  bit         accept_next = 1'b0;          // hits at the next edge are accepted
  bench_event aim_event = null;            // the stop request goes out with this row of this event
  int         aim_row = -1;
  int         refused_events = 0;
  int         stop_kinds [string];
  bit         quick_pending = 1'b0;        // withdraw the request once it is taken
  int         quick_delay = 0;             // falling edges to wait before withdrawing it
  bit         quick_watch = 1'b0;
  bit         quick_early = 1'b0;          // withdrawn while acq_stop_ack was still low
  int         quick_high = 0;
  int         quick_taken = 0;
  int         quick_late = 0;
  int         quick_kinds [string];

  // CHANNEL MASK
  bit          mask_mode = 1'b0;           // the driver applies CHANNEL_MASK to the hits it presents
  logic [15:0] mask_written = '0;          // CHANNEL_MASK as last written
  bit          mask_pending = 1'b0;        // a write whose fourth acq_clk edge has not come
  logic [15:0] mask_next_value = '0;
  logic [15:0] mask_changed = '0;
  realtime     mask_done_ns = 0;           // apb_clk edge at which the write completes
  bit          mask_done_seen = 1'b0;
  int          mask_edges = 0;             // acq_clk edges after that edge
  bit          mask_hole = 1'b0;           // changed channels stay quiet at the next edge
  bit          mask_probe_due = 1'b0;
  int          mask_probe_chan = 0;
  bit          probe_driving = 1'b0;       // the driver presents a probe of its own
  realtime     acq_rise_ns = 0;
  int          mask_writes = 0;
  int          probes_fourth = 0;
  int          probes_later = 0;
  int          probes_blind = 0;
  int          probe_kinds [string];
  int          hits_presented [16] = '{default: 0};
  bit          mask_traffic_done = 1'b0;
  bench_random rng_mask;                   // write times
  bench_random rng_probe;                  // probe slots and codes

  // HIT FLOOD
  int          flood_left = 0;             // hits still to present, one at every edge
  int          flood_chan = 0;
  bench_event  flood_lost;                 // stands in for every event of the flood
  bench_event  flood_cut;                  // stands in for those that a stop request cuts
  longint      flood_edges [$];            // open edges and indices of the last two
  int          flood_indices [$];
  event        flood_finished;

  // Inputs change on the falling edge, half a period from the edge that samples them.
  always @(negedge acq_clk) begin
    logic [3:0] valid;
    bit         sync_next;
    int         code;
    int         port;

    valid = '0;
    sync_next = sync_request;
    sync_request = 1'b0;
    follow_stop();
    follow_quick_stop();
    flood_follow_stop();
    mask_follow();

    // Next event
    if (!drive_busy && drive_queue.size() > 0 &&
        (stops_anywhere || (!stop_want && !acq_stop_req && acq_stop_ack === 1'b0)) &&
        (acq_edges + 1 >= quiet_edge || drive_queue[0].overlap)) begin
      driving = drive_queue.pop_front();
      drive_row = 0;
      drive_busy = 1'b1;
    end
    if (aim_event != null && drive_busy && driving == aim_event && drive_row == aim_row) begin
      stop_want = 1'b1;
      aim_event = null;
    end

    // Withdrawn stop request
    if (quick_pending && stop_taken) begin
      if (quick_delay == 0 || acq_stop_ack === 1'b1) begin
        quick_pending = 1'b0;
        quick_early = acq_stop_ack !== 1'b1;
        quick_watch = 1'b1;
        quick_high = 0;
        if (quick_early)
          quick_taken++;
        else
          quick_late++;
        stop_want = 1'b0;
      end else begin
        quick_delay--;
      end
    end

    // Stop handshake
    if (stop_want && !acq_stop_req && (stops_anywhere || !drive_busy)) begin
      acq_stop_req <= 1'b1;
      stop_ack_wait = 1'b1;
      stop_ack_edges = 0;
      if (!stops_anywhere)
        mark_open_window_cut();
    end else if (!stop_want && acq_stop_req) begin
      acq_stop_req <= 1'b0;
      restart_wait = !quick_watch;
      restart_edges = 0;
    end
    if (stop_ack_wait && acq_stop_ack === 1'b1) begin
      stop_ack_wait = 1'b0;
      if (stop_ack_edges > STOP_ACK_CYCLES)
        miss($sformatf("acq_stop_ack rose %0d cycles after acq_stop_req, limit %0d",
                       stop_ack_edges, STOP_ACK_CYCLES));
    end
    if (restart_wait && acq_stop_ack === 1'b0) begin
      restart_wait = 1'b0;
      acq_restarts++;
      note_ready("acq restart", restart_edges);
    end

    valid |= place_probe();

    // Hits of the event being presented
    if (drive_busy) begin
      if (acq_stop_ack !== 1'b0) begin
        driving.rows_driven = drive_row;
        if (!stops_anywhere)
          driving.derive(drive_row);
        else if (driving.refused_row >= 0 && driving.refused_row < drive_row)
          driving.derive(driving.refused_row);
        if (driving.number < 0)
          refused_events++;
        driving.finished = 1'b1;
        drive_busy = 1'b0;
        if (probe_driving)
          probe_driving = 1'b0;
        else
          drives_done++;
        -> drive_finished;
      end else begin
        if (drive_row == driving.sync_row)
          sync_next = 1'b1;
        if (mask_mode)
          mask_row(sync_next);
        else if (drive_row == 0 && (accept_next || !stops_anywhere))
          open_event(driving, sync_next);
        for (int port = 0; port < 4; port++) begin
          code = driving.plan[drive_row * 4 + port];
          if (code != NO_HIT) begin
            valid[port] = 1'b1;
            hit_chan[port] <= 2'((code >> 8) & 3);
            hit_thr[port] <= 2'((code >> 6) & 3);
            hit_edge[port] <= code[5];
            hit_fine[port] <= 5'(code & 31);
          end
        end
        drive_row++;
        driving.rows_driven = drive_row;
        if (drive_row > driving.last_row && drive_row > driving.sync_row) begin
          if (driving.number < 0)
            refused_events++;
          driving.finished = 1'b1;
          drive_busy = 1'b0;
          if (probe_driving)
            probe_driving = 1'b0;
          else
            drives_done++;
          -> drive_finished;
        end
      end
    end else if (flood_left > 0) begin
      port = flood_chan / 4;
      valid[port] = 1'b1;
      hit_chan[port] <= 2'(flood_chan & 3);
      hit_thr[port] <= 2'((flood_left >> 1) & 3);
      hit_edge[port] <= 1'(flood_left & 1);
      hit_fine[port] <= 5'(flood_left);
      if (accept_next)
        open_flood_event();
      flood_chan = (flood_chan + 1) % 16;
      flood_left--;
      if (flood_left == 0)
        -> flood_finished;
    end else if (ignored_hits && acq_stop_ack === 1'b1) begin
      for (int port = 0; port < 4; port++) begin
        valid[port] = rng_acq.chance(60);
        hit_chan[port] <= 2'(rng_acq.range(0, 3));
        hit_thr[port] <= 2'(rng_acq.range(0, 3));
        hit_edge[port] <= 1'(rng_acq.range(0, 1));
        hit_fine[port] <= 5'(rng_acq.range(0, 31));
        if (valid[port])
          ignored_count++;
      end
    end

    hit_valid <= valid;
    time_sync <= sync_next;
  end

  always @(posedge acq_clk) begin
    if (stop_ack_wait)
      stop_ack_edges++;
    if (restart_wait)
      restart_edges++;
  end

  // Stop request and acknowledge as sampled at the edge just past. A request is taken at the
  // first edge that samples it high after acq_stop_ack fell, and acq_stop_ack must fall at the
  // edge after the first one, from its rise on, that samples the request low.
  function automatic void follow_stop();
    logic req_seen;
    logic ack_seen;
    bit   fell;
    req_seen = acq_stop_req;
    ack_seen = acq_stop_ack;
    fell = ack_before === 1'b1 && ack_seen === 1'b0;
    if (fell) begin
      if (stop_acked && acq_edges != stop_low_edge + 1)
        miss($sformatf("acq_stop_ack fell at edge %0d, the request was sampled low first at edge %0d",
                       acq_edges, stop_low_edge));
      stop_taken = 1'b0;
      stop_acked = 1'b0;
    end
    if (req_seen === 1'b1 && !stop_taken && (ack_before === 1'b0 || fell)) begin
      stop_taken = 1'b1;
      stop_edge = acq_edges;
      stale_state = 1'b1;
      wake_edge_queue.delete();
      wake_number_queue.delete();
      if (stops_anywhere)
        classify_stop();
    end
    if (stop_taken && !stop_acked && ack_seen === 1'b1) begin
      stop_acked = 1'b1;
      stop_low_edge = -1;
    end
    if (stop_acked && stop_low_edge < 0 && req_seen === 1'b0)
      stop_low_edge = acq_edges;
    if (stop_acked && stop_low_edge >= 0 && acq_edges > stop_low_edge && ack_seen === 1'b1) begin
      miss($sformatf("acq_stop_ack still high at edge %0d, the request was sampled low first at edge %0d",
                     acq_edges, stop_low_edge));
      stop_acked = 1'b0;
    end
    accept_next = ack_seen === 1'b0 && !stop_taken;
    ack_before = ack_seen;
  endfunction

  // A request withdrawn before acq_stop_ack rises is still carried through, and acq_stop_ack is
  // then high for exactly one cycle.
  function automatic void follow_quick_stop();
    if (!quick_watch)
      return;
    if (acq_stop_ack === 1'b1) begin
      quick_high++;
    end else if (quick_high > 0) begin
      quick_watch = 1'b0;
      if (quick_early && quick_high != 1)
        miss($sformatf("acq_stop_ack high for %0d cycles after a request withdrawn at edge %0d, one expected",
                       quick_high, stop_edge));
    end else if (acq_edges > stop_edge + STOP_ACK_CYCLES) begin
      quick_watch = 1'b0;
      stop_taken = 1'b0;
      miss($sformatf("request taken at edge %0d and withdrawn: acq_stop_ack still low %0d edges later",
                     stop_edge, acq_edges - stop_edge));
    end
  endfunction

  // The last event opened holds its hits up to S when S falls in its window, and is then cut. At
  // the first edge after the window it may join a marker with bit 7 instead of being written.
  function automatic void classify_stop();
    bench_event last;
    longint     age;
    string      kind;
    kind = "no event open";
    if (events.size() > 0) begin
      last = events[events.size() - 1];
      age = stop_edge - last.open_edge;
      if (age < last.window) begin
        last.allow_whole = 1'b0;
        last.allow_cut_record = 1'b1;
        last.allow_cut_marker = 1'b1;
        last.cut_whole = 1'b1;
        last.marker_cut = 1'b1;
        last.refused_row = int'(age) + 1;
        last.derive(last.refused_row);
        if (age == 0)
          kind = "at the first hits";
        else if (age <= last.last_row)
          kind = "inside the hits";
        else
          kind = "in the window after the hits";
      end else if (age == last.window) begin
        last.allow_cut_marker = 1'b1;
        last.marker_cut = 1'b1;
        kind = "at the window close";
      end else if (age <= last.window + 1 + last.records) begin
        kind = "during the record writes";
      end
    end
    stop_kinds[kind]++;
    if (quick_pending)
      quick_kinds[kind]++;
  endfunction

  // Window opening at the next edge
  function automatic void open_event(bench_event opened, bit sync_next);
    opened.number = events.size();
    opened.open_edge = acq_edges + 1;
    opened.open_ns = $realtime + acq_period / 2.0;
    opened.timestamp = sync_next ? 0 : timestamp_now + 1;
    opened.timestamp_known = sync_next || timestamp_known;
    opened.stale = sync_next ? 1'b0 : stale_state;
    events.push_back(opened);
    wake_edge_queue.push_back(opened.open_edge + opened.window + 2);
    wake_number_queue.push_back(opened.number);
    quiet_edge = opened.open_edge + opened.window + 3 + opened.records;
  endfunction

  // Events a stop request may cut
  function automatic void mark_open_window_cut();
    bench_event last;
    if (events.size() == 0)
      return;
    last = events[events.size() - 1];
    if (last.stand_in)
      return;
    if (acq_edges <= last.open_edge + last.window + 2) begin
      last.allow_cut_record = 1'b1;
      last.allow_cut_marker = 1'b1;
    end
  endfunction

  // Flood events share one object, so the scoreboard numbers them by their place in the queue.
  function automatic void open_flood_event();
    flood_edges.push_back(acq_edges + 1);
    flood_indices.push_back(events.size());
    if (flood_edges.size() > 2) begin
      void'(flood_edges.pop_front());
      void'(flood_indices.pop_front());
    end
    events.push_back(flood_lost);
    quiet_edge = acq_edges + 6;
  endfunction

  // With WINDOW = 1 a request taken at S cuts the event opened at S, and the event opened at S-1,
  // whose window has just closed, may then only join the marker with bit 7.
  function automatic void flood_follow_stop();
    if (!stop_taken || stop_edge != acq_edges)
      return;
    foreach (flood_edges[k])
      if (flood_edges[k] >= stop_edge - 1)
        events[flood_indices[k]] = flood_cut;
  endfunction

  // CHANNEL MASK AT THE PORTS
  // The model applies CHANNEL_MASK at once. The driver applies a write only from the fourth
  // acq_clk edge after it completes, and presents no hit of a changed channel at the edges between,
  // where either bit may be seen.
  always @(posedge acq_clk) begin
    acq_rise_ns = $realtime;
    if (mask_pending && $realtime > mask_done_ns + 0.001)
      mask_edges++;
  end

  always @(posedge apb_clk)
    if (mask_pending && !mask_done_seen && apb_psel === 1'b1 && apb_penable === 1'b1 &&
        apb_paddr == 12'(ADDR_CHANNEL_MASK)) begin
      mask_done_seen = 1'b1;
      if ($realtime < mask_done_ns - 0.01 || $realtime > mask_done_ns + 0.01)
        miss($sformatf("bench error: CHANNEL_MASK write completed at %0.3f ns, expected %0.3f ns",
                       $realtime, mask_done_ns));
    end

  // The next edge comes half a period on, since the clock never stops while a write is pending
  // with hits to present.
  function automatic void mask_follow();
    mask_hole = 1'b0;
    if (!mask_mode || !mask_pending)
      return;
    if (mask_edges >= 3) begin
      model.channel_mask = mask_next_value;
      if (!mask_probe_due)
        mask_pending = 1'b0;
    end else if ($realtime + acq_period / 2.0 > mask_done_ns - 0.05) begin
      mask_hole = 1'b1;
    end
  endfunction

  // Hit code as presented: NO_HIT for a quiet channel, and a masked hit marked as not taken
  function automatic int mask_verdict(int port, int code);
    int chan;
    if (code == NO_HIT || code[10])
      return code;
    chan = (code >> 8) & 3;
    if (mask_hole && mask_changed[4 * port + chan])
      return NO_HIT;
    if (model.hit_masked(port, chan))
      return code | (1 << 10);
    return code;
  endfunction

  // Rows ahead of the first hit taken are dropped, so that the window opens on row 0.
  function automatic void shift_plan(bench_event ev, int rows);
    for (int i = 0; i < ev.window * 4; i++)
      ev.plan[i] = (i + rows * 4 < ev.window * 4) ? ev.plan[i + rows * 4] : NO_HIT;
    ev.last_row -= rows;
  endfunction

  function automatic void mask_row(bit sync_next);
    int code;
    bit taken;
    taken = 1'b0;
    for (int port = 0; port < 4; port++) begin
      code = mask_verdict(port, driving.plan[drive_row * 4 + port]);
      driving.plan[drive_row * 4 + port] = code;
      if (code != NO_HIT) begin
        hits_presented[4 * port + ((code >> 8) & 3)]++;
        if (!code[10])
          taken = 1'b1;
      end
    end
    if (driving.number < 0 && taken && (accept_next || !stops_anywhere)) begin
      shift_plan(driving, drive_row);
      drive_row = 0;
      driving.derive(driving.window);
      open_event(driving, sync_next);
    end
    driving.derive(driving.window);
    if (driving.number >= 0 && driving.open_edge + driving.window + 3 + driving.records > quiet_edge)
      quiet_edge = driving.open_edge + driving.window + 3 + driving.records;
  endfunction

  // Slots of a channel filled by hits taken in the first rows
  function automatic bit [7:0] slots_taken(bench_event ev, int chan, int rows);
    bit [7:0] taken;
    int       code;
    taken = '0;
    for (int row = 0; row < rows && row < ev.window; row++) begin
      code = ev.plan[row * 4 + chan / 4];
      if (code != NO_HIT && !code[10] && ((code >> 8) & 3) == chan % 4)
        taken[((code >> 6) & 3) * 2 + ((code >> 5) & 1)] = 1'b1;
    end
    return taken;
  endfunction

  function automatic int free_slot(bit [7:0] taken);
    int slot;
    if (taken == 8'hff)
      return rng_probe.range(0, 7);
    do
      slot = rng_probe.range(0, 7);
    while (taken[slot]);
    return slot;
  endfunction

  // Probe of the changed channel at the fourth edge after the write, or at the first edge after
  // it at which the hit meets an open window or an idle builder. A masked probe must be dropped and
  // an unmasked one taken, in a window or opening one.
  function automatic logic [3:0] place_probe();
    int         chan;
    int         port;
    int         slot;
    int         fine;
    int         code;
    int         row;
    bit [7:0]   taken;
    bench_event last;
    bench_event probe;
    logic [3:0] shown;
    string      kind;

    if (!mask_mode || !mask_pending || !mask_probe_due || mask_edges < 3 || !accept_next ||
        stop_want || acq_stop_req)
      return '0;
    chan = mask_probe_chan;
    port = chan / 4;
    fine = rng_probe.range(0, 31);
    shown = '0;
    if (events.size() > 0)
      last = events[events.size() - 1];
    if (drive_busy) begin
      taken = slots_taken(driving, chan, drive_row);
      slot = free_slot(taken);
      driving.plan[drive_row * 4 + port] = bench_event::hit_code(chan, slot, fine, 1'b0);
      kind = driving.number < 0 ? "with no window open" :
             taken != 0 ? "in a window holding its crossings" : "in a window";
    end else if (last != null && last.open_edge + last.window > acq_edges + 1) begin
      row = int'(acq_edges + 1 - last.open_edge);
      taken = slots_taken(last, chan, row);
      slot = free_slot(taken);
      code = mask_verdict(port, bench_event::hit_code(chan, slot, fine, 1'b0));
      last.plan[row * 4 + port] = code;
      if (row > last.last_row)
        last.last_row = row;
      last.derive(last.window);
      if (last.open_edge + last.window + 3 + last.records > quiet_edge)
        quiet_edge = last.open_edge + last.window + 3 + last.records;
      hits_presented[chan]++;
      hit_chan[port] <= 2'(chan & 3);
      hit_thr[port] <= 2'(slot >> 1);
      hit_edge[port] <= 1'(slot & 1);
      hit_fine[port] <= 5'(fine);
      shown[port] = 1'b1;
      kind = taken != 0 ? "in a window holding its crossings" : "in a window";
    end else if (acq_edges + 1 >= quiet_edge) begin
      taken = '0;
      probe = new(window_cycles);
      probe.place(0, chan, rng_probe.range(0, 7), fine);
      driving = probe;
      drive_row = 0;
      drive_busy = 1'b1;
      probe_driving = 1'b1;
      kind = "with no window open";
    end else begin
      return '0;
    end

    probe_kinds[{mask_next_value[chan] ? "set, " : "cleared, ", kind}]++;
    if (mask_edges == 3)
      probes_fourth++;
    else
      probes_later++;
    if (taken == 8'hff)
      probes_blind++;
    mask_probe_due = 1'b0;
    mask_pending = 1'b0;
    return shown;
  endfunction

  task automatic drive(bench_event planned);
    int ticket;
    drives_asked++;
    ticket = drives_asked;
    drive_queue.push_back(planned);
    while (drives_done < ticket)
      @(drive_finished);
  endtask

  // At most limit events wait inside the block, so paced runs never overflow the lanes.
  task automatic drive_paced(bench_event planned, int limit);
    while (events.size() - next_index > limit)
      #(100.0);
    drive(planned);
  endtask

  task automatic wait_acq_edge(longint target);
    while (acq_edges < target)
      @(posedge acq_clk);
  endtask

  task automatic pulse_time_sync();
    sync_request = 1'b1;
    @(posedge acq_clk);
    @(posedge acq_clk);
  endtask

  // CORE MONITOR
  logic [7:0] status_seen = '0;
  bit         wake_active = 1'b0;
  bit         wake_every = 1'b0;           // measure open gates too
  int         wake_event = 0;
  longint     wake_edge = 0;
  int         wake_edges = 0;
  logic       wake_heartbeat = 1'b0;
  int         wake_core_stops = 0;
  longint     core_edges = 0;
  longint     core_edges_at_acq_edge = 0;

  // A record write edge with the gate closed starts a count of core_clk edges up to the first
  // toggle of the heartbeat.
  always @(posedge acq_clk) begin
    while (wake_edge_queue.size() > 0 && wake_edge_queue[0] < acq_edges) begin
      void'(wake_edge_queue.pop_front());
      void'(wake_number_queue.pop_front());
    end
    if (wake_edge_queue.size() > 0 && wake_edge_queue[0] == acq_edges) begin
      void'(wake_edge_queue.pop_front());
      wake_event = wake_number_queue.pop_front();
      if (monitors_on && core_run && !wake_active && (status_seen[6] === 1'b0 || wake_every)) begin
        wake_active = 1'b1;
        wake_edges = 0;
        wake_heartbeat = status_seen[7];
        wake_core_stops = core_stops;
        wake_edge = acq_edges;
      end
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (wake_active)
      wake_edges++;
  end

  always @(posedge acq_clk)
    core_edges_at_acq_edge = core_edges;

  always @(negedge core_clk) begin
    status_seen = status;
    if (monitors_on) begin
      if ($isunknown(status) || $isunknown(irq))
        miss($sformatf("status %b or irq %b unknown", status, irq));
      if (wake_active) begin
        if (core_stops != wake_core_stops) begin
          wake_active = 1'b0;
        end else if (status[7] !== wake_heartbeat) begin
          wake_active = 1'b0;
          note_wake(wake_edges);
        end else if (wake_edges > 64) begin
          wake_active = 1'b0;
          miss($sformatf("no gated core_clk edge within 64 edges of the write of event %0d at acq_clk edge %0d (gate enable %b then)",
                         wake_event, wake_edge, status_seen[6]));
        end
      end
    end
  end

  // LINK RECEIVER
  bit          link_rx_on = 1'b0;
  int          link_ready_percent = 100;
  int          link_pause_at = -1;
  bit          link_paused = 1'b0;
  bit          link_reset_active = 1'b0;
  bit          link_reset_asked = 1'b0;
  bit          rx_take = 1'b0;
  logic [7:0]  rx_take_data = '0;
  bit          offer_held = 1'b0;
  logic [7:0]  offer_data = '0;
  logic [7:0]  rx_bytes [12];
  int          rx_count = 0;
  realtime     rx_first_ns = 0;
  bit          resend_expected = 1'b0;
  bit          resent_record = 1'b0;
  logic [7:0]  resend_bytes [12];
  int          resend_count = 0;
  bit [95:0]   received [$];
  int          received_index [$];         // first event of each record, counted since rst_n

  always @(negedge link_clk) begin
    bit ready_next;
    if (!link_rx_on) begin
      link_ready <= 1'b0;
      rx_take = 1'b0;
      offer_held = 1'b0;
    end else begin
      if (link_reset_active && link_valid !== 1'b0)
        miss("link_valid high while the link domain is in reset");
      if (offer_held && !link_reset_asked) begin
        if (link_valid !== 1'b1)
          miss("link_valid fell before its byte was taken");
        else if (link_data !== offer_data)
          miss($sformatf("link_data changed from %02h to %02h before the byte was taken",
                         offer_data, link_data));
      end
      if ($isunknown(link_valid))
        miss("link_valid unknown");
      if (link_pause_at >= 0 && rx_count == link_pause_at) begin
        ready_next = 1'b0;
        link_paused = 1'b1;
      end else begin
        ready_next = rng_link.chance(link_ready_percent);
      end
      link_ready <= ready_next;
      rx_take = link_valid === 1'b1 && ready_next;
      rx_take_data = link_data;
      offer_held = link_valid === 1'b1 && !ready_next;
      offer_data = link_data;
    end
  end

  always @(posedge link_clk) begin
    if (rx_take) begin
      rx_take = 1'b0;
      take_byte(rx_take_data);
    end
  end

  function automatic void take_byte(logic [7:0] data);
    bit [95:0] frame;
    if (rx_count == 0)
      rx_first_ns = $realtime;
    rx_bytes[rx_count] = data;
    rx_count++;
    if (rx_count < 12)
      return;
    rx_count = 0;
    for (int i = 0; i < 12; i++)
      frame[95 - 8*i -: 8] = rx_bytes[i];
    received.push_back(frame);
    received_index.push_back(next_index);
    check_resend(frame);
    check_record(frame, rx_first_ns);
  endfunction

  // The serializer restarts its framing with its link.
  function automatic void link_restart_framing();
    if (rx_count > 0) begin
      resend_expected = 1'b1;
      resend_count = rx_count;
      for (int i = 0; i < 12; i++)
        resend_bytes[i] = rx_bytes[i];
      if (next_index < events.size())
        events[next_index].allow_cut_record = 1'b1;
    end
    rx_count = 0;
    rx_take = 1'b0;
    offer_held = 1'b0;
  endfunction

  function automatic void check_resend(bit [95:0] frame);
    logic [7:0] expect_byte;
    if (!resend_expected)
      return;
    resend_expected = 1'b0;
    resent_record = 1'b1;
    for (int i = 0; i < resend_count; i++) begin
      expect_byte = (i == 0) ? (resend_bytes[0] | 8'h80) : resend_bytes[i];
      if (frame[95 - 8*i -: 8] !== expect_byte)
        miss($sformatf("record after the link reset is not the interrupted one: byte %0d %02h, expected %02h",
                       i, frame[95 - 8*i -: 8], expect_byte));
    end
  endfunction

  // SCOREBOARD
  int next_index = 0;
  int count_whole = 0;
  int count_cut_records = 0;
  int count_markers = 0;
  int count_overflow = 0;
  int count_cut = 0;
  int unflagged_losses = 0;                // events in markers without bit 7 that needed it

  function automatic bit [95:0] expected_frame(bench_event ev, bit cut, int count);
    return model.event_frame(ev.number, ev.timestamp_known ? ev.timestamp : 0, ev.stale, cut,
                             ev.prefix(count), ev.mask, ev.offset);
  endfunction

  // With the timestamp origin unknown (after a reset, before time_sync), the time may differ by
  // a whole number of acq_clk cycles.
  function automatic bit frame_matches(bench_event ev, bit [95:0] got, bit [95:0] wanted);
    bit [47:0] difference;
    if (ev.timestamp_known)
      return got == wanted;
    if (got[95:48] != wanted[95:48])
      return 1'b0;
    difference = got[47:0] - wanted[47:0];
    return difference[8:0] == 0 && difference[47:9] < 48'd1_000_000;
  endfunction

  function automatic void report_record(string text, bench_event ev, bit [95:0] got, bit [95:0] wanted);
    miss($sformatf("%s\n    got      %024h\n    expected %024h", text, got, wanted));
    if (details < DETAIL_LIMIT && ev != null) begin
      details++;
      $display("    %s", ev.describe());
      for (int c = 0; c < 16; c++)
        if (ev.present[c]) begin
          int t0;
          int amp;
          model.fit_channel(ev.mask[c], ev.offset[c], c, t0, amp);
          $display("    model fit chan %2d shape %0d: t0 %0d (1/16 code), amp %0d", c,
                   model.shape_of(c), t0, amp);
        end
    end
  endfunction

  // Events are numbered by their place in the queue, which also numbers the stand-ins.
  function automatic void check_record(bit [95:0] got, realtime first_ns);
    bit         resend_marker;
    bit [7:0]   flags;
    int         number;
    int         count;
    bench_event ev;
    bench_event shown;
    string      text;
    string      stops;
    bit [95:0]  wanted;
    bit         matched;
    bit         cut_seen;
    bit         overflow_seen;

    flags = got[95:88];
    number = int'(got[87:72]);
    resend_marker = resent_record;
    resent_record = 1'b0;
    if (next_index >= events.size()) begin
      report_record($sformatf("record for event %0d, but only %0d windows were opened",
                              number, events.size()), null, got, '0);
      return;
    end
    ev = events[next_index];
    shown = ev.stand_in ? null : ev;
    if (number != (next_index & 16'hffff)) begin
      report_record($sformatf("event number %0d out of order, expected %0d (event %0d)", number,
                              next_index & 16'hffff, next_index), shown, got,
                    ev.stand_in ? '0 : expected_frame(ev, 1'b0, ev.records));
      next_index++;
      return;
    end

    // Marker
    if (flags[5]) begin
      count = int'(got[63:48]);
      count_markers++;
      wanted = model.marker_frame(next_index, count, flags[6], flags[7]);
      if (got != wanted || count == 0 || (!flags[6] && !flags[7]))
        report_record($sformatf("marker for event %0d malformed", next_index), null, got, wanted);
      if (next_index + count > events.size()) begin
        report_record($sformatf("marker covers %0d events from %0d, only %0d were opened",
                                count, next_index, events.size()), null, got, wanted);
        count = events.size() - next_index;
      end
      cut_seen = 1'b0;
      overflow_seen = 1'b0;
      for (int i = 0; i < count; i++) begin
        ev = events[next_index + i];
        shown = ev.stand_in ? null : ev;
        cut_seen |= ev.allow_cut_marker;
        overflow_seen |= ev.allow_overflow;
        if (!((flags[6] && ev.allow_overflow) || (flags[7] && ev.allow_cut_marker)))
          report_record($sformatf("event %0d left inside the marker from %0d (flags %02h) without cause",
                                  next_index + i, next_index, flags), shown, got,
                        ev.stand_in ? '0 : expected_frame(ev, 1'b0, ev.records));
        else if (ev.marker_cut && !flags[7]) begin
          unflagged_losses++;
          if (ev.allow_cut_marker)
            text = "met a stop request but left";
          else
            text = "was lost to overflow";
          stops = "";
          if (!ev.stand_in)
            stops = {", clock stops around it:", stops_around(ev.open_ns)};
          report_record($sformatf("event %0d %s inside the marker of events %0d to %0d with flags %02h, without bit 7%s",
                                  next_index + i, text, next_index, next_index + count - 1, flags,
                                  stops), shown, got,
                        ev.stand_in ? '0 : expected_frame(ev, 1'b0, ev.records));
        end
        ev.delivered = 1'b1;
        ev.first_byte_ns = first_ns;
      end
      if (flags[6] && !overflow_seen)
        report_record($sformatf("marker for event %0d has bit 6, but no event it covers found the FIFO full",
                                next_index), null, got, wanted);
      if (flags[7] && !cut_seen && !resend_marker)
        report_record($sformatf("marker for event %0d has bit 7, but no event it covers was cut",
                                next_index), null, got, wanted);
      if (flags[6])
        count_overflow += count;
      if (flags[7])
        count_cut += count;
      next_index += count;
      return;
    end

    // Event record
    if (ev.stand_in) begin
      report_record($sformatf("event %0d left as a record, but it could only be lost", next_index),
                    null, got, '0);
      next_index++;
      return;
    end
    ev.delivered = 1'b1;
    ev.first_byte_ns = first_ns;
    next_index++;
    if (!flags[7]) begin
      wanted = expected_frame(ev, 1'b0, ev.records);
      if (!ev.allow_whole)
        report_record($sformatf("event %0d arrived whole, a marker was expected", ev.number),
                      ev, got, wanted);
      else if (!frame_matches(ev, got, wanted) && !(ev.has_alternate && got == ev.alternate))
        report_record($sformatf("event %0d differs from the model", ev.number), ev, got, wanted);
      count_whole++;
      return;
    end

    // Cut event record, matched against each prefix of its records in channel order
    count_cut_records++;
    count_cut++;
    if (!ev.allow_cut_record) begin
      report_record($sformatf("event %0d flagged cut without cause", ev.number), ev, got,
                    expected_frame(ev, 1'b1, ev.records));
      return;
    end
    matched = 1'b0;
    for (int k = ev.records; k >= (ev.cut_whole ? ev.records : 1) && !matched; k--)
      matched = frame_matches(ev, got, expected_frame(ev, 1'b1, k));
    if (!matched)
      report_record($sformatf("cut event %0d matches no prefix of its records", ev.number), ev,
                    got, expected_frame(ev, 1'b1, ev.records));
  endfunction

  // Wait for every opened event
  task automatic drain(realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((next_index < events.size() || rx_count != 0 || drive_busy) && $realtime < deadline)
      #(100.0);
    if (next_index < events.size())
      miss($sformatf("%0d events opened, %0d left the block; the first missing is %0d",
                     events.size(), next_index, next_index));
  endtask

  // Exact sequence of markers and events, checked after the scoreboard
  function automatic void expect_sequence(int first_record, string kinds [$], int numbers [$],
                                          int counts [$]);
    bit [95:0] frame;
    for (int i = 0; i < kinds.size(); i++) begin
      if (first_record + i >= received.size()) begin
        miss($sformatf("expected %s %0d not received", kinds[i], numbers[i]));
        continue;
      end
      frame = received[first_record + i];
      if (kinds[i] == "event") begin
        if (frame[93] || frame[95] || int'(frame[87:72]) != numbers[i])
          miss($sformatf("record %0d is %024h, whole event %0d expected", first_record + i,
                         frame, numbers[i]));
      end else begin
        if (!frame[93] || !frame[94] || int'(frame[87:72]) != numbers[i] ||
            int'(frame[63:48]) != counts[i])
          miss($sformatf("record %0d is %024h, overflow marker %0d+%0d expected",
                         first_record + i, frame, numbers[i], counts[i]));
      end
    end
  endfunction

  // APB REQUESTER
  int          apb_asked = 0;
  int          apb_served = 0;
  event        apb_asked_event;
  event        apb_served_event;
  bit          apb_ask_write = 1'b0;
  int          apb_ask_addr = 0;
  logic [31:0] apb_ask_data = '0;
  logic [31:0] apb_answer_data = '0;
  bit          apb_answer_error = 1'b0;
  int          apb_waits = 0;
  int          core_reset_level = 0;        // core domain held in reset by DOMAIN_RESET bit 1

  // One process runs every transfer so that each call site stays small, because Verilator inlines
  // every task call. The completer's outputs are read 1 ns after the falling edge.
  initial forever begin
    int  core_stops_before;
    bit  core_path;
    while (apb_asked <= apb_served)
      @(apb_asked_event);
    core_stops_before = core_stops;
    core_path = apb_ask_addr >= 'h100 && apb_ask_addr < 'h200;
    @(negedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_ask_write;
    apb_paddr <= 12'(apb_ask_addr);
    apb_pwdata <= apb_ask_data;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    apb_waits = 0;
    forever begin
      #1;
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        miss($sformatf("apb_pready unknown at %03h", apb_ask_addr));
      apb_waits++;
      if (apb_waits > 2000) begin
        miss($sformatf("APB access to %03h never completed", apb_ask_addr));
        break;
      end
      @(negedge apb_clk);
    end
    apb_answer_data = apb_prdata;
    apb_answer_error = apb_pslverr === 1'b1;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      miss($sformatf("apb_pslverr unknown at %03h", apb_ask_addr));
    @(posedge apb_clk);
    #1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    // Wait states
    if (apb_ask_addr < 'h100 && apb_waits != 0)
      miss($sformatf("APB access to %03h took %0d wait states, none allowed", apb_ask_addr,
                     apb_waits));
    if (core_path && core_reset_level != 0 && apb_waits != 0)
      miss($sformatf("APB access to %03h with the core reset bit set took %0d wait states, none allowed",
                     apb_ask_addr, apb_waits));
    if (core_path && core_stops == core_stops_before && core_run && core_reset_level == 0 &&
        apb_waits > APB_CORE_WAITS)
      miss($sformatf("APB access to %03h took %0d apb_clk cycles, limit %0d", apb_ask_addr,
                     apb_waits, APB_CORE_WAITS));
    apb_served++;
    -> apb_served_event;
  end

  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int ticket;
    apb_ask_write = write;
    apb_ask_addr = addr;
    apb_ask_data = wdata;
    apb_asked++;
    ticket = apb_asked;
    -> apb_asked_event;
    while (apb_served < ticket)
      @(apb_served_event);
    rdata = apb_answer_data;
    error = apb_answer_error;
  endtask

  task automatic reg_write(int addr, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, addr, data, unused, error);
    if (error)
      miss($sformatf("write of %08h to %03h completed with apb_pslverr", data, addr));
  endtask

  task automatic reg_read(int addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, '0, data, error);
    if (error)
      miss($sformatf("read of %03h completed with apb_pslverr", addr));
    if ($isunknown(data))
      miss($sformatf("read of %03h returned %h", addr, data));
  endtask

  task automatic reg_check(int addr, logic [31:0] wanted, logic [31:0] field_mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & field_mask) !== (wanted & field_mask))
      miss($sformatf("%s: %03h reads %08h, expected %08h in %08h", what, addr, data, wanted,
                     field_mask));
  endtask

  task automatic expect_slverr(bit write, int addr, logic [31:0] data, string what);
    logic [31:0] unused;
    bit          error;
    apb_access(write, addr, data, unused, error);
    if (!error)
      miss($sformatf("%s: %s of %03h completed without apb_pslverr", what,
                     write ? "write" : "read", addr));
  endtask

  // CONFIGURATION AND TABLES
  logic [31:0] level_01 = 32'h0300_0100;
  logic [31:0] level_23 = 32'h0a00_0600;
  logic [31:0] shape_select = '0;
  logic [7:0]  fit_lead = 8'd4;
  bit          need_cmap [int];
  bit          need_gain [int];
  bit          need_walk [int];
  real         shape_rise [4] = '{2.0, 4.0, 8.0, 6.0};
  real         shape_decay [4] = '{30.0, 40.0, 40.0, 25.0};
  int          table_words_loaded = 0;

  // Settings, written only while the block is idle
  task automatic configure();
    reg_write(ADDR_WINDOW, window_cycles);
    reg_write(ADDR_LEVEL_01, level_01);
    reg_write(ADDR_LEVEL_23, level_23);
    reg_write(ADDR_SHAPE_SELECT, shape_select);
    reg_write(ADDR_FIT_LEAD, fit_lead);
    set_model();
  endtask

  function automatic void set_model();
    model.level[0] = int'(level_01[11:0]);
    model.level[1] = int'(level_01[27:16]);
    model.level[2] = int'(level_23[11:0]);
    model.level[3] = int'(level_23[27:16]);
    for (int c = 0; c < 16; c++)
      model.shape[c] = int'(shape_select[2*c +: 2]);
    model.fit_lead = int'(fit_lead);
  endfunction

  function automatic void fill_model_tables();
    for (int sh = 0; sh < 4; sh++)
      model.make_template(sh, shape_rise[sh], shape_decay[sh]);
    for (int w = 0; w < 1024; w++)
      model.cmap[w] = cmap_word(w, table_salt);
    for (int n = 0; n < 256; n++) begin
      model.gain[n] = gain_word(n, table_salt);
      model.walk[n] = walk_word(n, table_salt);
    end
    need_cmap.delete();
    need_gain.delete();
    need_walk.delete();
  endfunction

  // Table words read for the first count records of an event
  function automatic void note_needs(bench_event ev, int count);
    bit [15:0] present;
    int        t0;
    int        amp;
    int        weight [4];
    longint    sum_e;
    longint    sum_x;
    longint    sum_y;
    int        x;
    int        y;
    bit [95:0] frame;

    weight = '{0, 21, 42, 63};
    present = ev.prefix(count);
    sum_e = 0;
    sum_x = 0;
    sum_y = 0;
    for (int c = 0; c < 16; c++)
      if (present[c]) begin
        model.fit_channel(ev.mask[c], ev.offset[c], c, t0, amp);
        sum_e += amp;
        sum_x += longint'(amp) * weight[c % 4];
        sum_y += longint'(amp) * weight[c / 4];
      end
    x = (sum_e == 0) ? 0 : int'(sum_x / sum_e);
    y = (sum_e == 0) ? 0 : int'(sum_y / sum_e);
    need_cmap[(64 * y + x) / 4] = 1'b1;
    frame = model.event_frame(0, 0, 1'b0, 1'b0, present, ev.mask, ev.offset);
    if (frame[71:64] != 8'd255)
      need_gain[int'(frame[71:64])] = 1'b1;
    need_walk[int'(frame[63:56])] = 1'b1;
  endfunction

  function automatic void note_event_needs(bench_event ev);
    if (ev.prefix_tables)
      for (int k = 1; k <= ev.records; k++)
        note_needs(ev, k);
    else if (ev.records > 0)
      note_needs(ev, ev.records);
  endfunction

  task automatic load_table_words(int table_select, bit need [int], int base);
    int next_address;
    next_address = -1;
    reg_write(ADDR_TABLE_SELECT, table_select);
    foreach (need[word]) begin
      if (word < base || word >= base + 512)
        continue;
      if (word - base != next_address)
        reg_write(ADDR_TABLE_ADDR, word - base);
      case (table_select)
        TABLE_GAIN: reg_write(ADDR_TABLE_DATA, model.gain[word]);
        TABLE_WALK: reg_write(ADDR_TABLE_DATA, model.walk[word]);
        default:    reg_write(ADDR_TABLE_DATA, model.cmap[word]);
      endcase
      table_words_loaded++;
      next_address = word - base + 1;
    end
  endtask

  task automatic load_needs();
    load_table_words(TABLE_CMAP_LOW, need_cmap, 0);
    load_table_words(TABLE_CMAP_HIGH, need_cmap, 512);
    load_table_words(TABLE_GAIN, need_gain, 0);
    load_table_words(TABLE_WALK, need_walk, 0);
    need_cmap.delete();
    need_gain.delete();
    need_walk.delete();
  endtask

  // Model tables by broadcast
  task automatic load_shapes(bit [3:0] shapes);
    reg_write(ADDR_TABLE_SELECT, TABLE_BROADCAST);
    for (int sh = 0; sh < 4; sh++) begin
      if (!shapes[sh])
        continue;
      reg_write(ADDR_TABLE_ADDR, sh * 128);
      for (int bin = 0; bin < 128; bin++)
        reg_write(ADDR_TABLE_DATA, model.model_table[sh * 128 + bin]);
      table_words_loaded += 128;
    end
  endtask

  function automatic bit [3:0] shapes_in_use();
    bit [3:0] used;
    used = '0;
    for (int c = 0; c < 16; c++)
      used[shape_select[2*c +: 2]] = 1'b1;
    return used;
  endfunction

  function automatic bench_event plan_event(bit [15:0] channels, int records, real amp_low,
                                            real amp_high);
    bench_event planned;
    for (int attempt = 0; attempt < 50; attempt++) begin
      planned = build_event(model, rng, channels, window_cycles, amp_low, amp_high, 40.0,
                            rng.chance(50), 0);
      if (records == 0 || planned.records == records)
        break;
    end
    return planned;
  endfunction

  // READINESS
  longint last_ready_edge = 0;

  // Edges of a domain's clock are counted from the reference time, the first edge counting 1.
  task automatic acq_ready_cycles(string what);
    int edges;
    edges = 0;
    forever begin
      @(posedge acq_clk);
      edges++;
      @(negedge acq_clk);
      if (acq_stop_ack === 1'b0 || edges > 64)
        break;
    end
    last_ready_edge = acq_edges;
    if (acq_stop_ack !== 1'b0)
      miss({what, ": acq_stop_ack still high"});
    else
      note_ready(what, edges);
  endtask

  task automatic core_ready_cycles(string what);
    int edges;
    edges = 0;
    forever begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
      if (status[0] === 1'b1 || edges > 64)
        break;
    end
    if (status[0] !== 1'b1)
      miss({what, ": status[0] still low"});
    else
      note_ready(what, edges);
  endtask

  task automatic link_ready_cycles(string what);
    int edges;
    edges = 0;
    forever begin
      @(posedge link_clk);
      edges++;
      @(negedge link_clk);
      if (link_valid === 1'b1 || edges > 64)
        break;
    end
    if (link_valid !== 1'b1)
      miss({what, ": link_valid still low with a record waiting"});
    else
      note_ready(what, edges);
  endtask

  // STATUS holds synchronized copies, so it is polled for a few APB cycles.
  task automatic status_settles(logic [4:0] wanted, logic [4:0] field_mask, string what);
    logic [31:0] data;
    for (int k = 0; k < 8; k++) begin
      reg_read(ADDR_STATUS, data);
      if ((data[4:0] & field_mask) === (wanted & field_mask))
        return;
    end
    miss($sformatf("%s: STATUS reads %02h, expected %02h in %02h", what, data[4:0], wanted,
                   field_mask));
  endtask

  task automatic wait_ack(logic value, string what);
    realtime deadline;
    deadline = $realtime + 2000.0;
    while (acq_stop_ack !== value && $realtime < deadline)
      @(negedge acq_clk);
    if (acq_stop_ack !== value)
      miss($sformatf("%s: acq_stop_ack did not become %b", what, value));
  endtask

  task automatic wait_core_ready(logic value, string what);
    realtime deadline;
    deadline = $realtime + 400 * core_period;
    while (status[0] !== value && $realtime < deadline)
      @(negedge core_clk);
    if (status[0] !== value)
      miss($sformatf("%s: status[0] did not become %b", what, value));
  endtask

  // STARTUP
  task automatic bench_start();
    real phase [5];
    foreach (phase[i])
      phase[i] = rng.uniform(0.0, 1.0);
    branches_left = 5;
    fork
      begin #(phase[0] * acq_period);  acq_run = 1'b1;  branches_left--; end
      begin #(phase[1] * core_period); core_run = 1'b1; branches_left--; end
      begin #(phase[2] * link_period); link_run = 1'b1; branches_left--; end
      begin #(phase[3] * apb_period);  apb_run = 1'b1;  branches_left--; end
      begin #(phase[4] * test_period); test_run = 1'b1; branches_left--; end
    join_none
    wait (branches_left == 0);
    #(rng.uniform(300.0, 400.0));
    rst_n = 1'b1;
    branches_left = 3;
    fork
      begin acq_ready_cycles("acq after rst_n"); branches_left--; end
      begin core_ready_cycles("core after rst_n"); branches_left--; end
      begin repeat (READY_CYCLES) @(posedge apb_clk); branches_left--; end
    join_none
    wait (branches_left == 0);
    monitors_on = 1'b1;
    link_rx_on = 1'b1;
    check_id();
    check_cleared("after rst_n");
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'h4d5601 || id[7:0] < 2 || id[7:0] > 4)
      miss($sformatf("ID reads %08h", id));
    else
      lanes = int'(id[7:0]);
  endtask

  // Counters and interrupt status against what the link delivered
  logic [2:0] irq_enable = '0;

  task automatic set_irq_enable(logic [2:0] enable);
    irq_enable = enable;
    reg_write(ADDR_IRQ_ENABLE, enable);
  endtask

  task automatic check_counters(string what);
    logic [2:0] irq_wanted;
    reg_check(ADDR_EVENTS_WHOLE, count_whole, '1, {what, ": EVENTS_WHOLE"});
    reg_check(ADDR_EVENTS_OVERFLOW, count_overflow, '1, {what, ": EVENTS_OVERFLOW"});
    reg_check(ADDR_EVENTS_CUT, count_cut, '1, {what, ": EVENTS_CUT"});
    irq_wanted = {count_whole + count_cut_records > 0, count_cut > 0, count_overflow > 0};
    reg_check(ADDR_IRQ_STATUS, {29'd0, irq_wanted}, 32'h7, {what, ": IRQ_STATUS"});
    if (irq !== |(irq_wanted & irq_enable))
      miss($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq, irq_wanted,
                     irq_enable));
    if (status[4] !== (count_overflow > 0) || status[5] !== (count_cut > 0))
      miss($sformatf("%s: status[5:4] %b%b with %0d cut and %0d overflow events", what,
                     status[5], status[4], count_cut, count_overflow));
  endtask

  function automatic void summary(string what);
    $display("SUMMARY %s: %0d events opened, %0d whole, %0d cut records, %0d markers (%0d overflow, %0d cut events), %0d table words loaded",
             what, events.size(), count_whole, count_cut_records, count_markers, count_overflow,
             count_cut, table_words_loaded);
  endfunction

  // RUN: SUSTAINED WORKLOAD
  task automatic run_workload();
    int          bursts;
    bench_event  first [$];
    bench_event  second [$];
    realtime     start_ns;
    real         interval_sum;
    real         fit_cycles;
    realtime     busy_from;

    bursts = 24;
    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    for (int b = 0; b < bursts; b++) begin
      first.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));
      second.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));
      note_event_needs(first[b]);
      note_event_needs(second[b]);
    end
    load_shapes(shapes_in_use());
    load_needs();
    link_ready_percent = 100;
    pulse_time_sync();

    // Bursts of two events back to back
    start_ns = $realtime + 100.0;
    busy_from = start_ns;
    for (int b = 0; b < bursts; b++) begin
      #(start_ns + b * BURST_CORE_CYCLES * core_period - $realtime);
      drive(first[b]);
      wait_acq_edge(first[b].open_edge + window_cycles + 10);
      drive(second[b]);
    end
    drain(20000.0);

    interval_sum = 0.0;
    for (int b = 0; b < bursts; b++)
      interval_sum += (second[b].first_byte_ns - first[b].first_byte_ns) / core_period;
    fit_cycles = interval_sum / bursts / 6.0;
    check_counters("workload");
    if (count_markers != 0 || count_cut != 0)
      miss("the workload lost events");
    summary("workload");
    $display("FIGURE fit_cycles %0.2f", fit_cycles);
    $display("FIGURE workload_from_ns %0d", longint'(busy_from));
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
  endtask

  // RUN: STOPS AND RESTARTS
  function automatic void plan_stops(int count, realtime from_ns, realtime to_ns, real shortest,
                                     real longest, ref realtime times [$], ref real lengths [$]);
    realtime slot;
    slot = (to_ns - from_ns) / count;
    for (int i = 0; i < count; i++) begin
      lengths.push_back(rng.uniform(shortest, longest));
      times.push_back(from_ns + i * slot + rng.uniform(0.0, slot - lengths[i] - 200.0));
    end
  endfunction

  task automatic acq_hold();
    stop_want = 1'b1;
    while (acq_stop_req !== 1'b1 || acq_stop_ack !== 1'b1)
      @(negedge acq_clk);
  endtask

  task automatic acq_release();
    int restarts;
    restarts = acq_restarts;
    stop_want = 1'b0;
    while (acq_restarts <= restarts)
      @(negedge acq_clk);
  endtask

  task automatic acq_stop_cycle(real length_ns);
    acq_hold();
    #(rng_stop.uniform(0.0, acq_period));
    log_clock_stop("acq_clk", length_ns);
    acq_run = 1'b0;
    #(length_ns);
    acq_run = 1'b1;
    repeat (rng_stop.range(1, 4))
      @(posedge acq_clk);
    acq_release();
  endtask

  task automatic core_stop_cycle(real length_ns);
    log_clock_stop("core_clk", length_ns);
    core_run = 1'b0;
    core_stops++;
    #(length_ns);
    core_run = 1'b1;
    core_ready_cycles("core restart");
  endtask

  // The link side freezes, so the byte on offer at the stop is on offer at the restart.
  task automatic link_stop_cycle(real length_ns);
    logic       valid_before;
    logic [7:0] data_before;
    log_clock_stop("link_clk", length_ns);
    link_run = 1'b0;
    link_stops++;
    #(0.5);
    valid_before = link_valid;
    data_before = link_data;
    #(length_ns);
    if (link_valid !== valid_before || (valid_before === 1'b1 && link_data !== data_before))
      miss("link outputs changed while link_clk was stopped");
    link_run = 1'b1;
  endtask

  task automatic stop_series(int which, realtime times [$], real lengths [$]);
    for (int i = 0; i < times.size(); i++) begin
      if ($realtime < times[i])
        #(times[i] - $realtime);
      if (which == 1)
        core_stop_cycle(lengths[i]);
      else
        link_stop_cycle(lengths[i]);
    end
  endtask

  // Stop request in a chosen row of an event: its first hits, a row inside its hits, the last
  // edge of its window, the first edge after it, or a cycle of its record writes
  function automatic int stop_row(bench_random source, bench_event target);
    case (source.range(0, 4))
      0:       return 0;
      1:       return source.range(1, target.last_row > 1 ? target.last_row : 1);
      2:       return target.window - 1;
      3:       return target.window;
      default: return target.window + source.range(1, 8);
    endcase
  endfunction

  task automatic request_at_row(bench_event target, int row);
    if (row <= target.last_row) begin
      aim_event = target;
      aim_row = row;
    end
    while (!stop_want && !target.finished)
      @(posedge acq_clk);
    aim_event = null;
    if (!stop_want && target.number >= 0)
      wait_acq_edge(target.open_edge + row - 1);
    stop_want = 1'b1;
  endtask

  // A request withdrawn a few edges after it is taken. The clock keeps running.
  task automatic acq_quick_stop(int delay);
    quick_delay = delay;
    quick_pending = 1'b1;
    stop_want = 1'b1;
    while (quick_pending || quick_watch || stop_taken)
      @(negedge acq_clk);
  endtask

  task automatic acq_quick_stop_at_row(bench_event target, int row, int delay);
    quick_delay = delay;
    quick_pending = 1'b1;
    request_at_row(target, row);
    while (quick_pending || quick_watch || stop_taken)
      @(negedge acq_clk);
  endtask

  // Half of the acquisition stop requests go out with a chosen row of a chosen event, the other
  // half at random times in a burst. Every third stop is preceded, one burst earlier, by a request
  // that is withdrawn before acq_stop_ack rises.
  task automatic acq_stop_series(bench_event first [$], bench_event second [$], realtime start_ns,
                                 real lengths [$]);
    realtime    burst_ns;
    int         burst;
    int         row;
    bench_event target;

    burst_ns = BURST_CORE_CYCLES * core_period;
    for (int i = 0; i < lengths.size(); i++) begin
      burst = (i * first.size()) / lengths.size() + 1;
      if (i % 3 == 2) begin
        target = rng_quick.chance(50) ? first[burst - 1] : second[burst - 1];
        row = stop_row(rng_quick, target);
        if ($realtime < start_ns + (burst - 1) * burst_ns - 200.0)
          #(start_ns + (burst - 1) * burst_ns - 200.0 - $realtime);
        acq_quick_stop_at_row(target, row, rng_quick.range(0, 2));
      end

      if (i % 2 == 1) begin
        if ($realtime < start_ns + burst * burst_ns)
          #(start_ns + burst * burst_ns - $realtime + rng_stop.uniform(0.0, burst_ns - lengths[i] - 1500.0));
        acq_stop_cycle(lengths[i]);
        continue;
      end

      target = rng_stop.chance(50) ? first[burst] : second[burst];
      row = stop_row(rng_stop, target);
      if ($realtime < start_ns + burst * burst_ns - 200.0)
        #(start_ns + burst * burst_ns - 200.0 - $realtime);
      request_at_row(target, row);
      acq_stop_cycle(lengths[i]);
    end
  endtask

  // Table words for every set of rows that a stop request may leave to an event
  function automatic void note_row_prefix_needs(bench_event ev);
    for (int rows = 1; rows <= ev.last_row + 1; rows++) begin
      ev.derive(rows);
      note_needs(ev, ev.records);
    end
    ev.derive(ev.window);
  endfunction

  task automatic run_stop_restart();
    int         bursts;
    bench_event first [$];
    bench_event second [$];
    bench_event last_event;
    realtime    start_ns;
    realtime    end_ns;
    realtime    core_times [$];
    realtime    link_times [$];
    real        acq_lengths [$];
    real        core_lengths [$];
    real        link_lengths [$];

    bursts = int'(40000 * core_period / (BURST_CORE_CYCLES * core_period));
    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    for (int b = 0; b < bursts; b++) begin
      first.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));
      second.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));

      // Every event must arrive once or be flagged cut, so one lost to overflow must share a
      // marker that has bit 7.
      first[b].allow_overflow = 1'b1;
      second[b].allow_overflow = 1'b1;
      first[b].marker_cut = 1'b1;
      second[b].marker_cut = 1'b1;
      note_row_prefix_needs(first[b]);
      note_row_prefix_needs(second[b]);
    end
    last_event = plan_event(rng.channels(3), 3, 1500.0, 9000.0);
    note_event_needs(last_event);
    load_shapes(shapes_in_use());
    load_needs();
    link_ready_percent = 90;
    pulse_time_sync();

    start_ns = $realtime + 100.0;
    end_ns = start_ns + 40000 * core_period;
    for (int i = 0; i < 30; i++)
      acq_lengths.push_back(rng.uniform(100.0, 2000.0));
    plan_stops(30, start_ns + 1000.0, end_ns - 2000.0, 50.0, 1000.0, core_times, core_lengths);
    plan_stops(30, start_ns + 1000.0, end_ns - 2000.0, 100.0, 2000.0, link_times, link_lengths);
    stops_anywhere = 1'b1;
    branches_left = 4;
    fork
      begin
        for (int b = 0; b < bursts; b++) begin
          if ($realtime < start_ns + b * BURST_CORE_CYCLES * core_period)
            #(start_ns + b * BURST_CORE_CYCLES * core_period - $realtime);
          drive(first[b]);
          wait_acq_edge(first[b].open_edge + window_cycles + 10);
          drive(second[b]);
        end
        branches_left--;
      end
      begin acq_stop_series(first, second, start_ns, acq_lengths); branches_left--; end
      begin stop_series(1, core_times, core_lengths); branches_left--; end
      begin stop_series(2, link_times, link_lengths); branches_left--; end
    join_none
    wait (branches_left == 0);

    // A last event reports any loss still pending
    #(5000.0);
    link_ready_percent = 100;
    drive(last_event);
    drain(40000.0);
    if (acq_restarts != 30 || core_stops != 30 || link_stops != 30)
      miss($sformatf("stops done: acq %0d, core %0d, link %0d", acq_restarts, core_stops,
                     link_stops));
    check_counters("stop_restart");
    summary("stop_restart");
    $display("stops: 30 of each clock over %0d core cycles", longint'((end_ns - start_ns) / core_period));
    foreach (stop_kinds[kind])
      $display("acq_clk stop requests taken %s: %0d", kind, stop_kinds[kind]);
    $display("stop requests withdrawn before acq_stop_ack rose: %0d, after: %0d", quick_taken,
             quick_late);
    foreach (quick_kinds[kind])
      $display("withdrawn stop requests taken %s: %0d", kind, quick_kinds[kind]);
    if (quick_taken < 5)
      miss($sformatf("only %0d stop requests withdrawn before acq_stop_ack rose", quick_taken));
    $display("events whose first hits came after a stop request was taken: %0d", refused_events);
    $display("events lost inside markers with bit 6 alone: %0d", unflagged_losses);
    $display("wake measured %0d times, readiness %0d times", wake_samples, ready_samples);
    $display("FIGURE wake_cycles %0d", wake_max);
    $display("FIGURE ready_cycles %0d", ready_max);
  endtask

  // RUN: EACH DOMAIN RESET ALONE
  function automatic void mark_in_flight();
    for (int i = next_index; i < events.size(); i++)
      events[i].allow_cut_marker = 1'b1;
  endfunction

  // Acquisition reset request
  task automatic acq_reset_request();
    reg_write(ADDR_DOMAIN_RESET, 32'h1);
    timestamp_known = 1'b0;
    stale_state = 1'b1;
    wake_edge_queue.delete();
    wake_number_queue.delete();
  endtask

  task automatic acq_domain_reset(bench_event hit_event, bench_event after_event, int delay_edges);
    // Reset in the window's tail or the record writes
    drive(hit_event);
    wait_acq_edge(hit_event.open_edge + delay_edges);
    hit_event.allow_cut_marker = 1'b1;
    hit_event.allow_cut_record = 1'b1;
    acq_reset_request();
    wait_ack(1'b1, "acq reset");
    status_settles(5'h01, 5'h07, "acq reset");

    // Hits presented in reset open no window
    ignored_hits = 1'b1;
    repeat (rng.range(8, 20))
      @(posedge acq_clk);
    ignored_hits = 1'b0;
    @(posedge acq_clk);
    if (acq_stop_ack !== 1'b1)
      miss("acq_stop_ack fell while DOMAIN_RESET bit 0 is set");

    // A hit in the first cycle the domain accepts
    drives_asked++;
    drive_queue.push_back(after_event);
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    acq_ready_cycles("acq domain reset release");
    while (drives_done < drives_asked)
      @(drive_finished);
    if (after_event.number < 0 || after_event.open_edge != last_ready_edge + 1)
      miss("no window opened in the first cycle after the acquisition reset");
    #(2000.0);
    pulse_time_sync();
    status_settles(5'h00, 5'h17, "after the acq reset and time_sync");
  endtask

  task automatic core_domain_reset(bench_event first_event, bench_event second_event,
                                   bench_event held_event, int delay_cycles);
    // Lanes idle first
    drain(20000.0);
    #(2000.0);
    reg_write(ADDR_TABLE_SELECT, TABLE_WALK);
    reg_write(ADDR_TABLE_ADDR, 32'h21);
    drive(first_event);
    wait_acq_edge(first_event.open_edge + window_cycles + 10);
    drive(second_event);
    repeat (delay_cycles)
      @(posedge core_clk);

    // Reset with records in the lanes
    mark_in_flight();
    core_reset_level = 1;
    reg_write(ADDR_DOMAIN_RESET, 32'h2);
    wait_core_ready(1'b0, "core reset");
    @(negedge core_clk);
    if (status[6] !== 1'b1)
      miss("core clock gate closed during a core domain reset");

    // The core answers nothing while in reset
    expect_slverr(1'b1, ADDR_TABLE_ADDR, 32'h1a5, "core in reset");
    expect_slverr(1'b0, ADDR_EVENTS_WHOLE, '0, "core in reset");
    status_settles(5'h02, 5'h07, "core reset");

    // Event arriving during the reset
    drive(held_event);
    repeat (rng.range(20, 60))
      @(posedge core_clk);

    // First access right after the clearing write
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    core_reset_level = 0;
    branches_left = 2;
    fork
      begin core_ready_cycles("core domain reset release"); branches_left--; end
      begin reg_check(ADDR_EVENTS_WHOLE, 32'h0, '1, "first access after the core reset"); branches_left--; end
    join_none
    wait (branches_left == 0);
    irq_enable = '0;

    // Cut markers for the destroyed events may already have set IRQ_STATUS bit 1
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h5, "IRQ_STATUS after the core reset");
    reg_check(ADDR_TABLE_ADDR, 32'h0, 32'h1ff, "TABLE_ADDR after the core reset");
    reg_check(ADDR_TABLE_SELECT, 32'h0, 32'h107, "TABLE_SELECT after the core reset");
    reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after the core reset");
  endtask

  task automatic link_domain_reset(int pause_at);
    realtime deadline;

    // Link held at a byte of a waiting record, then reset
    link_pause_at = pause_at;
    link_paused = 1'b0;
    while (link_paused != 1'b1 || link_valid !== 1'b1)
      @(negedge link_clk);
    repeat (rng.range(1, 4))
      @(posedge link_clk);
    link_reset_asked = 1'b1;
    reg_write(ADDR_DOMAIN_RESET, 32'h4);
    deadline = $realtime + 2000.0;
    while (link_valid !== 1'b0 && $realtime < deadline)
      @(negedge link_clk);
    if (link_valid !== 1'b0)
      miss("link_valid still high with DOMAIN_RESET bit 2 set");
    link_reset_active = 1'b1;
    link_restart_framing();
    status_settles(5'h04, 5'h07, "link reset");
    link_pause_at = -1;
    link_ready_percent = 100;
    repeat (10)
      @(posedge link_clk);
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    link_reset_active = 1'b0;
    link_reset_asked = 1'b0;
    link_ready_cycles("link domain reset release");
  endtask

  // A status bit that follows another domain, counted in core_clk edges from its cause while the
  // gate stays closed
  task automatic status_follows(int index, logic value, longint cause_edge, string what);
    while (status[index] !== value && core_edges - cause_edge < STATUS_FOLLOW_CYCLES) begin
      @(negedge core_clk);
      if (status[6] !== 1'b0)
        miss({what, ": core clock gate opened with nothing in flight"});
    end
    if (status[index] !== value)
      miss($sformatf("%s: status[%0d] still %b %0d core_clk edges later, gate enable %b", what,
                     index, status[index], core_edges - cause_edge, status[6]));
  endtask

  // The acquisition reset asserts as acq_stop_ack rises and releases before it falls. The link
  // reset shows only in STATUS, which lags it by at least two apb_clk edges.
  task automatic idle_domain_resets();
    drain(20000.0);
    check_gate_closes("before the idle domain resets");

    // Acquisition
    acq_reset_request();
    wait_ack(1'b1, "acq reset with the core idle");
    status_follows(1, 1'b1, core_edges_at_acq_edge, "acq reset with the core idle");
    status_settles(5'h01, 5'h07, "acq reset with the core idle");
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    acq_ready_cycles("acq reset release with the core idle");
    status_follows(1, 1'b0, core_edges_at_acq_edge, "acq reset release with the core idle");

    // Link
    reg_write(ADDR_DOMAIN_RESET, 32'h4);
    link_reset_active = 1'b1;
    status_settles(5'h04, 5'h07, "link reset with the core idle");
    status_follows(2, 1'b1, core_edges, "link reset with the core idle");
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    link_reset_active = 1'b0;
    status_settles(5'h00, 5'h07, "link reset release with the core idle");
    status_follows(2, 1'b0, core_edges, "link reset release with the core idle");
    if (status[6] !== 1'b0)
      miss("core clock gate open after the idle domain resets");
  endtask

  // A core reset that meets markers of a long run of lost events in the core. With the link down
  // the block holds STORED_EVENTS one-record events: four in the output FIFO, two in the combiner
  // (the first of them in the framer), one in the dispatcher and eight in the record FIFO, and
  // every record that leaves moves the rest one place on. After ten records the run's first marker
  // is second in the combiner, and a stop request keeps the second in the builder. After nine, with
  // no stop, two events fill the combiner and the run's two markers wait in the dispatcher, the
  // first in its message register and the second in its entry register.
  task automatic core_reset_in_long_run(int sent, int run_hits, bit held, string what);
    bench_event fill [$];
    bench_event later [$];
    bench_event destroyed;
    int         stored_lost;
    int         run_lost;
    int         first_flood;
    int         last_flood;
    int         first_record;
    int         reset_record;
    int         covering;
    int         lost;
    int         numbers [$];
    int         counts [$];
    bit         cut_flags [$];
    int         count;
    int         whole;
    int         overflow;
    int         cut;
    bit [95:0]  frame;
    bit [95:0]  wanted;
    string      text;
    realtime    deadline;

    stored_lost = STORED_EVENTS - 4 - sent;
    run_lost = held ? 65535 : run_hits;

    window_cycles = 1;
    reg_write(ADDR_WINDOW, window_cycles);
    for (int k = 0; k < STORED_EVENTS + 3; k++) begin
      bench_event single;
      single = new(window_cycles);
      single.place(0, rng.range(0, 15), rng.range(0, 7), rng.range(0, 31));
      note_event_needs(single);
      if (k < STORED_EVENTS)
        fill.push_back(single);
      else
        later.push_back(single);
    end
    load_needs();

    // Events destroyed with the markers
    for (int k = STORED_EVENTS - stored_lost; k < STORED_EVENTS; k++) begin
      fill[k].allow_whole = 1'b0;
      fill[k].allow_cut_marker = 1'b1;
    end
    flood_lost = new(window_cycles);
    flood_lost.stand_in = 1'b1;
    flood_lost.allow_whole = 1'b0;
    flood_lost.allow_overflow = 1'b1;
    destroyed = new(window_cycles);
    destroyed.stand_in = 1'b1;
    destroyed.allow_whole = 1'b0;
    destroyed.allow_cut_marker = 1'b1;

    // Storage filled with the link down
    link_run = 1'b0;
    first_record = received.size();
    foreach (fill[k]) begin
      drive(fill[k]);
      wait_acq_edge(fill[k].open_edge + 100);
    end

    // The core can take nothing while the storage is full. Its clock is stopped during the flood,
    // which more than halves the process time that the flood adds.
    core_run = 1'b0;
    core_stops++;
    first_flood = events.size();
    flood_left = run_hits;
    while (flood_left > 0)
      @(flood_finished or posedge acq_clk);
    last_flood = events.size() - 1;
    for (int k = first_flood; k < first_flood + run_lost; k++)
      events[k] = destroyed;
    core_run = 1'b1;

    // One record out frees an entry for the run's first marker. A stop then keeps the second
    // marker in the builder until after the reset, since the dispatcher would otherwise hold it.
    if (held) begin
      link_run = 1'b1;
      deadline = $realtime + 20000.0;
      while (received.size() < first_record + 1 && $realtime < deadline)
        @(negedge link_clk);
      link_run = 1'b0;
      #(2000.0);
      acq_hold();
    end

    // Link down again with the markers in the core
    link_run = 1'b1;
    deadline = $realtime + 40000.0;
    while (received.size() < first_record + sent && $realtime < deadline)
      @(negedge link_clk);
    link_run = 1'b0;
    reset_record = received.size();
    if (reset_record != first_record + sent)
      miss($sformatf("%s: %0d records left before the reset, %0d expected", what,
                     reset_record - first_record, sent));
    #(8000.0);

    // Core reset
    core_reset_level = 1;
    reg_write(ADDR_DOMAIN_RESET, 32'h2);
    wait_core_ready(1'b0, what);
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    core_reset_level = 0;
    core_ready_cycles({what, ", release"});
    irq_enable = '0;

    // Rest of the run and later events
    link_run = 1'b1;
    if (held) begin
      acq_release();
      deadline = $realtime + 30000.0;
      while (next_index <= last_flood && $realtime < deadline)
        #(100.0);
    end
    foreach (later[k]) begin
      drive(later[k]);
      wait_acq_edge(later[k].open_edge + 40);
    end
    drain(30000.0);

    // Expected records from the reset on: the events then in the output FIFO, gap markers for the
    // destroyed events and markers, the rest of the run and the later events
    for (int k = STORED_EVENTS - stored_lost - 4; k < STORED_EVENTS - stored_lost; k++) begin
      numbers.push_back(fill[k].number);
      counts.push_back(0);
      cut_flags.push_back(1'b0);
    end
    lost = stored_lost + run_lost;
    for (int first = fill[STORED_EVENTS - stored_lost].number; lost > 0; first += 65535) begin
      numbers.push_back(first);
      counts.push_back(lost > 65535 ? 65535 : lost);
      cut_flags.push_back(1'b1);
      lost -= 65535;
    end
    if (run_hits > run_lost) begin
      numbers.push_back(first_flood + run_lost);
      counts.push_back(run_hits - run_lost);
      cut_flags.push_back(1'b0);
    end
    foreach (later[k]) begin
      numbers.push_back(later[k].number);
      counts.push_back(0);
      cut_flags.push_back(1'b0);
    end

    text = "";
    for (int r = reset_record; r < received.size(); r++)
      if (received[r][93])
        text = {text, $sformatf(" %0d+%0d (flags %02h)", int'(received[r][87:72]),
                                int'(received[r][63:48]), received[r][95:88])};
    $display("%s: events %0d to %0d lost, %0d records sent before the reset, markers after it:%s",
             what, first_flood, last_flood, reset_record - first_record, text);
    foreach (numbers[i]) begin
      if (reset_record + i >= received.size()) begin
        miss($sformatf("%s: record %0d of event %0d not received", what, i, numbers[i]));
        continue;
      end
      frame = received[reset_record + i];
      if (counts[i] == 0) begin
        if (frame[95:93] != 3'b000 || int'(frame[87:72]) != (numbers[i] & 16'hffff))
          miss($sformatf("%s: record %0d is %024h, whole event %0d expected", what, i, frame,
                         numbers[i]));
      end else begin
        wanted = model.marker_frame(numbers[i], counts[i], !cut_flags[i], cut_flags[i]);
        if (frame != wanted)
          miss($sformatf("%s: marker %0d\n    got      %024h\n    expected %024h", what, i,
                         frame, wanted));
      end
    end
    if (received.size() != reset_record + numbers.size())
      miss($sformatf("%s: %0d records after the reset, %0d expected", what,
                     received.size() - reset_record, numbers.size()));

    // The destroyed markers were not sent
    for (int first = first_flood; first < first_flood + run_lost; first += 65535) begin
      covering = -1;
      foreach (received[r])
        if (received_index[r] <= first)
          covering = r;
      if (covering < 0 || received[covering][95:93] != 3'b101)
        miss($sformatf("%s: event %0d, first of a destroyed marker, did not leave inside a gap marker",
                       what, first));
    end

    // Counters as the link carried after the reset. The four records then in the output FIFO
    // were counted before it.
    whole = 0;
    overflow = 0;
    cut = 0;
    for (int r = reset_record + 4; r < received.size(); r++) begin
      frame = received[r];
      count = frame[93] ? int'(frame[63:48]) : 1;
      if (!frame[93] && !frame[95])
        whole++;
      if (frame[93] && frame[94])
        overflow += count;
      if (frame[95])
        cut += count;
    end
    reg_check(ADDR_EVENTS_WHOLE, whole, '1, {what, ": EVENTS_WHOLE"});
    reg_check(ADDR_EVENTS_OVERFLOW, overflow, '1, {what, ": EVENTS_OVERFLOW"});
    reg_check(ADDR_EVENTS_CUT, cut, '1, {what, ": EVENTS_CUT"});
    reg_check(ADDR_IRQ_STATUS, {29'd0, whole > 0, cut > 0, overflow > 0}, 32'h7,
              {what, ": IRQ_STATUS"});
  endtask

  task automatic run_domain_reset();
    bench_event acq_plan [$];
    bench_event core_plan [$];
    bench_event link_plan [$];

    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    for (int i = 0; i < 12; i++) begin
      acq_plan.push_back(plan_event(rng.channels(rng.range(2, 6)), 0, 1500.0, 9000.0));
      acq_plan[i].prefix_tables = (i % 4 == 1);
      note_event_needs(acq_plan[i]);
    end
    for (int i = 0; i < 12; i++) begin
      if (i % 4 == 2)
        core_plan.push_back(plan_event(rng.channels(2), 2, 1500.0, 9000.0));
      else
        core_plan.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));
      note_event_needs(core_plan[i]);
    end
    for (int i = 0; i < 6; i++) begin
      link_plan.push_back(plan_event(rng.channels(rng.range(2, 6)), 0, 1500.0, 9000.0));
      note_event_needs(link_plan[i]);
    end
    load_shapes(shapes_in_use());
    load_needs();
    link_ready_percent = 80;
    pulse_time_sync();

    // Acquisition resets
    for (int i = 0; i < 3; i++) begin
      drive_paced(acq_plan[4 * i], 1);
      drain(20000.0);
      acq_domain_reset(acq_plan[4 * i + 1], acq_plan[4 * i + 2],
                       acq_plan[4 * i + 1].last_row + 1 + rng.range(0, window_cycles + 8));
      drive_paced(acq_plan[4 * i + 3], 1);
    end

    // Core resets
    for (int i = 0; i < 3; i++) begin
      core_domain_reset(core_plan[4 * i], core_plan[4 * i + 1], core_plan[4 * i + 2],
                        rng.range(20, 500));
      drive_paced(core_plan[4 * i + 3], 1);
      drain(20000.0);
    end

    // Link resets, the last at a record boundary
    for (int i = 0; i < 3; i++) begin
      drive_paced(link_plan[i], 1);
      link_domain_reset(i == 2 ? 0 : rng.range(1, 11));
      link_ready_percent = 80;
      #(3000.0);
    end
    for (int i = 3; i < 6; i++)
      drive_paced(link_plan[i], 1);
    drain(40000.0);

    // Acquisition and link resets with the core gate closed
    idle_domain_resets();

    // Core resets in a long run of lost events
    core_reset_in_long_run(STORED_EVENTS - 5, RESET_RUN_HITS, 1'b1, "core reset in a long run");
    core_reset_in_long_run(STORED_EVENTS - 6, RESET_PAIR_HITS, 1'b0,
                           "core reset with two markers in the dispatcher");
    summary("domain_reset");
    $display("%0d hits presented while the acquisition domain was in reset", ignored_count);
    $display("FIGURE ready_cycles %0d", ready_max);
  endtask

  // RUN: CHIP RESET WITH STOPPED CLOCKS
  // Event numbers and counters start again after rst_n.
  function automatic void forget_traffic();
    events.delete();
    wake_edge_queue.delete();
    wake_number_queue.delete();
    next_index = 0;
    rx_count = 0;
    rx_take = 1'b0;
    resend_expected = 1'b0;
    count_whole = 0;
    count_cut_records = 0;
    count_markers = 0;
    count_overflow = 0;
    count_cut = 0;
    timestamp_known = 1'b0;
    stale_state = 1'b1;
    stop_taken = 1'b0;
    stop_acked = 1'b0;
  endfunction

  // Registers at 0x100 to 0x1FF and the ports that follow them are clear after a reset.
  task automatic check_cleared(string what);
    if (irq !== 1'b0 || status[5:4] !== 2'b00)
      miss($sformatf("%s: irq %b, status[5:4] %b", what, irq, status[5:4]));
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h7, {what, ": IRQ_STATUS"});
    reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h7, {what, ": IRQ_ENABLE"});
    reg_check(ADDR_EVENTS_WHOLE, 32'h0, '1, {what, ": EVENTS_WHOLE"});
    reg_check(ADDR_EVENTS_OVERFLOW, 32'h0, '1, {what, ": EVENTS_OVERFLOW"});
    reg_check(ADDR_EVENTS_CUT, 32'h0, '1, {what, ": EVENTS_CUT"});
  endtask

  // With test_mode high every clock tree takes test_clk. The functional clock pins are held
  // still, so that only a working test clock path moves the block.
  task automatic test_clock_session(bench_event first_event, bench_event second_event,
                                    bench_event pairs [$], bench_event singles [$]);
    logic [31:0] data;
    int          reset_order [3] = '{1, 0, 2};

    drain(20000.0);
    monitors_on = 1'b0;
    link_rx_on = 1'b0;
    #(rng.uniform(50.0, 200.0));
    acq_run = 1'b0;
    core_run = 1'b0;
    link_run = 1'b0;
    apb_run = 1'b0;
    #(100.0);
    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b1;
    scan_en = 1'b0;
    #(100.0);
    @(negedge test_clk);
    on_test_clk = 1'b1;
    forget_traffic();
    #(5.0);
    rst_n = 1'b1;

    // Reset synchronizers are bypassed, so every domain is out within a few test_clk cycles
    branches_left = 2;
    fork
      begin acq_ready_cycles("acq in test mode"); branches_left--; end
      begin core_ready_cycles("core in test mode"); branches_left--; end
    join_none
    wait (branches_left == 0);
    repeat (READY_CYCLES)
      @(posedge test_clk);
    monitors_on = 1'b1;
    link_rx_on = 1'b1;
    check_id();
    check_cleared("after rst_n in test mode");
    reg_check(ADDR_WINDOW, 32'd32, 32'hff, "WINDOW in test mode");
    configure();
    reg_check(ADDR_LEVEL_23, level_23, 32'h0fff_0fff, "LEVEL_23 in test mode");
    reg_write(ADDR_TABLE_SELECT, TABLE_WALK);
    reg_write(ADDR_TABLE_ADDR, 32'h5);
    reg_write(ADDR_TABLE_DATA, model.walk[5]);
    reg_write(ADDR_TABLE_ADDR, 32'h5);
    reg_check(ADDR_TABLE_DATA, model.walk[5], '1, "walk word 5 in test mode");
    reg_check(ADDR_TABLE_ADDR, 32'h6, 32'h1ff, "TABLE_ADDR in test mode");

    // Events through to the link, all on test_clk
    pulse_time_sync();
    link_ready_percent = 100;
    drive(first_event);
    drive_paced(second_event, 0);
    drain(40000.0);
    foreach (reset_order[k])
      reset_bit_in_test_mode(reset_order[k], pairs[2*k], pairs[2*k + 1]);
    check_counters("test mode");
    summary("test mode");

    reset_sweep_in_test_mode(singles);
  endtask

  // In test mode a DOMAIN_RESET bit changes nothing: hits are taken, acq_stop_ack and status[2:1]
  // stay low, status[0] stays high, the link keeps sending and the core answers as usual.
  bit          test_reset_watch = 1'b0;
  int          test_reset_faults = 0;
  logic [31:0] test_reset_bits = '0;

  always @(negedge test_clk) begin
    if (test_reset_watch && monitors_on &&
        (acq_stop_ack !== 1'b0 || status[0] !== 1'b1 || status[2:1] !== 2'b00)) begin
      test_reset_faults++;
      if (test_reset_faults <= 3)
        miss($sformatf("DOMAIN_RESET %0h in test mode: acq_stop_ack %b, status[2:0] %b",
                       test_reset_bits, acq_stop_ack, status[2:0]));
    end
  end

  task automatic set_reset_bits_in_test_mode(logic [31:0] bits);
    reg_write(ADDR_DOMAIN_RESET, bits);
    test_reset_bits = bits;
  endtask

  // Core registers while DOMAIN_RESET bit 1 is set
  task automatic core_access_in_test_mode(int word);
    logic [31:0] data;
    reg_write(ADDR_TABLE_SELECT, TABLE_WALK);
    reg_write(ADDR_TABLE_ADDR, word);
    if (apb_waits > APB_CORE_WAITS)
      miss($sformatf("TABLE_ADDR write took %0d wait states in test mode", apb_waits));
    reg_check(ADDR_TABLE_DATA, model.walk[word], '1, "walk word with DOMAIN_RESET bit 1 in test mode");
    if (apb_waits > APB_CORE_WAITS)
      miss($sformatf("TABLE_DATA read took %0d wait states in test mode", apb_waits));
    reg_check(ADDR_TABLE_ADDR, word + 1, 32'h1ff, "TABLE_ADDR with DOMAIN_RESET bit 1 in test mode");
    reg_read(ADDR_EVENTS_WHOLE, data);
    if (data < count_whole || data > count_whole + 2)
      miss($sformatf("EVENTS_WHOLE reads %0d with DOMAIN_RESET bit 1 in test mode, %0d records received",
                     data, count_whole));
  endtask

  // The bit is set before a pair of events starts and is then set and cleared at random until
  // both have left on the link, so it meets hits, record writes, fits and link bytes.
  task automatic reset_bit_in_test_mode(int index, bench_event first_event, bench_event second_event);
    int whole_before;
    int cut_before;
    int markers_before;
    int toggles;

    whole_before = count_whole;
    cut_before = count_cut;
    markers_before = count_markers;
    test_reset_faults = 0;
    test_reset_watch = 1'b1;
    set_reset_bits_in_test_mode(1 << index);
    reg_check(ADDR_DOMAIN_RESET, 1 << index, 32'h7, "DOMAIN_RESET read back in test mode");
    status_settles(5'h00, 5'h07, $sformatf("DOMAIN_RESET bit %0d in test mode", index));

    branches_left = 1;
    fork
      begin
        drive(first_event);
        wait_acq_edge(first_event.open_edge + window_cycles + 10);
        drive(second_event);
        branches_left--;
      end
    join_none
    toggles = 0;
    while (branches_left > 0 || next_index < events.size() || rx_count != 0) begin
      repeat (rng.range(2, 30))
        @(posedge test_clk);
      if (test_reset_bits == 0) begin
        set_reset_bits_in_test_mode(1 << index);
        toggles++;
      end else begin
        if (index == 1)
          core_access_in_test_mode(5);
        set_reset_bits_in_test_mode(0);
      end
      if (toggles > 40)
        break;
    end
    set_reset_bits_in_test_mode(0);
    drain(20000.0);
    test_reset_watch = 1'b0;
    if (count_whole != whole_before + 2 || count_cut != cut_before || count_markers != markers_before)
      miss($sformatf("DOMAIN_RESET bit %0d in test mode: %0d whole records, %0d cut, %0d markers, two whole expected",
                     index, count_whole - whole_before, count_cut - cut_before,
                     count_markers - markers_before));
    $display("test mode: DOMAIN_RESET bit %0d set %0d times during two events", index, toggles + 1);
  endtask

  // rst_n pulsed between two test_clk edges, so the reset meets the block in mid-cycle
  task automatic reset_pulse_in_test_mode(string what);
    monitors_on = 1'b0;
    link_rx_on = 1'b0;
    #(test_period / 8.0);
    rst_n = 1'b0;
    #(test_period / 8.0);
    rst_n = 1'b1;
    forget_traffic();
    irq_enable = '0;
    acq_ready_cycles({"acq after ", what});
    repeat (READY_CYCLES)
      @(posedge test_clk);
    monitors_on = 1'b1;
    link_rx_on = 1'b1;
    check_cleared(what);
  endtask

  // The first pass finds the edge after which irq shows a record sent. The later passes pulse
  // rst_n after each of the edges before it, around the cycle in which the record enters the
  // output FIFO.
  task automatic reset_sweep_in_test_mode(bench_event singles [$]);
    longint irq_edge;
    irq_edge = -1;
    window_cycles = 1;
    reset_pulse_in_test_mode("rst_n in test mode");
    foreach (singles[k]) begin
      configure();
      set_irq_enable(3'h4);
      repeat (40)
        @(posedge test_clk);
      drive(singles[k]);
      if (k == 0) begin
        while (irq !== 1'b1 && acq_edges < singles[k].open_edge + 2000)
          @(negedge test_clk);
        irq_edge = acq_edges - singles[k].open_edge;
        drain(20000.0);
        if (irq !== 1'b1)
          miss("irq stayed low after an event record was sent in test mode");
        reset_pulse_in_test_mode("rst_n after a record in test mode");
      end else begin
        wait_acq_edge(singles[k].open_edge + irq_edge - k);
        reset_pulse_in_test_mode($sformatf("rst_n %0d edges before irq in test mode", k));
      end
    end
    window_cycles = 32;
    $display("test mode: irq rose %0d test_clk edges after the hit, rst_n swept over %0d edges before it",
             irq_edge, singles.size() - 1);
  endtask

  task automatic run_chip_reset();
    bench_event plan [$];
    bench_event pairs [$];
    bench_event singles [$];
    int         order [4];
    logic [31:0] data;

    shape_select = '0;
    configure();
    for (int i = 0; i < 10; i++) begin
      plan.push_back(plan_event(rng.channels(rng.range(3, 6)), 0, 1500.0, 9000.0));
      note_event_needs(plan[i]);
    end
    begin
      int chan;
      int slot;
      int fine;
      chan = rng.range(0, 15);
      slot = rng.range(0, 7);
      fine = rng.range(0, 31);
      for (int i = 0; i < 6; i++) begin
        bench_event single;
        single = new(1);
        single.place(0, chan, slot, fine);
        singles.push_back(single);
      end
      note_event_needs(singles[0]);
    end
    for (int i = 0; i < 6; i++) begin
      pairs.push_back(plan_event(rng.channels(rng.range(3, 6)), 0, 1500.0, 9000.0));
      note_event_needs(pairs[i]);
    end
    load_shapes(4'b0001);
    load_needs();
    pulse_time_sync();

    // Traffic in flight when every clock stops
    drive(plan[0]);
    wait_acq_edge(plan[0].open_edge + window_cycles + 10);
    drive(plan[1]);
    #(rng.uniform(500.0, 3000.0));
    acq_hold();
    #(rng.uniform(0.0, acq_period));
    acq_run = 1'b0;
    #(rng.uniform(0.0, core_period));
    core_run = 1'b0;
    #(rng.uniform(0.0, link_period));
    link_run = 1'b0;
    #(rng.uniform(0.0, apb_period));
    apb_run = 1'b0;

    // Chip reset while no clock runs
    #(rng.uniform(50.0, 200.0));
    monitors_on = 1'b0;
    link_rx_on = 1'b0;
    rst_n = 1'b0;
    #(rng.uniform(100.0, 300.0));
    stop_want = 1'b0;
    acq_stop_req <= 1'b0;
    restart_wait = 1'b0;
    rst_n = 1'b1;
    #(rng.uniform(100.0, 300.0));
    forget_traffic();

    // Clocks back one by one, link_clk last with a record waiting
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int pick;
      int held;
      pick = rng.range(0, i);
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
    foreach (order[i]) begin
      #(rng.uniform(20.0, 300.0));
      case (order[i])
        0: begin acq_run = 1'b1; acq_ready_cycles("acq after chip reset"); end
        1: begin core_run = 1'b1; core_ready_cycles("core after chip reset"); end
        2: begin
          // The APB domain shows no readiness, so it gets its full 8 cycles
          apb_run = 1'b1;
          repeat (READY_CYCLES)
            @(posedge apb_clk);
          check_id();
        end
        default: ;
      endcase
    end
    monitors_on = 1'b1;
    reg_check(ADDR_WINDOW, 32'd32, 32'hff, "WINDOW after chip reset");
    check_cleared("after chip reset");
    status_settles(5'h14, 5'h1f, "after chip reset, link_clk stopped");
    configure();
    pulse_time_sync();
    drive(plan[2]);
    #(6000.0);
    link_rx_on = 1'b1;
    link_ready_percent = 100;
    link_run = 1'b1;
    link_ready_cycles("link after chip reset");
    for (int i = 3; i < 8; i++)
      drive_paced(plan[i], 1);
    drain(20000.0);
    if (events.size() > 0 && events[0].number != 0)
      miss("event numbers do not restart from 0 after chip reset");
    check_counters("chip_reset");
    summary("chip_reset");
    test_clock_session(plan[8], plan[9], pairs, singles);
    $display("FIGURE ready_cycles %0d", ready_max);
  endtask

  // RUN: RECORD FIFO FULL AND OVERFLOW
  function automatic void expect_overflow(bench_event ev);
    ev.allow_whole = 1'b0;
    ev.allow_overflow = 1'b1;
  endfunction

  // A run of lost events leaves as markers of 65,535 events and a last one with the rest, all with
  // bit 6. Bit 7 is set on every marker from the first to the last that holds a cut event. The
  // run checked is the one that holds event first_lost.
  task automatic check_lost_run(int first_lost, int last_lost, int cuts [$], string what);
    int        record;
    int        run_first;
    int        run_end;
    int        markers;
    int        cut_low;
    int        cut_high;
    int        number;
    int        count;
    bit [95:0] wanted;
    string     counts;

    record = 0;
    while (record + 1 < received_index.size() && received_index[record + 1] <= first_lost)
      record++;
    if (record >= received.size() || received_index[record] > first_lost || !received[record][93]) begin
      miss($sformatf("%s: no marker covers event %0d", what, first_lost));
      return;
    end
    run_first = received_index[record];
    run_end = record;
    counts = "";
    while (run_end < received.size() && received[run_end][93]) begin
      counts = {counts, $sformatf(" %0d (flags %02h)", int'(received[run_end][63:48]),
                                  received[run_end][95:88])};
      run_end++;
    end
    $display("%s: events %0d to %0d left in %0d markers:%s", what, run_first,
             run_end < received.size() ? received_index[run_end] - 1 : next_index - 1,
             run_end - record, counts);

    markers = (last_lost - run_first) / 65535 + 1;
    cut_low = markers;
    cut_high = -1;
    foreach (cuts[k]) begin
      if ((cuts[k] - run_first) / 65535 < cut_low)
        cut_low = (cuts[k] - run_first) / 65535;
      if ((cuts[k] - run_first) / 65535 > cut_high)
        cut_high = (cuts[k] - run_first) / 65535;
    end
    if (run_end - record != markers)
      miss($sformatf("%s: events %0d to %0d left in %0d markers, %0d expected", what, run_first,
                     last_lost, run_end - record, markers));
    for (int k = 0; k < markers && record + k < run_end; k++) begin
      number = run_first + 65535 * k;
      count = last_lost - number + 1 > 65535 ? 65535 : last_lost - number + 1;
      wanted = model.marker_frame(number, count, 1'b1, k >= cut_low && k <= cut_high);
      if (received[record + k] != wanted)
        miss($sformatf("%s: marker %0d of the run from event %0d\n    got      %024h\n    expected %024h",
                       what, k + 1, run_first, received[record + k], wanted));
    end
  endtask

  // The link is down while single-hit events fill the output FIFO, the combiner, the lanes and
  // the record FIFO, and then while a hit comes at every acq_clk edge, each opening a window of
  // one edge that is lost. Stop requests go out after the given numbers of flood hits, the first
  // with acq_clk left running and the others with it stopped for a while. With held events, the
  // run is then held by a stop request while the link drains, and the events are presented at
  // the first edges that accept hits again.
  task automatic link_outage(bench_event fill [$], bench_event later [$], int hits,
                             int stop_after [$], bench_event held [$], string what);
    int      first_fill;
    int      first_flood;
    int      last_flood;
    int      last_lost;
    int      whole;
    int      cuts [$];
    int      stops_done;
    realtime deadline;
    realtime link_back_ns;
    realtime quiet_ns;
    int      sent;
    int      sent_before;
    int      held_records;
    int      held_index;
    int      first_record;
    string   kinds [$];
    int      numbers [$];
    int      counts [$];

    reg_write(ADDR_IRQ_STATUS, 32'h7);

    // A flood event that no stop cuts may still share a marker with cut ones, whose bit 7 the
    // run check then holds to the rule.
    flood_lost = new(window_cycles);
    flood_lost.stand_in = 1'b1;
    flood_lost.allow_whole = 1'b0;
    flood_lost.allow_overflow = 1'b1;
    flood_lost.allow_cut_marker = stop_after.size() > 0;
    flood_cut = new(window_cycles);
    flood_cut.stand_in = 1'b1;
    flood_cut.allow_whole = 1'b0;
    flood_cut.allow_overflow = 1'b1;
    flood_cut.allow_cut_marker = 1'b1;
    flood_cut.marker_cut = 1'b1;

    // Storage filled
    link_run = 1'b0;
    first_fill = events.size();
    foreach (fill[k]) begin
      fill[k].allow_overflow = 1'b1;
      drive(fill[k]);
      wait_acq_edge(fill[k].open_edge + 40);
    end
    wait_acq_edge(fill[fill.size() - 1].open_edge + 3000);

    // Flood
    first_flood = events.size();
    flood_left = hits;
    stops_done = 0;
    while (flood_left > 0) begin
      if (stops_done < stop_after.size() && hits - flood_left >= stop_after[stops_done]) begin
        if (stops_done == 0) begin
          acq_hold();
          repeat (20)
            @(posedge acq_clk);
          acq_release();
        end else begin
          acq_stop_cycle(rng.uniform(100.0, 500.0));
        end
        stops_done++;
      end else begin
        @(flood_finished or posedge acq_clk);
      end
    end
    last_flood = events.size() - 1;
    last_lost = last_flood;
    for (int k = first_flood; k <= last_flood; k++)
      if (events[k] == flood_cut)
        cuts.push_back(k);

    // Run held by a stop while the link drains. The request waits for the last flood window to
    // close, so that it cuts nothing.
    if (held.size() > 0) begin
      if (last_flood - first_flood + 1 <= 3 * 65535)
        miss($sformatf("bench error: %s lost %0d flood events, too few for four markers", what,
                       last_flood - first_flood + 1));
      repeat (4)
        @(posedge acq_clk);
      acq_hold();
      link_run = 1'b1;
      link_back_ns = $realtime;
      quiet_ns = $realtime;
      sent_before = received.size();
      sent = sent_before;
      while ($realtime < link_back_ns + HELD_DRAIN_NS) begin
        #(100.0);
        if (received.size() != sent) begin
          sent = received.size();
          quiet_ns = $realtime;
        end
      end

      // The event opened at L+2 is decided while the third marker of the run is written, so it
      // joins the fourth. The next one is written behind the fourth, and the two windows that
      // open while it is decided and written store nothing and are lost.
      expect_overflow(held[0]);
      expect_overflow(held[2]);
      expect_overflow(held[3]);

      // Queued ahead of the release, so that the driver presents them from L+2 on
      foreach (held[k]) begin
        held[k].overlap = 1'b1;
        drives_asked++;
        drive_queue.push_back(held[k]);
      end
      acq_release();
      held_records = received.size();
      held_index = next_index;
      if (held_index > first_flood)
        miss($sformatf("%s: events up to %0d left while acq_stop_ack was high, the run starts at or before %0d",
                       what, held_index - 1, first_flood));
      while (drives_done < drives_asked)
        @(drive_finished);
      if (held[0].open_edge != stop_low_edge + 2)
        miss($sformatf("bench error: %s: first held event opened at edge %0d, L is %0d", what,
                       held[0].open_edge, stop_low_edge));
      last_lost = held[0].number;
      $display("%s: run held by a stop, %0d records sent in %0.0f ns after link_clk restarted, events %0d to %0d opened from L+2",
               what, sent - sent_before, quiet_ns - link_back_ns, held[0].number, held[held.size() - 1].number);
    end

    // Link back, and a few events once the run has left
    link_run = 1'b1;
    deadline = $realtime + 30000.0;
    while (next_index < events.size() && $realtime < deadline)
      #(100.0);
    foreach (later[k]) begin
      drive(later[k]);
      wait_acq_edge(later[k].open_edge + 40);
    end
    drain(30000.0);

    whole = 0;
    foreach (received[r])
      if (received_index[r] >= first_fill && received_index[r] < first_flood && !received[r][93])
        whole++;
    $display("%s: %0d of %0d events whole with the link down, %0d flood hits opening %0d windows, %0d of them cut",
             what, whole, fill.size(), hits, last_flood - first_flood + 1, cuts.size());
    check_lost_run(first_flood, last_lost, cuts, what);

    // Head marker first after the release, then the held events behind the run
    if (held.size() > 0) begin
      if (held_records >= received.size() || !received[held_records][93] ||
          held_index + int'(received[held_records][63:48]) <= first_flood)
        miss($sformatf("%s: the first record after acq_stop_ack fell is not the head marker of the run, with %0.0f ns for the link to drain",
                       what, HELD_DRAIN_NS));
      first_record = held_records + (held[0].number - held_index) / 65535 + 1;
      kinds = '{"event", "marker", "event"};
      numbers = '{held[1].number & 16'hffff, held[2].number & 16'hffff, held[4].number & 16'hffff};
      counts = '{1, 2, 1};
      expect_sequence(first_record, kinds, numbers, counts);
    end
    reg_check(ADDR_IRQ_STATUS, {30'd0, cuts.size() > 0, 1'b1}, 32'h3, {what, ": IRQ_STATUS"});
    check_counters(what);
  endtask

  task automatic run_overflow();
    bench_event  a, b, c, d, e, f, g, h, i_event, j_event;
    bench_event  big [3];
    int          big_size [3];
    int          first_record;
    string       kinds [$];
    int          numbers [$];
    int          counts [$];
    int          gap;
    bench_event  short_events [$];
    bench_event  fill [2][$];
    bench_event  later [2][$];
    bench_event  held [$];
    int          stop_after [$];

    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    a = plan_event(rng.channels(6), 6, 1500.0, 9000.0);
    b = plan_event(rng.channels(6), 6, 1500.0, 9000.0);
    c = plan_event(rng.channels(3), 3, 1500.0, 9000.0);
    d = plan_event(rng.channels(4), 0, 1500.0, 9000.0);
    e = plan_event(rng.channels(4), 0, 1500.0, 9000.0);
    f = plan_event(rng.channels(4), 0, 1500.0, 9000.0);
    g = plan_event(rng.channels(2), 2, 1500.0, 9000.0);
    window_cycles = 64;
    big_size = '{9, 12, 16};
    foreach (big[k]) begin
      big[k] = plan_event(rng.channels(big_size[k]), big_size[k], 1500.0, 6000.0);
      note_event_needs(big[k]);
    end
    h = plan_event(rng.channels(12), 12, 1500.0, 6000.0);
    i_event = plan_event(rng.channels(3), 0, 1500.0, 6000.0);
    j_event = plan_event(rng.channels(3), 0, 1500.0, 6000.0);
    window_cycles = 32;
    note_event_needs(a);
    note_event_needs(g);
    note_event_needs(h);
    load_shapes(shapes_in_use());
    load_needs();
    set_irq_enable(3'h1);
    pulse_time_sync();
    link_ready_percent = 100;
    gap = window_cycles + 40;

    // Record FIFO filled with the core stopped
    #(500.0);
    first_record = received.size();
    core_run = 1'b0;
    core_stops++;
    expect_overflow(b);
    expect_overflow(c);
    expect_overflow(d);
    expect_overflow(e);
    expect_overflow(f);
    drive(a);
    wait_acq_edge(a.open_edge + gap);
    drive(b);
    wait_acq_edge(b.open_edge + gap);
    drive(c);
    wait_acq_edge(c.open_edge + gap);
    drive(d);
    wait_acq_edge(d.open_edge + gap);
    drive(e);
    wait_acq_edge(e.open_edge + gap);
    drive(f);
    wait_acq_edge(f.open_edge + gap);

    // Stop handshake with a marker pending
    acq_stop_cycle(rng.uniform(200.0, 1000.0));
    #(rng.uniform(200.0, 800.0));
    core_run = 1'b1;
    #(8000.0);
    pulse_time_sync();
    drive(g);
    drain(20000.0);
    kinds = '{"event", "marker", "marker", "marker", "event"};
    numbers = '{a.number, b.number, c.number, d.number, g.number};
    counts = '{1, 1, 1, 3, 1};
    expect_sequence(first_record, kinds, numbers, counts);
    if (status[4] !== 1'b1 || irq !== 1'b1)
      miss("status[4] or irq low after overflow markers were sent");
    reg_check(ADDR_IRQ_STATUS, 32'h5, 32'h7, "IRQ_STATUS after overflow");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    #(16 * core_period);
    if (status[4] !== 1'b0 || irq !== 1'b0)
      miss("status[4] or irq high after IRQ_STATUS bit 0 was cleared");
    reg_check(ADDR_EVENTS_OVERFLOW, 32'd5, '1, "EVENTS_OVERFLOW");

    // Events of 9 to 16 records
    window_cycles = 64;
    reg_write(ADDR_WINDOW, window_cycles);
    foreach (big[k]) begin
      drive(big[k]);
      drain(30000.0);
      #(2000.0);
    end

    // Windows opened during a stream
    first_record = received.size();
    core_run = 1'b0;
    core_stops++;
    expect_overflow(i_event);
    expect_overflow(j_event);
    drive(h);
    wait_acq_edge(h.open_edge + window_cycles + 20);
    drive(i_event);
    wait_acq_edge(i_event.open_edge + window_cycles + 20);
    drive(j_event);
    wait_acq_edge(j_event.open_edge + window_cycles + 20);
    core_run = 1'b1;
    #(8000.0);
    drain(30000.0);
    kinds = '{"event", "marker"};
    numbers = '{h.number, i_event.number};
    counts = '{1, 2};
    expect_sequence(first_record, kinds, numbers, counts);
    window_cycles = 32;
    reg_write(ADDR_WINDOW, window_cycles);

    // One marker for 600 events, past the ninth bit of its count
    window_cycles = 1;
    reg_write(ADDR_WINDOW, window_cycles);
    for (int k = 0; k < 8 + LONG_MARKER_EVENTS; k++) begin
      bench_event short_event;
      short_event = new(window_cycles);
      short_event.place(0, rng.range(0, 15), rng.range(0, 7), rng.range(0, 31));
      if (k < 8)
        note_event_needs(short_event);
      else
        expect_overflow(short_event);
      short_events.push_back(short_event);
    end
    load_needs();
    first_record = received.size();
    core_run = 1'b0;
    core_stops++;
    foreach (short_events[k])
      drive(short_events[k]);
    #(rng.uniform(100.0, 1000.0));
    core_run = 1'b1;
    drain(30000.0);
    kinds = '{"event", "event", "event", "event", "event", "event", "event", "event", "marker"};
    numbers.delete();
    counts.delete();
    for (int k = 0; k < 9; k++) begin
      numbers.push_back(short_events[k].number);
      counts.push_back(k < 8 ? 1 : LONG_MARKER_EVENTS);
    end
    expect_sequence(first_record, kinds, numbers, counts);
    reg_check(ADDR_EVENTS_OVERFLOW, 32'd7 + LONG_MARKER_EVENTS, '1, "EVENTS_OVERFLOW after the long marker");

    // Runs past one marker, with the link down
    for (int k = 0; k < 66 + HELD_RUN_EVENTS; k++) begin
      bench_event single;
      int         chan;
      int         slot;
      chan = rng.range(0, 15);
      slot = rng.range(0, 7);
      single = new(window_cycles);
      single.place(0, chan, slot, rng.range(0, 31));
      note_event_needs(single);
      if (k >= 66)
        held.push_back(single);
      else if (k % 33 < 30)
        fill[k / 33].push_back(single);
      else
        later[k / 33].push_back(single);
    end
    load_needs();
    stop_after = '{2000, CUT_RUN_HITS - 4000};
    link_outage(fill[0], later[0], LONG_RUN_HITS, '{}, '{}, "link outage 1");
    link_outage(fill[1], later[1], CUT_RUN_HITS, stop_after, held, "link outage 2");
    window_cycles = 32;
    reg_write(ADDR_WINDOW, window_cycles);
    check_counters("overflow");
    summary("overflow");
  endtask

  // RUN: REGISTERS AND TABLES
  task automatic check_register_rw(int addr, logic [31:0] field_mask, logic [31:0] restore,
                                   string name);
    logic [31:0] pattern;
    for (int k = 0; k < 3; k++) begin
      pattern = (k == 0) ? '1 : (k == 1) ? 32'h5555_5555 : 32'haaaa_aaaa;
      reg_write(addr, pattern);
      reg_check(addr, pattern, field_mask, {name, " read back"});
    end
    reg_write(addr, restore);
    reg_check(addr, restore, field_mask, {name, " restored"});
  endtask

  task automatic fill_and_check_table(int table_select, int words, int unsigned salt);
    logic [31:0] data;
    reg_write(ADDR_TABLE_SELECT, table_select);
    reg_write(ADDR_TABLE_ADDR, 0);
    for (int w = 0; w < words; w++)
      reg_write(ADDR_TABLE_DATA, mix(w, salt));
    reg_check(ADDR_TABLE_ADDR, 32'h0, 32'h1ff, $sformatf("TABLE_ADDR wrap, table %0d", table_select));
    for (int w = 0; w < words; w++) begin
      reg_read(ADDR_TABLE_DATA, data);
      if (data !== mix(w, salt))
        miss($sformatf("table %0d word %0d reads %08h, written %08h", table_select, w, data,
                       mix(w, salt)));
    end
    table_words_loaded += words;
  endtask

  task automatic run_tables();
    logic [31:0] data;
    int          unmapped [$];
    bench_event  plan [$];
    int          crystal;
    logic [31:0] old_gain;
    logic [31:0] new_gain;
    bench_event  collide;

    // Reset values
    reg_check(ADDR_DOMAIN_RESET, 32'h0, 32'h7, "DOMAIN_RESET reset value");
    reg_check(ADDR_WINDOW, 32'd32, 32'hff, "WINDOW reset value");
    reg_check(ADDR_LEVEL_01, 32'h0300_0100, 32'h0fff_0fff, "LEVEL_01 reset value");
    reg_check(ADDR_LEVEL_23, 32'h0a00_0600, 32'h0fff_0fff, "LEVEL_23 reset value");
    reg_check(ADDR_SHAPE_SELECT, 32'h0, '1, "SHAPE_SELECT reset value");
    reg_check(ADDR_FIT_LEAD, 32'd4, 32'hff, "FIT_LEAD reset value");
    reg_check(ADDR_STATUS, 32'h10, 32'h1f, "STATUS after reset");
    reg_check(ADDR_TABLE_SELECT, 32'h0, 32'h107, "TABLE_SELECT reset value");
    reg_check(ADDR_TABLE_ADDR, 32'h0, 32'h1ff, "TABLE_ADDR reset value");
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS reset value");
    reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE reset value");
    reg_check(ADDR_EVENTS_WHOLE, 32'h0, '1, "EVENTS_WHOLE reset value");
    reg_check(ADDR_EVENTS_OVERFLOW, 32'h0, '1, "EVENTS_OVERFLOW reset value");
    reg_check(ADDR_EVENTS_CUT, 32'h0, '1, "EVENTS_CUT reset value");
    if (irq !== 1'b0 || status[5:4] !== 2'b00)
      miss("irq or status[5:4] high after reset");

    // Read and write
    check_register_rw(ADDR_WINDOW, 32'hff, 32'd32, "WINDOW");
    check_register_rw(ADDR_LEVEL_01, 32'h0fff_0fff, 32'h0300_0100, "LEVEL_01");
    check_register_rw(ADDR_LEVEL_23, 32'h0fff_0fff, 32'h0a00_0600, "LEVEL_23");
    check_register_rw(ADDR_SHAPE_SELECT, '1, 32'h0, "SHAPE_SELECT");
    check_register_rw(ADDR_FIT_LEAD, 32'hff, 32'd4, "FIT_LEAD");
    check_register_rw(ADDR_TABLE_SELECT, 32'h107, 32'h0, "TABLE_SELECT");
    check_register_rw(ADDR_TABLE_ADDR, 32'h1ff, 32'h0, "TABLE_ADDR");
    check_register_rw(ADDR_IRQ_ENABLE, 32'h7, 32'h0, "IRQ_ENABLE");
    if (irq !== 1'b0)
      miss("irq high with IRQ_STATUS clear");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, {24'h4d5601, 8'(lanes)}, '1, "ID after a write");
    reg_write(ADDR_STATUS, 32'h1f);
    reg_check(ADDR_STATUS, 32'h10, 32'h1f, "STATUS after a write");
    reg_write(ADDR_EVENTS_WHOLE, '1);
    reg_write(ADDR_EVENTS_OVERFLOW, '1);
    reg_write(ADDR_EVENTS_CUT, '1);
    reg_write(ADDR_IRQ_STATUS, '1);
    reg_check(ADDR_EVENTS_WHOLE, 32'h0, '1, "EVENTS_WHOLE after a write");
    reg_check(ADDR_EVENTS_OVERFLOW, 32'h0, '1, "EVENTS_OVERFLOW after a write");
    reg_check(ADDR_EVENTS_CUT, 32'h0, '1, "EVENTS_CUT after a write");
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after writing ones");

    // The two low address bits are ignored
    reg_write(ADDR_WINDOW | 3, 32'd45);
    reg_check(ADDR_WINDOW | 2, 32'd45, 32'hff, "WINDOW through paddr[1:0] = 2");
    reg_write(ADDR_WINDOW, 32'd32);

    // Unmapped addresses, with no effect on the registers
    unmapped = '{'h020, 'h024, 'h080, 'h0fc, 'h120, 'h124, 'h180, 'h1fc, 'h200, 'h400, 'h7fc,
                 'h800, 'hffc};
    foreach (unmapped[k]) begin
      expect_slverr(1'b1, unmapped[k], '1, "unmapped address");
      expect_slverr(1'b0, unmapped[k], '0, "unmapped address");
    end
    reg_check(ADDR_WINDOW, 32'd32, 32'hff, "WINDOW after unmapped writes");
    reg_check(ADDR_FIT_LEAD, 32'd4, 32'hff, "FIT_LEAD after unmapped writes");
    reg_check(ADDR_TABLE_ADDR, 32'h0, 32'h1ff, "TABLE_ADDR after unmapped writes");
    reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after unmapped writes");

    // Each domain reset bit, seen in STATUS and at the ports
    for (int k = 0; k < 3; k++) begin
      core_reset_level = (k == 1);
      reg_write(ADDR_DOMAIN_RESET, 1 << k);
      case (k)
        0: wait_ack(1'b1, "DOMAIN_RESET bit 0");
        1: wait_core_ready(1'b0, "DOMAIN_RESET bit 1");
        default: ;
      endcase
      status_settles(5'h10 | (1 << k), 5'h17, $sformatf("DOMAIN_RESET bit %0d", k));
      reg_check(ADDR_DOMAIN_RESET, 1 << k, 32'h7, "DOMAIN_RESET read back");
      reg_write(ADDR_DOMAIN_RESET, 0);
      core_reset_level = 0;
      case (k)
        0: acq_ready_cycles("acq reset bit cleared");
        1: core_ready_cycles("core reset bit cleared");
        default: ;
      endcase
      status_settles(5'h10, 5'h1f, $sformatf("DOMAIN_RESET bit %0d cleared", k));
    end

    // Every table word, with acq_clk and link_clk stopped to save time
    acq_hold();
    #(3.0);
    acq_run = 1'b0;
    link_run = 1'b0;
    for (int lane = 0; lane < lanes; lane++)
      fill_and_check_table(lane, 512, 32'h100 + lane);
    fill_and_check_table(TABLE_CMAP_LOW, 512, 32'h204);
    fill_and_check_table(TABLE_CMAP_HIGH, 512, 32'h205);
    fill_and_check_table(TABLE_GAIN, 256, 32'h206);
    fill_and_check_table(TABLE_WALK, 256, 32'h207);

    // Lane tables apart, broadcast to all
    for (int lane = 0; lane < lanes; lane++) begin
      reg_write(ADDR_TABLE_SELECT, lane);
      reg_write(ADDR_TABLE_ADDR, 300);
      reg_check(ADDR_TABLE_DATA, mix(300, 32'h100 + lane), '1, $sformatf("lane %0d table kept", lane));
    end
    reg_write(ADDR_TABLE_SELECT, TABLE_BROADCAST | 1);
    reg_write(ADDR_TABLE_ADDR, 511);
    reg_write(ADDR_TABLE_DATA, 32'hc0de_0511);
    reg_write(ADDR_TABLE_DATA, 32'hc0de_0000);
    reg_check(ADDR_TABLE_ADDR, 32'h1, 32'h1ff, "TABLE_ADDR after a broadcast wrap");
    for (int lane = 0; lane < lanes; lane++) begin
      reg_write(ADDR_TABLE_SELECT, lane);
      reg_write(ADDR_TABLE_ADDR, 511);
      reg_check(ADDR_TABLE_DATA, 32'hc0de_0511, '1, $sformatf("lane %0d broadcast word 511", lane));
      reg_check(ADDR_TABLE_DATA, 32'hc0de_0000, '1, $sformatf("lane %0d broadcast word 0", lane));
    end

    // Absent lane tables
    for (int lane = lanes; lane < 4; lane++) begin
      reg_write(ADDR_TABLE_SELECT, lane);
      reg_write(ADDR_TABLE_ADDR, 5);
      expect_slverr(1'b1, ADDR_TABLE_DATA, 32'h1234_5678, "absent lane table");
      expect_slverr(1'b0, ADDR_TABLE_DATA, '0, "absent lane table");
      reg_check(ADDR_TABLE_ADDR, 32'd5, 32'h1ff, "TABLE_ADDR after accesses with apb_pslverr");
    end
    reg_write(ADDR_TABLE_SELECT, TABLE_BROADCAST | 2);
    reg_write(ADDR_TABLE_ADDR, 300);
    reg_check(ADDR_TABLE_DATA, mix(300, 32'h102), '1, "read of lane 2 with bit 8 set");
    for (int lane = 0; lane < lanes; lane++) begin
      reg_write(ADDR_TABLE_SELECT, lane);
      reg_write(ADDR_TABLE_ADDR, 5);
      reg_check(ADDR_TABLE_DATA, mix(5, 32'h100 + lane), '1, "lane word 5 after absent lane writes");
    end

    acq_run = 1'b1;
    link_run = 1'b1;
    #(5.0);
    acq_release();

    // Table accesses during fits
    shape_select = '0;
    configure();
    fill_model_tables();
    for (int k = 0; k < 12; k++) begin
      plan.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));
      note_event_needs(plan[k]);
    end
    load_shapes(4'b0001);
    load_needs();
    set_irq_enable(3'h4);
    pulse_time_sync();
    for (int k = 0; k < 12; k += 2) begin
      drive(plan[k]);
      wait_acq_edge(plan[k].open_edge + window_cycles + 10);
      drive(plan[k + 1]);

      // Same words into the shape in use
      reg_write(ADDR_TABLE_SELECT, TABLE_BROADCAST);
      reg_write(ADDR_TABLE_ADDR, rng.range(0, 100));
      for (int w = 0; w < 24; w++) begin
        reg_read(ADDR_TABLE_ADDR, data);
        reg_write(ADDR_TABLE_DATA, model.model_table[data[8:0]]);
      end
      reg_write(ADDR_TABLE_SELECT, k % 3);
      reg_write(ADDR_TABLE_ADDR, 40);
      for (int w = 40; w < 56; w++)
        reg_check(ADDR_TABLE_DATA, model.model_table[w], '1, "model table read during a fit");
      drain(20000.0);
    end

    // Gain word written during its event
    crystal = -1;
    for (int attempt = 0; attempt < 40 && crystal < 0; attempt++) begin
      bit [95:0] frame;
      collide = plan_event(rng.channels(6), 6, 1500.0, 9000.0);
      frame = expected_frame(collide, 1'b0, collide.records);
      if (frame[71:64] != 8'd255)
        crystal = int'(frame[71:64]);
    end
    if (crystal < 0) begin
      miss("bench error: no event with a crystal for the gain write");
    end else begin
      old_gain = model.gain[crystal];
      new_gain = {old_gain[31:16] ^ 16'h0400, old_gain[15:0] ^ 16'h0055};
      note_event_needs(collide);
      model.gain[crystal] = new_gain;
      note_event_needs(collide);
      model.gain[crystal] = old_gain;
      load_needs();
      collide.timestamp_known = 1'b1;
      drive(collide);
      collide.alternate = expected_frame(collide, 1'b0, collide.records);
      collide.has_alternate = 1'b1;
      repeat (rng.range(30, 200))
        @(posedge core_clk);
      reg_write(ADDR_TABLE_SELECT, TABLE_GAIN);
      reg_write(ADDR_TABLE_ADDR, crystal);
      reg_write(ADDR_TABLE_DATA, new_gain);
      model.gain[crystal] = new_gain;
      reg_write(ADDR_TABLE_ADDR, crystal);
      reg_check(ADDR_TABLE_DATA, new_gain, '1, "gain word written during an event");
    end
    drain(20000.0);
    check_counters("tables");
    summary("tables");
  endtask

  // RUN: TIME SYNC AND WINDOWS
  task automatic run_time_sync();
    bench_event plan [$];
    logic [31:0] data;
    int          used;

    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    for (int k = 0; k < 24; k++) begin
      bit [15:0] channels;
      bit        moved;
      channels = rng.channels(rng.range(1, 5));
      moved = rng.chance(50);
      plan.push_back(build_event(model, rng, channels, window_cycles, 1500.0, 9000.0, 40.0, moved,
                                 k >= 13 ? 3 : 0));
      note_event_needs(plan[k]);
    end
    load_shapes(shapes_in_use());
    load_needs();
    link_ready_percent = 70;
    used = 0;

    // Stale before any time_sync
    status_settles(5'h10, 5'h1f, "before any time_sync");
    drive_paced(plan[used++], 0);
    #(2000.0);
    pulse_time_sync();
    status_settles(5'h00, 5'h1f, "after time_sync");

    // time_sync inside windows and on the opening edge
    for (int k = 0; k < 6; k++) begin
      plan[used].sync_row = (k == 0) ? 0 : rng.range(1, window_cycles - 1);
      drive_paced(plan[used++], 1);
    end

    // Stale flag across stops
    acq_stop_cycle(rng.uniform(500.0, 3000.0));
    status_settles(5'h10, 5'h1f, "after an acquisition stop");
    for (int k = 0; k < 3; k++)
      drive_paced(plan[used++], 1);
    acq_hold();
    status_settles(5'h18, 5'h1f, "while the acquisition is stopped");
    acq_release();
    status_settles(5'h10, 5'h1f, "after the acquisition restarted");
    pulse_time_sync();
    drive_paced(plan[used++], 1);

    // A request withdrawn before acq_stop_ack rises makes the timestamp stale too
    wait_acq_edge(quiet_edge);
    status_settles(5'h00, 5'h1f, "before a withdrawn stop request");
    acq_quick_stop(0);
    status_settles(5'h10, 5'h1f, "after a withdrawn stop request");
    drive_paced(plan[used++], 1);
    pulse_time_sync();

    // Stop request inside a window, after its last hit
    for (int k = 0; k < 2; k++) begin
      bench_event cut_event;
      cut_event = plan[used++];
      cut_event.allow_whole = 1'b0;
      cut_event.allow_cut_record = 1'b1;
      cut_event.cut_whole = 1'b1;
      cut_event.allow_whole = cut_event.last_row + 6 >= window_cycles;
      drive_paced(cut_event, 0);
      wait_acq_edge(cut_event.open_edge + cut_event.last_row + rng.range(0, 4));
      acq_stop_cycle(rng.uniform(200.0, 1000.0));
      pulse_time_sync();
      #(1500.0);
    end

    // Repeated slots
    for (int k = 0; k < 6; k++)
      drive_paced(plan[used++], 1);

    // WINDOW of 0
    drain(20000.0);
    begin
      bench_event single;
      window_cycles = 1;
      reg_write(ADDR_WINDOW, 0);
      single = build_event(model, rng, 16'h1111, 1, 1500.0, 9000.0, 20.0, 1'b0, 0);
      note_event_needs(single);
      load_needs();
      drive(single);
      drain(20000.0);
      window_cycles = 32;
      reg_write(ADDR_WINDOW, window_cycles);
    end
    drain(20000.0);
    check_counters("time_sync");
    summary("time_sync");
  endtask

  // RUN: LINK STOPS AND RESETS
  task automatic run_link();
    bench_event plan [$];
    int         used;

    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    for (int k = 0; k < 24; k++) begin
      plan.push_back(plan_event(rng.channels(rng.range(2, 6)), 0, 1500.0, 9000.0));
      note_event_needs(plan[k]);
    end
    load_shapes(shapes_in_use());
    load_needs();
    pulse_time_sync();
    link_ready_percent = 75;
    used = 0;

    // Stops in mid-record
    for (int k = 0; k < 8; k++) begin
      drive_paced(plan[used++], 1);
      link_pause_at = rng.range(1, 11);
      link_paused = 1'b0;
      while (link_paused != 1'b1)
        @(negedge link_clk);
      link_pause_at = -1;
      #(rng.uniform(0.0, link_period));
      link_stop_cycle(rng.uniform(100.0, 3000.0));
      #(rng.uniform(500.0, 2000.0));
    end

    // Resets in mid-record and at a record boundary
    for (int k = 0; k < 4; k++) begin
      int taken;
      taken = (k == 0) ? 5 : (k == 1) ? rng.range(1, 10) : (k == 2) ? 11 : 0;
      drive_paced(plan[used++], 1);
      link_domain_reset(taken);
      link_ready_percent = 75;
      #(rng.uniform(500.0, 2000.0));
    end
    while (used < plan.size())
      drive_paced(plan[used++], 1);
    drain(40000.0);
    summary("link");
  endtask

  // RUN: FIT ACCURACY
  task automatic run_fit_accuracy();
    bit [7:0]   mask;
    int         offset [8];
    int         t0;
    int         amp;
    real        t0_real;
    real        amp_real;
    real        start;
    real        height;
    real        error;
    real        worst_model;
    real        worst_truth;
    real        sum_truth;
    int         fits;
    int         sh;
    bench_event plan [$];

    shape_select = {rng.next()};
    configure();

    // Integer fit against floating-point fit
    worst_model = 0.0;
    worst_truth = 0.0;
    sum_truth = 0.0;
    fits = 0;
    for (int k = 0; k < 400; k++) begin
      sh = k % 4;
      model.shape[0] = sh;
      start = rng.uniform(2.0, 30.0);
      if (start - $floor(start / 4.0) * 4.0 < 0.05)
        start += 0.37;
      height = rng.uniform(2800.0, 16000.0);
      model.pulse_crossings(sh, height, start, mask, offset);
      model.fit_channel(mask, offset, 0, t0, amp);
      model.fit_channel_real(mask, offset, 0, t0_real, amp_real);
      error = t0 / 16.0 - t0_real;
      if (error < 0.0)
        error = -error;
      if (error > worst_model)
        worst_model = error;
      if (error > 1.0)
        miss($sformatf("shape %0d (rise %0.1f ns, decay %0.1f ns), amplitude %0.1f, start %0.3f codes, mask %02h: integer fit t0 %0.3f codes, floating-point %0.3f",
                       sh, shape_rise[sh], shape_decay[sh], height, start, mask, t0 / 16.0,
                       t0_real));
      error = t0 / 16.0 - start;
      if (error < 0.0)
        error = -error;
      sum_truth += error;
      if (error > worst_truth)
        worst_truth = error;
      fits++;
    end
    set_model();
    $display("fit accuracy: %0d pulses, integer against floating-point fit at most %0.3f codes; against the pulse start mean %0.3f, worst %0.3f codes",
             fits, worst_model, sum_truth / fits, worst_truth);

    // Pulses through the block, at most one channel a port so that crossings meet only their own
    for (int k = 0; k < 48; k++) begin
      bit [15:0] channels;
      channels = '0;
      if (k < 32)
        channels[rng.range(0, 15)] = 1'b1;
      else
        for (int port = 0; port < 4; port++)
          channels[port * 4 + rng.range(0, 3)] = 1'b1;
      plan.push_back(build_event(model, rng, channels, window_cycles, 2800.0, 16000.0, 30.0,
                                 1'b0, 0));
      note_event_needs(plan[k]);
    end
    load_shapes(4'b1111);
    load_needs();
    pulse_time_sync();
    link_ready_percent = 100;
    foreach (plan[k])
      drive_paced(plan[k], 2);
    drain(30000.0);

    // Starts far from the pulse, so that many steps reach the clamp
    foreach (LEADS[group]) begin
      bench_event lead_plan [$];
      fit_lead = 8'(LEADS[group]);
      reg_write(ADDR_FIT_LEAD, fit_lead);
      set_model();
      for (int k = 0; k < 6; k++) begin
        bit [15:0] channels;
        channels = '0;
        for (int port = 0; port < 4; port++)
          channels[port * 4 + rng.range(0, 3)] = 1'b1;
        lead_plan.push_back(build_event(model, rng, channels, window_cycles, 1500.0, 16000.0, 30.0,
                                        1'b0, 0));
        note_event_needs(lead_plan[k]);
      end
      load_needs();
      foreach (lead_plan[k])
        drive_paced(lead_plan[k], 2);
      drain(30000.0);
    end
    fit_lead = 8'd4;
    reg_write(ADDR_FIT_LEAD, fit_lead);
    set_model();

    // Pulses spread over a window of 255 cycles, for offsets of 2048 codes and more
    window_cycles = 255;
    reg_write(ADDR_WINDOW, window_cycles);
    plan.delete();
    for (int k = 0; k < 6; k++) begin
      bench_event spread;
      for (int attempt = 0; attempt < 20; attempt++) begin
        spread = build_event(model, rng, rng.channels(rng.range(2, 5)), window_cycles, 2800.0,
                             16000.0, 7500.0, rng.chance(50), 0);
        if (spread.last_row >= 128)
          break;
      end
      note_event_needs(spread);
      plan.push_back(spread);
    end
    load_needs();
    foreach (plan[k])
      drive_paced(plan[k], 1);
    drain(30000.0);
    window_cycles = 32;
    reg_write(ADDR_WINDOW, window_cycles);

    // Tables unlike any pulse: random words, small values and zeros, for the interpolation clamps,
    // amplitudes past 65535 and events of zero energy
    for (int bin = 0; bin < 128; bin++) begin
      model.model_table[128 + bin] = {4'd0, 12'(rng.next()), 4'd0, 12'(rng.next())};
      model.model_table[256 + bin] = {4'd0, 12'(rng.range(-8, 8)), 4'd0, 12'(rng.range(0, 40))};
      model.model_table[384 + bin] = '0;
    end
    shape_select = '0;
    for (int c = 0; c < 16; c++)
      shape_select[2*c +: 2] = (c >= 12) ? 2'd3 : 2'(rng.range(1, 3));
    configure();
    load_shapes(4'b1110);
    plan.delete();
    for (int k = 0; k < 12; k++) begin
      bit [15:0] channels;
      channels = (k < 2) ? rng.channels(2) & 16'hf000 | 16'h1000 : rng.channels(4);
      plan.push_back(build_event(model, rng, channels, window_cycles, 1500.0, 16000.0, 30.0,
                                 rng.chance(50), 0));
      note_event_needs(plan[k]);
    end
    load_needs();
    foreach (plan[k])
      drive_paced(plan[k], 2);
    drain(30000.0);

    // One-crossing records on a table word of 17
    // A lone crossing never steps, so at level 256 and bin 1 the amplitude divides Syf/16 = 272 by
    // Sff = 289, which agree above bit 6 and so reach the low bits of the overflow test. Three such
    // records in one event make the second lane fit at least one of them.
    model.model_table[385] = {20'd0, 12'd17};
    reg_write(ADDR_TABLE_SELECT, TABLE_BROADCAST);
    reg_write(ADDR_TABLE_ADDR, 385);
    reg_write(ADDR_TABLE_DATA, model.model_table[385]);
    table_words_loaded++;
    begin
      bench_event low_word;
      low_word = new(window_cycles);
      for (int row = 0; row < 3; row++)
        low_word.place(row, 12 + row, 0, rng.range(0, 31));
      note_event_needs(low_word);
      load_needs();
      drive(low_word);
    end
    drain(30000.0);
    check_counters("fit_accuracy");
    summary("fit_accuracy");
  endtask

  // RUN: CROSSING CASES
  // Record FIFO filled with the core stopped
  task automatic fill_record_fifo(bench_event first_event, bench_event second_event);
    core_run = 1'b0;
    core_stops++;
    drive(first_event);
    drive(second_event);
  endtask

  task automatic check_gate_closes(string what);
    realtime deadline;
    deadline = $realtime + 240 * core_period;
    while (status_seen[6] !== 1'b0 && $realtime < deadline)
      @(negedge core_clk);
    if (status_seen[6] !== 1'b0)
      miss({what, ": the core clock gate did not close with the block idle"});
  endtask

  task automatic run_crossing();
    bench_event fill [$];
    bench_event pool [$];
    bench_event single [$];
    bench_event short [$];
    bench_event a;
    bench_event b;
    int         used;
    int         fills;
    int         first_record;
    int         seen;
    realtime    restart_ns;
    longint     idle_edges;

    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    for (int k = 0; k < 40; k++) begin
      fill.push_back(plan_event(rng.channels(4), 4, 1500.0, 9000.0));
      note_event_needs(fill[k]);
    end
    for (int k = 0; k < 50; k++) begin
      pool.push_back(plan_event(rng.channels(rng.range(1, 3)), 0, 1500.0, 9000.0));
      note_event_needs(pool[k]);
    end
    for (int k = 0; k < 18; k++) begin
      single.push_back(plan_event(rng.channels(1), 1, 3000.0, 6000.0));
      note_event_needs(single[k]);
    end
    window_cycles = 2;
    for (int k = 0; k < 6; k++) begin
      short.push_back(plan_event(rng.channels(rng.range(1, 4)), 0, 1500.0, 9000.0));
      note_event_needs(short[k]);
    end
    window_cycles = 32;
    load_shapes(shapes_in_use());
    load_needs();
    link_ready_percent = 100;
    pulse_time_sync();
    used = 0;
    fills = 0;

    // Case 1, event closing with a marker pending
    for (int sweep = 0; sweep < 10; sweep++) begin
      fill_record_fifo(fill[fills], fill[fills + 1]);
      fills += 2;
      a = pool[used++];
      a.allow_whole = 1'b0;
      a.allow_overflow = 1'b1;
      drive(a);
      b = pool[used++];
      b.allow_overflow = 1'b1;
      drive(b);
      wait_acq_edge(b.open_edge + window_cycles - 3 - sweep);
      core_run = 1'b1;
      drain(30000.0);
    end

    // Case 2, eight records cut by an acquisition reset. The APB write starts on a known apb_clk
    // phase and the event follows it by a swept time, so that the reset holds the domain between
    // the second and the last record write. The sweep keeps the later event's hit two edges clear
    // of the hold edge, because the documents leave a hit at that edge open.
    window_cycles = 2;
    reg_write(ADDR_WINDOW, window_cycles);
    for (int sweep = 0; sweep < 4; sweep++) begin
      a = new(window_cycles);
      for (int port = 0; port < 4; port++)
        for (int row = 0; row < 2; row++) begin
          int chan;
          int fine;
          chan = port * 4 + 2 * row + rng.range(0, 1);
          fine = rng.range(0, 31);
          a.place(row, chan, 0, fine);
        end
      a.allow_cut_record = 1'b1;
      a.allow_cut_marker = 1'b1;
      a.prefix_tables = 1'b1;
      b = new(window_cycles);
      begin
        int chan;
        int fine;
        chan = rng.range(0, 15);
        fine = rng.range(0, 31);
        b.place(0, chan, 2, fine);
      end
      b.overlap = 1'b1;
      b.allow_whole = 1'b0;
      b.allow_overflow = 1'b1;
      b.allow_cut_marker = 1'b1;
      note_event_needs(a);
      load_needs();
      @(negedge apb_clk);
      fork
        begin
          #(30.0 + 10.0 * sweep);
          drive(a);
          wait_acq_edge(a.open_edge + 3);
          drive(b);
        end
      join_none
      acq_reset_request();
      wait_ack(1'b1, "acq reset during the writes");
      $display("case 2 sweep %0d: A opens at edge %0d, B at %0d, acq_stop_ack seen high after edge %0d",
               sweep, a.open_edge, b.open_edge, acq_edges);
      repeat (4)
        @(posedge acq_clk);
      reg_write(ADDR_DOMAIN_RESET, 32'h0);
      acq_ready_cycles("acq reset during the writes");
      while (b.rows_driven == 0 || drive_busy)
        @(posedge acq_clk);
      pulse_time_sync();
      drive(short[sweep]);
      drain(30000.0);
    end
    window_cycles = 32;
    reg_write(ADDR_WINDOW, window_cycles);
    check_gate_closes("after the acquisition resets");

    // Case 4, core reset with the framer full
    link_pause_at = 0;
    link_paused = 1'b0;
    for (int k = 0; k < 4; k++) begin
      drive(single[k]);
      #(2500.0);
    end
    a = single[4];
    a.allow_whole = 1'b0;
    a.allow_cut_marker = 1'b1;
    drive(a);
    #(4000.0);
    core_reset_level = 1;
    reg_write(ADDR_DOMAIN_RESET, 32'h2);
    wait_core_ready(1'b0, "core reset with the framer full");
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    core_reset_level = 0;
    core_ready_cycles("core reset with the framer full");
    irq_enable = '0;
    drive(pool[used++]);
    #(3000.0);
    link_pause_at = -1;
    drain(30000.0);

    // Case 5, stop acknowledged with a marker pending
    for (int sweep = 0; sweep < 10; sweep++) begin
      fill_record_fifo(fill[fills], fill[fills + 1]);
      fills += 2;
      a = pool[used++];
      a.allow_whole = 1'b0;
      a.allow_overflow = 1'b1;
      drive(a);
      wait_acq_edge(a.open_edge + window_cycles + 8);
      core_run = 1'b1;
      repeat (sweep)
        @(posedge acq_clk);
      stop_want = 1'b1;
      while (acq_stop_ack !== 1'b1)
        @(posedge acq_clk);
      acq_run = 1'b0;
      #(2000.0);
      restart_ns = $realtime;
      acq_run = 1'b1;
      repeat (2)
        @(posedge acq_clk);
      acq_release();
      pulse_time_sync();
      drain(30000.0);
      if (a.delivered && a.first_byte_ns < restart_ns)
        miss($sformatf("marker for event %0d left during the acquisition stop", a.number));
    end

    // Case 6, core stop in a stream
    a = plan_event(rng.channels(12), 12, 1500.0, 6000.0);
    note_event_needs(a);
    load_needs();
    drive(a);
    wait_acq_edge(a.open_edge + window_cycles + 6);
    core_run = 1'b0;
    core_stops++;
    #(1000.0);
    core_run = 1'b1;
    drain(30000.0);

    // Stop request while a stream waits, with a window open behind it
    a = plan_event(rng.channels(12), 12, 1500.0, 6000.0);
    a.allow_whole = 1'b0;
    a.allow_cut_record = 1'b1;
    a.prefix_tables = 1'b1;
    for (int attempt = 0; attempt < 20; attempt++) begin
      b = plan_event(rng.channels(2), 0, 1500.0, 6000.0);
      if (b.last_row < window_cycles - 12)
        break;
    end
    b.overlap = 1'b1;
    b.allow_whole = 1'b0;
    b.allow_overflow = 1'b1;
    b.allow_cut_marker = 1'b1;
    note_event_needs(a);
    load_needs();
    core_run = 1'b0;
    core_stops++;
    drive(a);
    wait_acq_edge(a.open_edge + window_cycles + 12);
    drive(b);
    acq_stop_cycle(rng.uniform(200.0, 1000.0));
    #(rng.uniform(100.0, 500.0));
    core_run = 1'b1;
    pulse_time_sync();
    drain(30000.0);

    // Stop request around the close of an event that streams
    for (int sweep = 0; sweep < 6; sweep++) begin
      a = plan_event(rng.channels(12), 12, 1500.0, 6000.0);
      a.allow_whole = 1'b0;
      a.allow_cut_record = 1'b1;
      a.allow_cut_marker = 1'b1;
      a.allow_overflow = 1'b1;
      a.prefix_tables = 1'b1;
      note_event_needs(a);
      load_needs();
      drive(a);
      wait_acq_edge(a.open_edge + window_cycles - 3 + sweep);
      acq_stop_cycle(rng.uniform(200.0, 600.0));
      pulse_time_sync();
      #(8000.0);
    end

    // An event joining the pending marker is reported when traffic resumes
    drive(pool[used++]);
    drain(30000.0);

    // Case 7, domain resets with no later event. A window of 64 cycles lets the acquisition
    // reset land inside it.
    for (int domain = 0; domain < 2; domain++) begin
      if (domain == 0) begin
        window_cycles = 64;
        reg_write(ADDR_WINDOW, window_cycles);
        a = plan_event(rng.channels(2), 2, 1500.0, 6000.0);
        a.allow_whole = 1'b0;
        a.allow_cut_marker = 1'b1;
        drive(a);
        acq_reset_request();
        wait_ack(1'b1, "acq reset with no later event");
      end else begin
        a = single[5];
        a.allow_whole = 1'b0;
        a.allow_cut_marker = 1'b1;
        drive(a);
        wait_acq_edge(a.open_edge + window_cycles + 10);
        repeat (40)
          @(posedge core_clk);
        core_reset_level = 1;
        reg_write(ADDR_DOMAIN_RESET, 32'h2);
        wait_core_ready(1'b0, "core reset with no later event");
      end
      reg_write(ADDR_DOMAIN_RESET, 32'h0);
      core_reset_level = 0;
      if (domain == 0)
        acq_ready_cycles("acq reset with no later event");
      else
        core_ready_cycles("core reset with no later event");
      irq_enable = '0;
      window_cycles = 32;
      reg_write(ADDR_WINDOW, window_cycles);
      seen = received.size();
      #(20000.0);
      if (received.size() != seen)
        miss("a record left the link in the quiet time after a domain reset");
      pulse_time_sync();
      first_record = received.size();
      drive(pool[used++]);
      drain(30000.0);
      if (received.size() < first_record + 2 || received[first_record][95:88] != 8'ha0 ||
          int'(received[first_record][87:72]) != (a.number & 16'hffff))
        miss($sformatf("event %0d after a domain reset was not reported by a marker with bit 7 alone",
                       a.number));
    end

    // Case 8, record written as the gate closes
    wake_every = 1'b1;
    a = single[6];
    drive(a);
    while (status_seen[6] !== 1'b0)
      @(posedge acq_clk);
    idle_edges = acq_edges - a.open_edge;
    drain(30000.0);
    for (int sweep = 0; sweep < 5; sweep++) begin
      a = single[7 + 2 * sweep];
      drive(a);
      b = single[8 + 2 * sweep];
      wait_acq_edge(a.open_edge + idle_edges - window_cycles - 6 + sweep);
      drive(b);
      drain(30000.0);
    end
    wake_every = 1'b0;
    check_gate_closes("after the crossing cases");
    summary("crossing");
    $display("wake measured %0d times, readiness %0d times", wake_samples, ready_samples);
    $display("FIGURE wake_cycles %0d", wake_max);
    $display("FIGURE ready_cycles %0d", ready_max);
  endtask

  // RUN: CHANNEL MASK
  // Syncing to an apb_clk falling edge fixes the completion edge: setup phase from the next falling
  // edge, access phase from the one after, completion at the rising edge that follows. A random
  // write is moved on by an apb_clk cycle while its fourth edge would fall in the record writes
  // of the last event, where a probe taken would open a window that stores no hits.
  task automatic mask_write(logic [15:0] value, int probe_chan, bit avoid_writes);
    realtime    fall_ns;
    longint     fourth;
    bench_event last;

    while (mask_pending)
      @(negedge acq_clk);
    forever begin
      @(negedge apb_clk);
      fall_ns = $realtime;
      if (!avoid_writes || events.size() == 0)
        break;
      last = events[events.size() - 1];
      fourth = acq_edges + longint'($floor((fall_ns + 2.5 * apb_period - acq_rise_ns) / acq_period)) + 4;
      if (fourth < last.open_edge + last.window - 1 || fourth > quiet_edge + 1)
        break;
    end
    #(1.0);
    mask_changed = value ^ mask_written;
    mask_next_value = value;
    mask_done_ns = fall_ns + 2.5 * apb_period;
    mask_done_seen = 1'b0;
    mask_edges = 0;
    mask_probe_chan = probe_chan;
    mask_probe_due = probe_chan >= 0;
    mask_pending = 1'b1;
    mask_written = value;
    mask_writes++;
    reg_write(ADDR_CHANNEL_MASK, {16'h0, value});
  endtask

  task automatic mask_settle();
    while (mask_pending)
      @(negedge acq_clk);
  endtask

  function automatic int changed_channel(logic [15:0] value);
    int chan;
    if (value == mask_written)
      return rng_mask.range(0, 15);
    do
      chan = rng_mask.range(0, 15);
    while (value[chan] == mask_written[chan]);
    return chan;
  endfunction

  // rst_n pulsed with the block idle. The setup phase of the first access is sampled at the third
  // apb_clk edge after rst_n rises, the first edge at which the APB domain is out of reset.
  task automatic mask_first_access(bit write_first, logic [15:0] value);
    monitors_on = 1'b0;
    link_rx_on = 1'b0;
    @(posedge apb_clk);
    #(rng.uniform(2.0, 40.0));
    rst_n = 1'b0;
    #(rng.uniform(50.0, 150.0));
    @(posedge apb_clk);
    #(rng.uniform(2.0, 48.0));
    rst_n = 1'b1;
    forget_traffic();
    irq_enable = '0;
    mask_written = '0;
    model.channel_mask = '0;
    branches_left = 3;
    fork
      begin acq_ready_cycles("acq after rst_n"); branches_left--; end
      begin core_ready_cycles("core after rst_n"); branches_left--; end
      begin
        repeat (2)
          @(posedge apb_clk);
        if (!write_first)
          reg_check(ADDR_CHANNEL_MASK, 32'h0, '1, "CHANNEL_MASK in the first cycle after rst_n");
        reg_write(ADDR_CHANNEL_MASK, {16'h0, value});
        reg_check(ADDR_CHANNEL_MASK, {16'h0, value}, '1, "CHANNEL_MASK read back after rst_n");
        branches_left--;
      end
    join_none
    wait (branches_left == 0);
    mask_written = value;
    model.channel_mask = value;
    monitors_on = 1'b1;
    link_rx_on = 1'b1;
    check_cleared("after rst_n");
  endtask

  // An aimed write lands in the window of the event being presented, with its probe at most 22
  // rows later, inside the window. Masking waits for crossings of the channel in that window, in
  // a record that will not fill all eight slots, since a probe on a full record is a duplicate.
  function automatic bit aim_ready(int hot, bit masking);
    if (!drive_busy || driving.number < 0 || drive_row < 1 || drive_row > 6)
      return 1'b0;
    return !masking || (slots_taken(driving, hot, drive_row) != 0 &&
                        slots_taken(driving, hot, driving.window) != 8'hff);
  endfunction

  // Writes alternate between setting and clearing the bit. Two writes in four go at a random
  // time, and the other two are aimed into an open window.
  task automatic mask_toggles(int hot);
    logic [15:0] value;
    bit          aimed;
    realtime     deadline;
    int          count;

    count = 0;
    while (!mask_traffic_done) begin
      #(rng_mask.uniform(200.0, 2500.0));
      if (mask_traffic_done)
        break;
      value = mask_written ^ (16'h1 << hot);
      aimed = 1'b0;
      if (count % 4 >= 2) begin
        deadline = $realtime + 20000.0;
        while (!aimed && !mask_traffic_done && $realtime < deadline) begin
          @(negedge acq_clk);
          aimed = aim_ready(hot, value[hot]);
        end
      end
      mask_write(value, hot, !aimed);
      reg_check(ADDR_CHANNEL_MASK, {16'h0, value}, '1, "CHANNEL_MASK read back in traffic");
      mask_settle();
      count++;
    end
  endtask

  task automatic run_channel_mask();
    int          hot;
    int          dead;
    int          spare;
    int          unmasked;
    int          masked;
    int          seen;
    int          steps;
    logic [31:0] pattern;
    logic [15:0] value;
    int          unmapped [4];
    bench_event  plans [$];
    bench_event  tail [$];
    bench_event  dense;
    bench_event  after_reset;
    real         others;

    rng_mask = new(longint'(seed) * 49979687 + 13);
    rng_probe = new(longint'(seed) * 86028121 + 7);

    // First access after rst_n, a write, then a read after rst_n cleared the mask
    mask_first_access(1'b1, 16'(rng.range(1, 65535)));
    mask_first_access(1'b0, 16'(rng.range(1, 65535)));

    // Register, reserved bits, ignored address bits, unmapped neighbours
    for (int k = 0; k < 3; k++) begin
      pattern = (k == 0) ? '1 : (k == 1) ? 32'h5555_5555 : 32'haaaa_aaaa;
      reg_write(ADDR_CHANNEL_MASK, pattern);
      reg_check(ADDR_CHANNEL_MASK, {16'h0, pattern[15:0]}, '1, "CHANNEL_MASK read back");
    end
    reg_write(ADDR_CHANNEL_MASK | 3, 32'h0000_a5c3);
    reg_check(ADDR_CHANNEL_MASK | 2, 32'h0000_a5c3, '1, "CHANNEL_MASK through paddr[1:0] = 2");
    unmapped = '{'h020, 'h024, 'h080, 'h0fc};
    foreach (unmapped[k]) begin
      expect_slverr(1'b1, unmapped[k], '1, "unmapped address");
      expect_slverr(1'b0, unmapped[k], '0, "unmapped address");
    end
    reg_check(ADDR_CHANNEL_MASK, 32'h0000_a5c3, '1, "CHANNEL_MASK after unmapped writes");
    check_id();
    reg_write(ADDR_CHANNEL_MASK, 32'h0);
    mask_written = '0;
    model.channel_mask = '0;

    // Hot channel, a channel masked throughout, and events
    hot = rng.range(0, 15);
    do
      dead = rng.range(0, 15);
    while (dead == hot);
    steps = 150;
    shape_select = {rng.next()} & 32'h5555_5555;
    configure();
    for (int k = 0; k < steps; k++) begin
      if (rng.chance(55))
        plans.push_back(plan_event(16'h1 << hot, 1, 1500.0, 9000.0));
      else
        plans.push_back(plan_event(rng.channels(rng.range(3, 4)), 0, 1500.0, 9000.0));
    end
    for (int k = 0; k < 8; k++)
      tail.push_back(plan_event(rng.channels(rng.range(2, 4)), 0, 1500.0, 9000.0));

    // Every table word that a masked record can lead to. The mask is written while acq_clk is
    // stopped, so its probe comes with the first hits after the restart.
    mask_mode = 1'b1;
    acq_hold();
    #(3.0);
    acq_run = 1'b0;
    link_run = 1'b0;
    load_shapes(shapes_in_use());
    for (int w = 0; w < 1024; w++)
      need_cmap[w] = 1'b1;
    for (int n = 0; n < 144; n++)
      need_gain[n] = 1'b1;
    for (int n = 0; n < 256; n++)
      need_walk[n] = 1'b1;
    load_needs();
    mask_write(16'h1 << dead, dead, 1'b0);
    #(rng.uniform(100.0, 500.0));
    acq_run = 1'b1;
    link_run = 1'b1;
    #(5.0);
    acq_release();
    mask_settle();
    link_ready_percent = 100;
    pulse_time_sync();

    // Sustained workload with the hot channel toggled
    mask_traffic_done = 1'b0;
    branches_left = 2;
    fork
      begin
        foreach (plans[k]) begin
          drive_paced(plans[k], 2);
          if (rng.chance(20))
            #(rng.uniform(100.0, 1500.0));
        end
        mask_traffic_done = 1'b1;
        branches_left--;
      end
      begin mask_toggles(hot); branches_left--; end
    join_none
    wait (branches_left == 0);
    drain(30000.0);
    check_counters("hot channel workload");

    // Every channel masked, with hits on every port for a window and more
    mask_write(16'hffff, changed_channel(16'hffff), 1'b0);
    mask_settle();
    seen = received.size();
    dense = new(window_cycles);
    for (int row = 0; row < window_cycles; row++)
      for (int port = 0; port < 4; port++)
        dense.place(row, 4 * port + rng.range(0, 3), rng.range(0, 7), rng.range(0, 31));
    drive(dense);
    for (int k = 0; k < 3; k++)
      drive(tail[k]);
    #(5000.0);
    if (received.size() != seen)
      miss($sformatf("%0d records left the link with every channel masked", received.size() - seen));
    check_counters("every channel masked");
    value = 16'h1 << dead;
    mask_write(value, changed_channel(value), 1'b0);
    mask_settle();
    drive_paced(tail[3], 1);
    drain(30000.0);

    // Acquisition reset alone with channels masked. A write during the reset unmasks one channel
    // and masks another. Hits of the masked channels come at the first four edges that accept
    // hits, and the unmasked channel opens the window at the third.
    do
      unmasked = rng.range(0, 15);
    while (unmasked / 4 == hot / 4 || unmasked == dead);
    do
      masked = rng.range(0, 15);
    while (masked / 4 == hot / 4 || masked / 4 == unmasked / 4 || masked == dead);
    mask_write((16'h1 << dead) | (16'h1 << hot) | (16'h1 << unmasked), -1, 1'b0);
    mask_settle();
    acq_reset_request();
    wait_ack(1'b1, "acq reset with channels masked");
    status_settles(5'h01, 5'h07, "acq reset with channels masked");
    ignored_hits = 1'b1;
    repeat (rng.range(4, 12))
      @(posedge acq_clk);
    mask_write((16'h1 << dead) | (16'h1 << hot) | (16'h1 << masked), -1, 1'b0);
    mask_settle();
    repeat (rng.range(0, 8))
      @(posedge acq_clk);
    ignored_hits = 1'b0;
    @(posedge acq_clk);
    after_reset = new(window_cycles);
    for (int row = 0; row < 4; row++) begin
      after_reset.place(row, hot, row, rng.range(0, 31));
      after_reset.place(row, masked, 7 - row, rng.range(0, 31));
    end
    after_reset.place(2, unmasked, rng.range(0, 7), rng.range(0, 31));
    drives_asked++;
    drive_queue.push_back(after_reset);
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    acq_ready_cycles("acq domain reset release with channels masked");
    while (drives_done < drives_asked)
      @(drive_finished);
    if (after_reset.number < 0 || after_reset.open_edge != last_ready_edge + 3)
      miss("bench error: the unmasked hit after the acquisition reset opened no window at its edge");
    reg_check(ADDR_CHANNEL_MASK, {16'h0, mask_written}, '1, "CHANNEL_MASK after the acq reset");
    drain(30000.0);
    pulse_time_sync();
    status_settles(5'h00, 5'h17, "after the acq reset with channels masked");

    // Write as the acquisition stops, the clock stopping within three edges of it
    value = mask_written & ~(16'h1 << masked) & ~(16'h1 << unmasked);
    mask_write(value, changed_channel(value), 1'b0);
    mask_settle();
    drain(30000.0);
    wait_acq_edge(quiet_edge);
    spare = rng.range(0, 15);
    acq_hold();
    mask_write(mask_written ^ (16'h1 << spare), spare, 1'b0);
    repeat (rng.range(0, 2))
      @(posedge acq_clk);
    #(rng.uniform(0.0, acq_period));
    acq_run = 1'b0;
    #(rng.uniform(100.0, 1000.0));
    acq_run = 1'b1;
    acq_release();
    mask_settle();
    drive_paced(tail[4], 1);
    drain(30000.0);
    wait_acq_edge(quiet_edge);

    // Write while acq_clk is stopped, undoing the last one, so that one of the two probes is taken
    acq_hold();
    #(rng.uniform(0.0, acq_period));
    acq_run = 1'b0;
    #(rng.uniform(50.0, 300.0));
    mask_write(mask_written ^ (16'h1 << spare), spare, 1'b0);
    #(rng.uniform(50.0, 300.0));
    acq_run = 1'b1;
    acq_release();
    mask_settle();
    pulse_time_sync();
    drive_paced(tail[5], 1);

    // Mask cleared, last events
    mask_write(16'h0, changed_channel(16'h0), 1'b0);
    mask_settle();
    reg_check(ADDR_CHANNEL_MASK, 32'h0, '1, "CHANNEL_MASK at the end");
    drive_paced(tail[6], 1);
    drive_paced(tail[7], 1);
    drain(30000.0);
    check_counters("channel_mask");
    if (count_markers != 0 || count_cut != 0)
      miss("events were lost in the channel mask run");
    foreach (probe_kinds[kind])
      $display("probe with the bit %s: %0d", kind, probe_kinds[kind]);
    if (!probe_kinds.exists("set, in a window holding its crossings") ||
        !probe_kinds.exists("cleared, in a window"))
      miss("no mask write met a window of the hot channel in both directions");
    others = 0.0;
    foreach (hits_presented[c])
      if (c != hot)
        others += hits_presented[c] / 15.0;
    summary("channel_mask");
    $display("hot channel %0d: %0d hits presented, %0.1f on average on each other channel, channel %0d masked in traffic",
             hot, hits_presented[hot], others, dead);
    $display("%0d CHANNEL_MASK writes, %0d checked by a probe: %0d at the fourth acq_clk edge, %0d later, %0d on a full record",
             mask_writes, probes_fourth + probes_later, probes_fourth, probes_later, probes_blind);
  endtask

  // RUN: ACQUISITION STOP INTERRUPT
  // IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 settle to the model's values. While a write, a core
  // domain reset or a stop that the core domain has not yet seen is under way, the old value is
  // allowed too, and irq may be any value that the allowed bits give.
  bit          stop_irq_on = 1'b0;           // irq checked at every core_clk cycle
  logic        stop_ack_before = 1'b1;
  bit          acq_reset_asked = 1'b0;       // acq_stop_ack rises for a reset, not a stop
  bit          core_reset_asked = 1'b0;
  bit          core_in_reset = 1'b0;
  bit          stop_in_reset = 1'b0;         // a stop began while the core domain was in reset
  int          stops_begun = 0;
  bit          stop_pending = 1'b0;          // begun and not yet seen by the core domain
  int          stop_edges = 0;               // core_clk edges since acq_stop_ack rose
  bit          stop_held = 1'b0;             // acq_stop_ack still high at the third of them
  bit          stop_must_set = 1'b0;
  bit          stop_free = 1'b0;             // the stop may or may not have set the bit
  string       stop_case = "";
  logic        stop_heartbeat = 1'b0;
  bit          clear_open = 1'b0;            // write of 1 to IRQ_STATUS bit 3 under way
  bit          enable_open = 1'b0;           // write to IRQ_ENABLE under way
  bit          enable_next = 1'b0;
  bit          low_irq = 1'b0;               // irq from bits 2:0
  bit          low_next = 1'b0;
  bit          write_met_stop = 1'b0;
  int          write_changes = 0;
  logic        irq_last = 1'b0;
  int          irq_samples = 0;
  int          irq_write_samples = 0;
  int          irq_faults = 0;
  int          irq_rise_max = -1;
  int          gate_closed_rises = 0;
  int          stop_gates [string];
  int          stop_outcomes [string];
  bit          fall_watch = 1'b0;            // core_clk edges at which irq and status[5] fall
  longint      irq_fall_edge = -1;
  longint      cut_fall_edge = -1;

  always @(negedge acq_clk) begin
    if (stop_irq_on && stop_ack_before === 1'b0 && acq_stop_ack === 1'b1 && !acq_reset_asked)
      stop_begins_at_port();
    stop_ack_before = acq_stop_ack;
  end

  always @(posedge core_clk)
    if (stop_pending)
      stop_edges++;

  always @(negedge core_clk)
    if (stop_irq_on)
      stop_irq_follow();

  // Edges of core_clk are counted from the acq_clk edge at which acq_stop_ack rose.
  function automatic void stop_begins_at_port();
    stops_begun++;
    stop_pending = 1'b1;
    stop_edges = int'(core_edges - core_edges_at_acq_edge);
    stop_held = 1'b0;
    stop_must_set = !core_reset_asked && !clear_open;
    if (core_reset_asked)
      stop_in_reset = 1'b1;
    if (clear_open || enable_open)
      write_met_stop = 1'b1;
    stop_heartbeat = status[7];
    stop_gates[status[6] === 1'b1 ? "open" : "closed"]++;
  endfunction

  function automatic logic [2:0] low_status();
    return {count_whole + count_cut_records > 0, count_cut > 0, count_overflow > 0};
  endfunction

  function automatic string may_text(bit [1:0] may);
    return may == 2'b11 ? "0 or 1" : may[1] ? "1" : "0";
  endfunction

  function automatic void stop_pin(bit value);
    model.stop_status = value;
    stop_free = 1'b0;
    stop_outcomes[{stop_case, value ? ", set" : ", not set"}]++;
  endfunction

  function automatic void stop_irq_follow();
    bit [1:0] status_may;
    bit [1:0] enable_may;
    bit [1:0] low_may;
    bit [1:0] irq_may;

    // Core domain reset, seen as status[0] low
    if (core_reset_asked && !core_in_reset && status[0] === 1'b0) begin
      core_in_reset = 1'b1;
      model.core_cleared();
      irq_enable = '0;
      low_irq = 1'b0;
    end
    if (core_in_reset && !core_reset_asked && status[0] === 1'b1)
      core_in_reset = 1'b0;

    // Rise of irq after a stop
    if (irq_last === 1'b0 && irq === 1'b1 && stop_pending) begin
      if (stop_edges > irq_rise_max)
        irq_rise_max = stop_edges;
      if (status[6] === 1'b0 && status[7] === stop_heartbeat)
        gate_closed_rises++;
    end

    // Stop as the core domain sees it. A stop still acknowledged at the third core_clk edge
    // must have set the bit by the fifth.
    if (stop_pending && stop_edges == 3)
      stop_held = acq_stop_ack === 1'b1;
    if (stop_pending && stop_edges >= 5) begin
      stop_pending = 1'b0;
      if (stop_held && stop_must_set)
        model.stop_begins();
      else if (!core_reset_asked)
        stop_free = 1'b1;
    end
    if (stop_free && !stop_pending && !clear_open && !enable_open && !core_reset_asked &&
        model.stop_enable && !low_irq && !$isunknown(irq))
      stop_pin(irq);

    // Values allowed now
    status_may = 2'b01 << model.stop_status;
    if (stop_pending || stop_free)
      status_may = 2'b11;
    if (clear_open || core_reset_asked)
      status_may[0] = 1'b1;
    if (core_in_reset)
      status_may = 2'b01;
    enable_may = 2'b01 << model.stop_enable;
    low_may = 2'b01 << low_irq;
    if (enable_open) begin
      enable_may[enable_next] = 1'b1;
      low_may[low_next] = 1'b1;
    end
    if (core_reset_asked) begin
      enable_may[0] = 1'b1;
      low_may[0] = 1'b1;
    end
    irq_may = '0;
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 2; e++)
        for (int l = 0; l < 2; l++)
          if (status_may[s] && enable_may[e] && low_may[l])
            irq_may[(s & e) | l] = 1'b1;

    if (fall_watch && irq_fall_edge < 0 && irq === 1'b0)
      irq_fall_edge = core_edges;
    if (fall_watch && cut_fall_edge < 0 && status[5] === 1'b0)
      cut_fall_edge = core_edges;

    irq_samples++;
    if (clear_open || enable_open) begin
      irq_write_samples++;
      if (irq !== irq_last)
        write_changes++;
    end
    if ($isunknown(irq) || !irq_may[irq]) begin
      string writing;
      writing = "";
      if (clear_open)
        writing = ", IRQ_STATUS bit 3 being cleared";
      if (enable_open)
        writing = ", IRQ_ENABLE being written";
      irq_faults++;
      if (irq_faults <= 5)
        miss($sformatf("irq %b, allowed %s: IRQ_STATUS bit 3 %s, IRQ_ENABLE bit 3 %s, bits 2:0 %s%s",
                       irq, may_text(irq_may), may_text(status_may), may_text(enable_may),
                       may_text(low_may), writing));
    end
    irq_last = irq;
  endfunction

  // Writes to IRQ_STATUS and IRQ_ENABLE. The bench derives bits 2:0 of IRQ_STATUS from the link,
  // so they are cleared only after the counters have been checked for the last time.
  task automatic stop_write(int addr, logic [31:0] data);
    clear_open = addr == ADDR_IRQ_STATUS && data[3];
    enable_open = addr == ADDR_IRQ_ENABLE;
    enable_next = data[3];
    low_next = |(low_status() & data[2:0]);
    if (clear_open && stop_pending)
      stop_must_set = 1'b0;
    write_met_stop = stop_pending;
    write_changes = 0;
    reg_write(addr, data);
    if (addr == ADDR_IRQ_STATUS) begin
      model.irq_status_written(data);
      if (data[3] && !stop_pending)
        stop_free = 1'b0;
    end else begin
      model.irq_enable_written(data);
      irq_enable = data[2:0];
      low_irq = low_next;
    end
    clear_open = 1'b0;
    enable_open = 1'b0;
    if (write_changes > (write_met_stop ? 2 : 1))
      miss($sformatf("irq changed %0d times during the write of %08h to %03h", write_changes,
                     data, addr));
  endtask

  // Read-back of both bits against the model. A stop whose outcome is free is settled here.
  task automatic stop_read_check(string what);
    logic [31:0] status_data;
    logic [31:0] enable_data;
    reg_read(ADDR_IRQ_STATUS, status_data);
    if (stop_pending)
      miss({"bench error: ", what, ": IRQ_STATUS read while a stop is not yet seen"});
    if (stop_free && !stop_pending && !$isunknown(status_data[3]))
      stop_pin(status_data[3]);
    if (status_data[3] !== model.stop_status || status_data[31:4] !== '0)
      miss($sformatf("%s: IRQ_STATUS reads %08h, bit 3 expected %b", what, status_data,
                     model.stop_status));
    reg_read(ADDR_IRQ_ENABLE, enable_data);
    if (enable_data[3] !== model.stop_enable || enable_data[31:4] !== '0)
      miss($sformatf("%s: IRQ_ENABLE reads %08h, bit 3 expected %b", what, enable_data,
                     model.stop_enable));
    if (irq !== (model.stop_irq() | low_irq))
      miss($sformatf("%s: irq %b after the reads, expected %b", what, irq,
                     model.stop_irq() | low_irq));
  endtask

  task automatic stop_enable_set(bit enable);
    if (model.stop_enable != enable)
      stop_write(ADDR_IRQ_ENABLE, {28'd0, enable, irq_enable});
  endtask

  // The core domain has seen the stop, or has had five core_clk edges to see it
  task automatic stop_seen(int begun, string what);
    realtime deadline;
    deadline = $realtime + 240 * core_period;
    while ((stops_begun <= begun || stop_pending) && $realtime < deadline)
      #(5.0);
    if (stops_begun <= begun)
      miss({what, ": no rise of acq_stop_ack"});
    else if (stop_pending)
      miss($sformatf("%s: fewer than five core_clk edges in %0g us after acq_stop_ack rose", what,
                     240 * core_period / 1000.0));
  endtask

  // Time in which the phase between acq_clk and core_clk goes once round, 50 ns at 10 and 12.5 ns
  // and about 3.3 us at 10 and 10.03 ns. Equal periods keep one phase, and one period is returned.
  function automatic real phase_turn_ns();
    real drift;
    drift = core_period > acq_period ? core_period - acq_period : acq_period - core_period;
    if (drift < 0.001)
      return core_period;
    return acq_period * core_period / drift;
  endfunction

  task automatic stop_clear(string what);
    stop_write(ADDR_IRQ_STATUS, 32'h8);
    stop_read_check(what);
  endtask

  // One stop. The bit is cleared while acq_clk is stopped or after the stop has ended, and a
  // clear during the stop must not let the same stop set it again.
  task automatic stop_irq_cycle(bit enable, bit clear_during, real length_ns, string what);
    int begun;
    stop_enable_set(enable);
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, what);
    stop_read_check({what, ", stop seen"});
    #(rng_stop.uniform(0.0, acq_period));
    acq_run = 1'b0;
    #(length_ns / 2.0);
    if (clear_during) begin
      stop_clear({what, ", cleared during the stop"});
      repeat (rng_stop.range(1, 20))
        @(posedge core_clk);
      stop_read_check({what, ", later in the stop"});
    end
    #(length_ns / 2.0);
    acq_run = 1'b1;
    repeat (rng_stop.range(1, 4))
      @(posedge acq_clk);
    acq_release();
    repeat (8)
      @(posedge core_clk);
    stop_read_check({what, ", after the stop"});
    if (!clear_during)
      stop_clear({what, ", cleared after the stop"});
  endtask

  // Outcome free: a request withdrawn at once, a stop inside a core_clk stop
  task automatic stop_settle(string what);
    repeat (4)
      @(posedge core_clk);
    stop_read_check(what);
    if (model.stop_status)
      stop_clear({what, ", cleared"});
  endtask

  task automatic core_reset_hold();
    core_reset_asked = 1'b1;
    core_reset_level = 1;
    reg_write(ADDR_DOMAIN_RESET, 32'h2);
    wait_core_ready(1'b0, "core domain reset");
  endtask

  task automatic core_reset_release(string what);
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    core_reset_asked = 1'b0;
    core_reset_level = 0;
    if (stop_in_reset) begin
      stop_in_reset = 1'b0;
      stop_free = 1'b1;
    end
    core_ready_cycles(what);
  endtask

  // rst_n pulsed while the stop request is held. acq_stop_ack stays high until the request falls,
  // but stopped resets low, so the stop must not be seen.
  task automatic chip_reset_in_stop();
    stop_irq_on = 1'b0;
    monitors_on = 1'b0;
    link_rx_on = 1'b0;
    @(posedge apb_clk);
    #(rng.uniform(2.0, 40.0));
    rst_n = 1'b0;
    #(rng.uniform(50.0, 150.0));
    rst_n = 1'b1;
    forget_traffic();
    model.core_cleared();
    model.channel_mask = '0;
    mask_written = '0;
    irq_enable = '0;
    low_irq = 1'b0;
    stop_pending = 1'b0;
    stop_free = 1'b0;
    irq_last = 1'b0;
    branches_left = 2;
    fork
      begin core_ready_cycles("core after rst_n in a stop"); branches_left--; end
      begin repeat (READY_CYCLES) @(posedge apb_clk); branches_left--; end
    join_none
    wait (branches_left == 0);
    if (acq_stop_ack !== 1'b1)
      miss("acq_stop_ack fell after rst_n while acq_stop_req was held high");
    monitors_on = 1'b1;
    link_rx_on = 1'b1;
    stop_irq_on = 1'b1;
    check_cleared("after rst_n in a stop");
  endtask

  task automatic run_stop_irq();
    int         begun;
    bench_event plan [$];

    stop_irq_on = 1'b1;

    // Reset values, reserved bits, enable after rst_n
    stop_read_check("after rst_n");
    stop_write(ADDR_IRQ_ENABLE, '1);
    reg_check(ADDR_IRQ_ENABLE, 32'hf, '1, "IRQ_ENABLE after writing ones");
    stop_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_check(ADDR_IRQ_ENABLE, 32'h8, '1, "IRQ_ENABLE bit 3 read back");
    repeat (60)
      @(posedge core_clk);
    stop_write(ADDR_IRQ_STATUS, '1);
    stop_read_check("IRQ_STATUS after writing ones");

    // Idle stops with the core clock gate closed. The first also writes 0 to bit 3.
    check_gate_closes("before the first stop");
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, "first stop");
    stop_write(ADDR_IRQ_STATUS, 32'h7);
    stop_read_check("bit 3 after writing 0 to it");
    acq_release();
    stop_clear("first stop, cleared after it");
    for (int k = 0; k < 6; k++) begin
      check_gate_closes("before an idle stop");
      stop_irq_cycle(k % 3 != 2, k % 2 == 0, rng_stop.uniform(200.0, 1500.0), "idle stop");
    end
    if (gate_closed_rises == 0)
      miss("irq never rose with the core clock gate closed");

    // Enable written while bit 3 is set
    check_gate_closes("before the enable writes");
    stop_enable_set(1'b0);
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, "stop with bit 3 disabled");
    acq_release();
    stop_read_check("stop with bit 3 disabled");
    stop_enable_set(1'b1);
    stop_enable_set(1'b0);
    stop_enable_set(1'b1);
    stop_clear("enable writes, cleared");

    // Requests withdrawn at once, which raise acq_stop_ack for one cycle. Each goes out at a random
    // time within one turn of the phase between acq_clk and core_clk.
    for (int k = 0; k < 10; k++) begin
      check_gate_closes("before a withdrawn request");
      #(rng_stop.uniform(0.0, phase_turn_ns()));
      stop_case = "withdrawn request";
      begun = stops_begun;
      acq_quick_stop(k % 4 == 3 ? 1 : 0);
      stop_seen(begun, "withdrawn request");
      stop_settle("withdrawn request");
    end

    // A stop begun while core_clk is stopped is seen at the restart. One that also ends there
    // may be missed.
    check_gate_closes("before the core_clk stops");
    core_run = 1'b0;
    core_stops++;
    begun = stops_begun;
    acq_hold();
    #(rng.uniform(100.0, 400.0));
    core_run = 1'b1;
    stop_seen(begun, "stop begun with core_clk stopped");
    acq_release();
    stop_settle("stop begun with core_clk stopped");

    core_run = 1'b0;
    core_stops++;
    stop_case = "stop inside a core_clk stop";
    begun = stops_begun;
    acq_hold();
    repeat (rng.range(3, 10))
      @(posedge acq_clk);
    acq_release();
    #(rng.uniform(50.0, 200.0));
    core_run = 1'b1;
    stop_seen(begun, stop_case);
    stop_settle(stop_case);

    // An acquisition domain reset is not a stop
    acq_reset_asked = 1'b1;
    acq_reset_request();
    wait_ack(1'b1, "acq reset");
    repeat (rng.range(8, 20))
      @(posedge acq_clk);
    reg_write(ADDR_DOMAIN_RESET, 32'h0);
    acq_ready_cycles("acq domain reset release");
    acq_reset_asked = 1'b0;
    repeat (8)
      @(posedge core_clk);
    stop_read_check("after an acquisition domain reset");
    pulse_time_sync();

    // Core domain reset during a stop. The synchronizer and its previous value keep the chip
    // reset, so the release must not count the stop again.
    stop_enable_set(1'b1);
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, "stop before a core domain reset");
    core_reset_hold();
    repeat (rng.range(10, 40))
      @(posedge core_clk);
    core_reset_release("core domain reset release during a stop");
    stop_read_check("after a core domain reset during a stop");
    stop_enable_set(1'b1);
    repeat (40)
      @(posedge core_clk);
    stop_read_check("core domain reset during a stop, bit 3 enabled again");
    acq_release();
    stop_irq_cycle(1'b1, 1'b0, rng_stop.uniform(200.0, 800.0), "stop after the core domain reset");

    // Stop begun during a core domain reset, which may be missed
    core_reset_hold();
    stop_case = "stop begun in a core domain reset";
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, stop_case);
    core_reset_release("core domain reset release in a stop begun during it");
    stop_enable_set(1'b1);
    stop_read_check(stop_case);
    acq_release();
    if (model.stop_status)
      stop_clear({stop_case, ", cleared"});

    // Chip reset during a stop, then bit 3 enabled
    stop_enable_set(1'b1);
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, "stop before rst_n");
    chip_reset_in_stop();
    stop_read_check("after rst_n in a stop");
    stop_write(ADDR_IRQ_ENABLE, 32'h8);
    repeat (60)
      @(posedge core_clk);
    stop_read_check("after rst_n in a stop, bit 3 enabled");
    acq_release();
    repeat (8)
      @(posedge core_clk);
    stop_read_check("after rst_n in a stop, request released");

    // Stops with the core busy
    shape_select = '0;
    configure();
    for (int k = 0; k < 8; k++) begin
      plan.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));
      note_event_needs(plan[k]);
    end
    load_shapes(4'b0001);
    load_needs();
    link_ready_percent = 100;
    pulse_time_sync();
    for (int k = 0; k < plan.size(); k++) begin
      drive(plan[k]);
      if (k != 5)
        wait_acq_edge(plan[k].open_edge + window_cycles + rng.range(3, 24));
      stop_irq_cycle(k % 4 != 3, k % 2 == 0, rng_stop.uniform(200.0, 1500.0),
                     k == 5 ? "stop in an open window" : "stop in traffic");
    end
    drain(30000.0);
    if (!stop_gates.exists("open") || stop_gates["open"] < 4)
      miss("bench error: fewer than four stops began with the core clock gate open");

    // Bit 3 beside bit 2, which the records have set
    stop_write(ADDR_IRQ_ENABLE, 32'hc);
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, "stop with bits 2 and 3 enabled");
    stop_write(ADDR_IRQ_ENABLE, 32'h8);
    stop_clear("bit 3 cleared with bit 2 set");
    stop_write(ADDR_IRQ_ENABLE, 32'h4);
    stop_write(ADDR_IRQ_ENABLE, 32'h0);
    acq_release();

    drain(30000.0);
    check_counters("stop_irq");
    if (count_cut != 1 || count_overflow != 0 || count_whole != plan.size() - 1)
      miss($sformatf("%0d whole, %0d cut and %0d overflow events, one cut expected", count_whole,
                     count_cut, count_overflow));

    // The cut event set IRQ_STATUS bit 1, which status[5] shows. Clearing bits 1 and 3 in one
    // write, irq must fall no later than status[5].
    stop_write(ADDR_IRQ_ENABLE, 32'h8);
    begun = stops_begun;
    acq_hold();
    stop_seen(begun, "stop before the clear of bits 1 and 3");
    if (status[5] !== 1'b1)
      miss("bench error: status[5] low after a cut event");
    irq_fall_edge = -1;
    cut_fall_edge = -1;
    fall_watch = 1'b1;
    stop_write(ADDR_IRQ_STATUS, 32'ha);
    fall_watch = 1'b0;
    if (irq_fall_edge < 0 || cut_fall_edge < 0 || irq_fall_edge > cut_fall_edge)
      miss($sformatf("clear of IRQ_STATUS bits 1 and 3: irq fell at core_clk edge %0d, status[5] at %0d",
                     irq_fall_edge, cut_fall_edge));
    stop_read_check("after the clear of bits 1 and 3");
    acq_release();
    stop_write(ADDR_IRQ_ENABLE, 32'h0);
    stop_read_check("end of the run");
    if (irq_faults > 5)
      miss($sformatf("%0d more irq faults", irq_faults - 5));
    summary("stop_irq");
    foreach (stop_gates[gate])
      $display("stops begun with the core clock gate %s: %0d", gate, stop_gates[gate]);
    foreach (stop_outcomes[outcome])
      $display("%s: %0d", outcome, stop_outcomes[outcome]);
    $display("stop requests withdrawn before acq_stop_ack rose: %0d, after: %0d", quick_taken,
             quick_late);
    $display("irq checked at %0d core_clk edges, %0d of them during writes to 0x10C and 0x110",
             irq_samples, irq_write_samples);
    $display("irq rose at most %0d core_clk edges after acq_stop_ack, %0d times with the core clock gate closed",
             irq_rise_max, gate_closed_rises);
  endtask

  // MAIN
  bit           bench_ready = 1'b0;   // reset done, the named run may start
  initial begin
    real period;
    for (int port = 0; port < 4; port++) begin
      hit_chan[port] = '0;
      hit_thr[port] = '0;
      hit_fine[port] = '0;
    end
    for (int i = 0; i < 12; i++) begin
      rx_bytes[i] = '0;
      resend_bytes[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period < 9.9 || period > 10.1)
        $display("note: +period_ns=%0.3f taken as the acq_clk period", period);
      acq_period = period;
    end
    if ($value$plusargs("core_period_ns=%f", period)) begin
      $display("note: +core_period_ns=%0.3f taken as the core_clk period", period);
      core_period = period;
    end
    rng = new(longint'(seed) * 1000 + test_name.len());
    rng_link = new(longint'(seed) * 7919 + 17);
    rng_acq = new(longint'(seed) * 104729 + 5);
    rng_stop = new(longint'(seed) * 15485863 + 3);
    rng_quick = new(longint'(seed) * 32452843 + 11);
    table_salt = mix(seed, 32'hfe11);
    model = new();
    fill_model_tables();
    set_model();
    $display("run %s, seed %0d", test_name, seed);

    bench_start();
    case (test_name)
      "workload", "stop_restart", "domain_reset", "chip_reset", "overflow", "tables", "time_sync",
      "link", "fit_accuracy", "crossing", "channel_mask", "stop_irq":
        bench_ready = 1'b1;
      default: begin
        miss({"no run named ", test_name});
        finish_run();
      end
    endcase
  end

  // RUNS
  // Each run has a process of its own. Every task that a process calls is compiled into it, and
  // one process that held all the runs became a single function that took most of the build.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_limit_ns = 1.0e6;
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stop_restart") begin
      run_limit_ns = 2.0e6;
      run_stop_restart();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "domain_reset") begin
      run_limit_ns = 4.0e6;
      run_domain_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "chip_reset") begin
      run_chip_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "overflow") begin
      run_limit_ns = 4.0e6;
      run_overflow();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "tables") begin
      run_limit_ns = 6.0e6;
      run_tables();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "time_sync") begin
      run_time_sync();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "link") begin
      run_link();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "fit_accuracy") begin
      run_fit_accuracy();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "crossing") begin
      run_crossing();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "channel_mask") begin
      run_limit_ns = 3.0e6;
      run_channel_mask();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stop_irq") begin
      run_stop_irq();
      finish_run();
    end
  end

  // WATCHDOG
  initial begin
    #(1.0);
    while ($realtime < run_limit_ns)
      #(1000.0);
    miss($sformatf("watchdog: run %s still going after %0.0f ns", test_name, run_limit_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d misses", misses);
      $error("run %s: %0d misses", test_name, misses);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

endmodule
