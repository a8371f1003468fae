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

  // Inputs change on the falling edge, half a period from the edge that samples them.
  always @(negedge acq_clk) begin
    logic [3:0] valid;
    bit         sync_next;
    int         code;

    valid = '0;
    sync_next = sync_request;
    sync_request = 1'b0;
    follow_stop();
    follow_quick_stop();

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
        drives_done++;
        -> drive_finished;
      end else begin
        if (drive_row == driving.sync_row)
          sync_next = 1'b1;
        if (drive_row == 0 && (accept_next || !stops_anywhere))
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
          drives_done++;
          -> drive_finished;
        end
      end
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
    if (acq_edges <= last.open_edge + last.window + 2) begin
      last.allow_cut_record = 1'b1;
      last.allow_cut_marker = 1'b1;
    end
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

  function automatic void check_record(bit [95:0] got, realtime first_ns);
    bit         resend_marker;
    bit [7:0]   flags;
    int         number;
    int         count;
    bench_event ev;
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
    if (number != (ev.number & 16'hffff)) begin
      report_record($sformatf("event number %0d out of order, expected %0d", number,
                              ev.number & 16'hffff), ev, got, expected_frame(ev, 1'b0, ev.records));
      next_index++;
      return;
    end

    // Marker
    if (flags[5]) begin
      count = int'(got[63:48]);
      count_markers++;
      wanted = model.marker_frame(ev.number, count, flags[6], flags[7]);
      if (got != wanted || count == 0 || (!flags[6] && !flags[7]))
        report_record($sformatf("marker for event %0d malformed", number), null, got, wanted);
      if (next_index + count > events.size()) begin
        report_record($sformatf("marker covers %0d events from %0d, only %0d were opened",
                                count, number, events.size()), null, got, wanted);
        count = events.size() - next_index;
      end
      cut_seen = 1'b0;
      overflow_seen = 1'b0;
      for (int i = 0; i < count; i++) begin
        ev = events[next_index + i];
        cut_seen |= ev.allow_cut_marker;
        overflow_seen |= ev.allow_overflow;
        if (!((flags[6] && ev.allow_overflow) || (flags[7] && ev.allow_cut_marker)))
          report_record($sformatf("event %0d left inside a marker (flags %02h) without cause",
                                  ev.number, flags), ev, got, expected_frame(ev, 1'b0, ev.records));
        else if (ev.marker_cut && !flags[7])
          report_record($sformatf("event %0d met a stop request but left inside a marker without bit 7",
                                  ev.number), ev, got, expected_frame(ev, 1'b0, ev.records));
        ev.delivered = 1'b1;
        ev.first_byte_ns = first_ns;
      end
      if (flags[6] && !overflow_seen)
        report_record($sformatf("marker for event %0d has bit 6, but no event it covers found the FIFO full",
                                number), null, got, wanted);
      if (flags[7] && !cut_seen && !resend_marker)
        report_record($sformatf("marker for event %0d has bit 7, but no event it covers was cut",
                                number), null, got, wanted);
      if (flags[6])
        count_overflow += count;
      if (flags[7])
        count_cut += count;
      next_index += count;
      return;
    end

    // Event record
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
    deadline = $realtime + 5000.0;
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
    acq_run = 1'b0;
    #(length_ns);
    acq_run = 1'b1;
    repeat (rng_stop.range(1, 4))
      @(posedge acq_clk);
    acq_release();
  endtask

  task automatic core_stop_cycle(real length_ns);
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
      first[b].allow_overflow = 1'b1;
      second[b].allow_overflow = 1'b1;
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
    #(200.0);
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
    deadline = $realtime + 3000.0;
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
      "link", "fit_accuracy", "crossing":
        bench_ready = 1'b1;
      default: begin
        miss({"no run named ", test_name});
        finish_run();
      end
    endcase
  end

  // RUNS
  // Each run has a process of its own. Every task that a process calls is compiled into it, and
  // one process that held all ten runs became a single function that took most of the build.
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
