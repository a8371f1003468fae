diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 04:39:16.317062442 +0000
+++ b/design.json	2026-12-22 04:39:24.307042974 +0000
@@ -80,7 +80,8 @@
       "+test=time_sync",
       "+test=link",
       "+test=fit_accuracy",
-      "+test=crossing"
+      "+test=crossing",
+      "+test=channel_mask"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-22 04:39:16.316972297 +0000
+++ b/model/README.rst	2026-12-22 04:39:30.106702058 +0000
@@ -33,6 +33,10 @@
      - The 96-bit record of an event or a marker, byte 0 in bits 95:88
    * - ``pulse_crossings``
      - Slot mask and offsets of a pulse of given amplitude and start, from the continuous template
+   * - ``channel_mask``, ``hit_masked``
+     - ``CHANNEL_MASK`` as written over APB, and whether a hit of a port and channel is dropped.
+       The model applies the mask at once; the bench applies it only to hits from the fourth
+       ``acq_clk`` edge after the write completes and keeps the changed channel quiet before then.
    * - ``step_t0``
      - ``t0`` after each of the four iterations of the last ``fit_channel`` call, for debug prints
 
diff -ruN a/model/ferrite_model.sv b/model/ferrite_model.sv
--- a/model/ferrite_model.sv	2026-12-22 04:39:16.316988241 +0000
+++ b/model/ferrite_model.sv	2026-12-22 04:39:24.306996555 +0000
@@ -15,6 +15,7 @@
     int          level [4];
     int          shape [16];
     int          fit_lead;
+    bit [15:0]   channel_mask;        // CHANNEL_MASK as written over APB
 
     int          step_t0 [4];         // t0 after each iteration of the last integer fit
 
@@ -27,10 +28,18 @@
       level = '{256, 768, 1536, 2560};
       shape = '{default: 0};
       fit_lead = 4;
+      channel_mask = '0;
       step_t0 = '{default: 0};
       template_known = '{default: 1'b0};
     endfunction
 
+    // CHANNEL MASK
+    // A hit of a masked channel is not accepted; the bench applies this once the write has
+    // passed the synchronizers
+    function bit hit_masked(int port, int chan);
+      return channel_mask[4 * port + chan];
+    endfunction
+
     // ARITHMETIC
 
     static function int round_real(real x);
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-22 04:39:16.316382282 +0000
+++ b/rtl/apb_regs.sv	2026-12-22 04:39:24.306222784 +0000
@@ -25,6 +25,7 @@
   output logic [3:0][11:0] cfg_level,
   output logic [31:0]      cfg_shape,
   output logic [7:0]       cfg_fit_lead,
+  output logic [15:0]      cfg_chan_mask,
 
   // STATUS FROM OTHER DOMAINS
   input  logic             acq_rst_n,
@@ -52,6 +53,7 @@
   localparam logic [9:0] ADDR_SHAPE        = 10'h005;
   localparam logic [9:0] ADDR_FIT_LEAD     = 10'h006;
   localparam logic [9:0] ADDR_STATUS       = 10'h007;
+  localparam logic [9:0] ADDR_CHANNEL_MASK = 10'h010;
 
   localparam logic [31:0] ID_VALUE = 32'h4D56_0100 | 32'(N_LANES);
 
@@ -99,7 +101,7 @@
   assign setup_phase = psel & ~penable;
   assign transfer_done = psel & penable & pready;
   assign core_region = (paddr[11:8] == 4'h1);
-  assign local_hit = (paddr[11:5] == 7'h00);
+  assign local_hit = (paddr[11:5] == 7'h00) | (word_addr == ADDR_CHANNEL_MASK);
   assign local_write = transfer_done & pwrite & local_hit;
 
   // LOCAL READ DATA
@@ -116,6 +118,7 @@
       ADDR_SHAPE:        local_rdata = cfg_shape;
       ADDR_FIT_LEAD:     local_rdata[7:0] = cfg_fit_lead;
       ADDR_STATUS:       local_rdata[4:0] = status_value;
+      ADDR_CHANNEL_MASK: local_rdata[15:0] = cfg_chan_mask;
       default:           local_rdata = '0;
     endcase
   end
@@ -128,6 +131,7 @@
       cfg_level <= {12'hA00, 12'h600, 12'h300, 12'h100};
       cfg_shape <= '0;
       cfg_fit_lead <= 8'd4;
+      cfg_chan_mask <= '0;
     end else if (local_write) begin
       case (word_addr)
         ADDR_DOMAIN_RESET: domain_reset <= pwdata[2:0];
@@ -142,6 +146,7 @@
         end
         ADDR_SHAPE:        cfg_shape <= pwdata;
         ADDR_FIT_LEAD:     cfg_fit_lead <= pwdata[7:0];
+        ADDR_CHANNEL_MASK: cfg_chan_mask <= pwdata[15:0];
         default: ;
       endcase
     end
diff -ruN a/rtl/ferrite_mvt.sv b/rtl/ferrite_mvt.sv
--- a/rtl/ferrite_mvt.sv	2026-12-22 04:39:16.316519208 +0000
+++ b/rtl/ferrite_mvt.sv	2026-12-22 04:39:24.306755153 +0000
@@ -121,6 +121,7 @@
   logic [3:0][11:0]  cfg_level;
   logic [31:0]       cfg_shape;
   logic [7:0]        cfg_fit_lead;
+  logic [15:0]       cfg_chan_mask;
   logic              creq_write;
   logic [7:0]        creq_addr;
   logic [31:0]       creq_wdata;
@@ -147,6 +148,7 @@
     .cfg_level    (cfg_level),
     .cfg_shape    (cfg_shape),
     .cfg_fit_lead (cfg_fit_lead),
+    .cfg_chan_mask (cfg_chan_mask),
     .acq_rst_n    (acq_rst_n),
     .core_rst_n   (core_rst_n),
     .link_rst_n   (link_rst_n),
@@ -161,6 +163,18 @@
     .cack_err     (cack_err)
   );
 
+  // ACQUISITION: CHANNEL MASK
+  // Each bit is synchronized alone. The synchronizers take the chip reset, so an acquisition
+  // domain reset keeps the mask in force.
+  logic [3:0][3:0] chan_mask;
+
+  synchronizer #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_mask_sync (
+    .clk   (acq_ck),
+    .rst_n (acq_chip_rst_n),
+    .d     (cfg_chan_mask),
+    .q     (chan_mask)
+  );
+
   // ACQUISITION: HIT PORTS
   logic [3:0]       hit_valid;
   logic [3:0][1:0]  hit_chan;
@@ -184,6 +198,7 @@
       .clk       (acq_ck),
       .rst_n     (acq_rst_n),
       .accept    (hit_accept),
+      .chan_mask (chan_mask[q]),
       .hit_valid (hit_valid[q]),
       .hit_chan  (hit_chan[q]),
       .hit_thr   (hit_thr[q]),
diff -ruN a/rtl/hit_capture.sv b/rtl/hit_capture.sv
--- a/rtl/hit_capture.sv	2026-12-22 04:39:16.316572808 +0000
+++ b/rtl/hit_capture.sv	2026-12-22 04:39:24.306403515 +0000
@@ -1,8 +1,9 @@
-// Input register of one hit port.
+// Input register of one hit port, which drops hits of masked channels.
 module hit_capture (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       accept,
+  input  logic [3:0] chan_mask,              // synchronized, one bit a channel of the quad
   input  logic       hit_valid,
   input  logic [1:0] hit_chan,
   input  logic [1:0] hit_thr,
@@ -18,7 +19,7 @@
     if (!rst_n) begin
       cap_valid <= 1'b0;
     end else begin
-      cap_valid <= hit_valid & accept;
+      cap_valid <= hit_valid & accept & ~chan_mask[hit_chan];
     end
   end
 
diff -ruN a/tb/ferrite_tb.sv b/tb/ferrite_tb.sv
--- a/tb/ferrite_tb.sv	2026-12-22 04:39:16.316803694 +0000
+++ b/tb/ferrite_tb.sv	2026-12-22 05:15:59.638528261 +0000
@@ -14,6 +14,7 @@
   localparam int ADDR_SHAPE_SELECT    = 'h014;
   localparam int ADDR_FIT_LEAD        = 'h018;
   localparam int ADDR_STATUS          = 'h01c;
+  localparam int ADDR_CHANNEL_MASK    = 'h040;
   localparam int ADDR_TABLE_SELECT    = 'h100;
   localparam int ADDR_TABLE_ADDR      = 'h104;
   localparam int ADDR_TABLE_DATA      = 'h108;
@@ -287,6 +288,30 @@
   int         quick_late = 0;
   int         quick_kinds [string];
 
+  // CHANNEL MASK
+  bit          mask_mode = 1'b0;           // the driver applies CHANNEL_MASK to the hits it presents
+  logic [15:0] mask_written = '0;          // CHANNEL_MASK as last written
+  bit          mask_pending = 1'b0;        // a write whose fourth acq_clk edge has not come
+  logic [15:0] mask_next_value = '0;
+  logic [15:0] mask_changed = '0;
+  realtime     mask_done_ns = 0;           // apb_clk edge at which the write completes
+  bit          mask_done_seen = 1'b0;
+  int          mask_edges = 0;             // acq_clk edges after that edge
+  bit          mask_hole = 1'b0;           // changed channels stay quiet at the next edge
+  bit          mask_probe_due = 1'b0;
+  int          mask_probe_chan = 0;
+  bit          probe_driving = 1'b0;       // the driver presents a probe of its own
+  realtime     acq_rise_ns = 0;
+  int          mask_writes = 0;
+  int          probes_fourth = 0;
+  int          probes_later = 0;
+  int          probes_blind = 0;
+  int          probe_kinds [string];
+  int          hits_presented [16] = '{default: 0};
+  bit          mask_traffic_done = 1'b0;
+  bench_random rng_mask;                   // write times
+  bench_random rng_probe;                  // probe slots and codes
+
   // Inputs change on the falling edge, half a period from the edge that samples them.
   always @(negedge acq_clk) begin
     logic [3:0] valid;
@@ -298,6 +323,7 @@
     sync_request = 1'b0;
     follow_stop();
     follow_quick_stop();
+    mask_follow();
 
     // Next event
     if (!drive_busy && drive_queue.size() > 0 &&
@@ -353,6 +379,8 @@
       note_ready("acq restart", restart_edges);
     end
 
+    valid |= place_probe();
+
     // Hits of the event being presented
     if (drive_busy) begin
       if (acq_stop_ack !== 1'b0) begin
@@ -365,12 +393,17 @@
           refused_events++;
         driving.finished = 1'b1;
         drive_busy = 1'b0;
-        drives_done++;
+        if (probe_driving)
+          probe_driving = 1'b0;
+        else
+          drives_done++;
         -> drive_finished;
       end else begin
         if (drive_row == driving.sync_row)
           sync_next = 1'b1;
-        if (drive_row == 0 && (accept_next || !stops_anywhere))
+        if (mask_mode)
+          mask_row(sync_next);
+        else if (drive_row == 0 && (accept_next || !stops_anywhere))
           open_event(driving, sync_next);
         for (int port = 0; port < 4; port++) begin
           code = driving.plan[drive_row * 4 + port];
@@ -389,7 +422,10 @@
             refused_events++;
           driving.finished = 1'b1;
           drive_busy = 1'b0;
-          drives_done++;
+          if (probe_driving)
+            probe_driving = 1'b0;
+          else
+            drives_done++;
           -> drive_finished;
         end
       end
@@ -539,6 +575,181 @@
     end
   endfunction
 
+  // CHANNEL MASK AT THE PORTS
+  // The model applies CHANNEL_MASK at once. The driver applies a write only from the fourth
+  // acq_clk edge after it completes, and presents no hit of a changed channel at the edges between,
+  // where either bit may be seen.
+  always @(posedge acq_clk) begin
+    acq_rise_ns = $realtime;
+    if (mask_pending && $realtime > mask_done_ns + 0.001)
+      mask_edges++;
+  end
+
+  always @(posedge apb_clk)
+    if (mask_pending && !mask_done_seen && apb_psel === 1'b1 && apb_penable === 1'b1 &&
+        apb_paddr == 12'(ADDR_CHANNEL_MASK)) begin
+      mask_done_seen = 1'b1;
+      if ($realtime < mask_done_ns - 0.01 || $realtime > mask_done_ns + 0.01)
+        miss($sformatf("bench error: CHANNEL_MASK write completed at %0.3f ns, expected %0.3f ns",
+                       $realtime, mask_done_ns));
+    end
+
+  // The next edge comes half a period on, since the clock never stops while a write is pending
+  // with hits to present.
+  function automatic void mask_follow();
+    mask_hole = 1'b0;
+    if (!mask_mode || !mask_pending)
+      return;
+    if (mask_edges >= 3) begin
+      model.channel_mask = mask_next_value;
+      if (!mask_probe_due)
+        mask_pending = 1'b0;
+    end else if ($realtime + acq_period / 2.0 > mask_done_ns - 0.05) begin
+      mask_hole = 1'b1;
+    end
+  endfunction
+
+  // Hit code as presented: NO_HIT for a quiet channel, and a masked hit marked as not taken
+  function automatic int mask_verdict(int port, int code);
+    int chan;
+    if (code == NO_HIT || code[10])
+      return code;
+    chan = (code >> 8) & 3;
+    if (mask_hole && mask_changed[4 * port + chan])
+      return NO_HIT;
+    if (model.hit_masked(port, chan))
+      return code | (1 << 10);
+    return code;
+  endfunction
+
+  // Rows ahead of the first hit taken are dropped, so that the window opens on row 0.
+  function automatic void shift_plan(bench_event ev, int rows);
+    for (int i = 0; i < ev.window * 4; i++)
+      ev.plan[i] = (i + rows * 4 < ev.window * 4) ? ev.plan[i + rows * 4] : NO_HIT;
+    ev.last_row -= rows;
+  endfunction
+
+  function automatic void mask_row(bit sync_next);
+    int code;
+    bit taken;
+    taken = 1'b0;
+    for (int port = 0; port < 4; port++) begin
+      code = mask_verdict(port, driving.plan[drive_row * 4 + port]);
+      driving.plan[drive_row * 4 + port] = code;
+      if (code != NO_HIT) begin
+        hits_presented[4 * port + ((code >> 8) & 3)]++;
+        if (!code[10])
+          taken = 1'b1;
+      end
+    end
+    if (driving.number < 0 && taken && (accept_next || !stops_anywhere)) begin
+      shift_plan(driving, drive_row);
+      drive_row = 0;
+      driving.derive(driving.window);
+      open_event(driving, sync_next);
+    end
+    driving.derive(driving.window);
+    if (driving.number >= 0 && driving.open_edge + driving.window + 3 + driving.records > quiet_edge)
+      quiet_edge = driving.open_edge + driving.window + 3 + driving.records;
+  endfunction
+
+  // Slots of a channel filled by hits taken in the first rows
+  function automatic bit [7:0] slots_taken(bench_event ev, int chan, int rows);
+    bit [7:0] taken;
+    int       code;
+    taken = '0;
+    for (int row = 0; row < rows && row < ev.window; row++) begin
+      code = ev.plan[row * 4 + chan / 4];
+      if (code != NO_HIT && !code[10] && ((code >> 8) & 3) == chan % 4)
+        taken[((code >> 6) & 3) * 2 + ((code >> 5) & 1)] = 1'b1;
+    end
+    return taken;
+  endfunction
+
+  function automatic int free_slot(bit [7:0] taken);
+    int slot;
+    if (taken == 8'hff)
+      return rng_probe.range(0, 7);
+    do
+      slot = rng_probe.range(0, 7);
+    while (taken[slot]);
+    return slot;
+  endfunction
+
+  // Probe of the changed channel at the fourth edge after the write, or at the first edge after
+  // it at which the hit meets an open window or an idle builder. A masked probe must be dropped and
+  // an unmasked one taken, in a window or opening one.
+  function automatic logic [3:0] place_probe();
+    int         chan;
+    int         port;
+    int         slot;
+    int         fine;
+    int         code;
+    int         row;
+    bit [7:0]   taken;
+    bench_event last;
+    bench_event probe;
+    logic [3:0] shown;
+    string      kind;
+
+    if (!mask_mode || !mask_pending || !mask_probe_due || mask_edges < 3 || !accept_next ||
+        stop_want || acq_stop_req)
+      return '0;
+    chan = mask_probe_chan;
+    port = chan / 4;
+    fine = rng_probe.range(0, 31);
+    shown = '0;
+    if (events.size() > 0)
+      last = events[events.size() - 1];
+    if (drive_busy) begin
+      taken = slots_taken(driving, chan, drive_row);
+      slot = free_slot(taken);
+      driving.plan[drive_row * 4 + port] = bench_event::hit_code(chan, slot, fine, 1'b0);
+      kind = driving.number < 0 ? "with no window open" :
+             taken != 0 ? "in a window holding its crossings" : "in a window";
+    end else if (last != null && last.open_edge + last.window > acq_edges + 1) begin
+      row = int'(acq_edges + 1 - last.open_edge);
+      taken = slots_taken(last, chan, row);
+      slot = free_slot(taken);
+      code = mask_verdict(port, bench_event::hit_code(chan, slot, fine, 1'b0));
+      last.plan[row * 4 + port] = code;
+      if (row > last.last_row)
+        last.last_row = row;
+      last.derive(last.window);
+      if (last.open_edge + last.window + 3 + last.records > quiet_edge)
+        quiet_edge = last.open_edge + last.window + 3 + last.records;
+      hits_presented[chan]++;
+      hit_chan[port] <= 2'(chan & 3);
+      hit_thr[port] <= 2'(slot >> 1);
+      hit_edge[port] <= 1'(slot & 1);
+      hit_fine[port] <= 5'(fine);
+      shown[port] = 1'b1;
+      kind = taken != 0 ? "in a window holding its crossings" : "in a window";
+    end else if (acq_edges + 1 >= quiet_edge) begin
+      taken = '0;
+      probe = new(window_cycles);
+      probe.place(0, chan, rng_probe.range(0, 7), fine);
+      driving = probe;
+      drive_row = 0;
+      drive_busy = 1'b1;
+      probe_driving = 1'b1;
+      kind = "with no window open";
+    end else begin
+      return '0;
+    end
+
+    probe_kinds[{mask_next_value[chan] ? "set, " : "cleared, ", kind}]++;
+    if (mask_edges == 3)
+      probes_fourth++;
+    else
+      probes_later++;
+    if (taken == 8'hff)
+      probes_blind++;
+    mask_probe_due = 1'b0;
+    mask_pending = 1'b0;
+    return shown;
+  endfunction
+
   task automatic drive(bench_event planned);
     int ticket;
     drives_asked++;
@@ -3215,6 +3426,361 @@
     $display("FIGURE ready_cycles %0d", ready_max);
   endtask
 
+  // RUN: CHANNEL MASK
+  // Syncing to an apb_clk falling edge fixes the completion edge: setup phase from the next falling
+  // edge, access phase from the one after, completion at the rising edge that follows. A random
+  // write is moved on by an apb_clk cycle while its fourth edge would fall in the record writes
+  // of the last event, where a probe taken would open a window that stores no hits.
+  task automatic mask_write(logic [15:0] value, int probe_chan, bit avoid_writes);
+    realtime    fall_ns;
+    longint     fourth;
+    bench_event last;
+
+    while (mask_pending)
+      @(negedge acq_clk);
+    forever begin
+      @(negedge apb_clk);
+      fall_ns = $realtime;
+      if (!avoid_writes || events.size() == 0)
+        break;
+      last = events[events.size() - 1];
+      fourth = acq_edges + longint'($floor((fall_ns + 2.5 * apb_period - acq_rise_ns) / acq_period)) + 4;
+      if (fourth < last.open_edge + last.window - 1 || fourth > quiet_edge + 1)
+        break;
+    end
+    #(1.0);
+    mask_changed = value ^ mask_written;
+    mask_next_value = value;
+    mask_done_ns = fall_ns + 2.5 * apb_period;
+    mask_done_seen = 1'b0;
+    mask_edges = 0;
+    mask_probe_chan = probe_chan;
+    mask_probe_due = probe_chan >= 0;
+    mask_pending = 1'b1;
+    mask_written = value;
+    mask_writes++;
+    reg_write(ADDR_CHANNEL_MASK, {16'h0, value});
+  endtask
+
+  task automatic mask_settle();
+    while (mask_pending)
+      @(negedge acq_clk);
+  endtask
+
+  function automatic int changed_channel(logic [15:0] value);
+    int chan;
+    if (value == mask_written)
+      return rng_mask.range(0, 15);
+    do
+      chan = rng_mask.range(0, 15);
+    while (value[chan] == mask_written[chan]);
+    return chan;
+  endfunction
+
+  // rst_n pulsed with the block idle. The setup phase of the first access is sampled at the third
+  // apb_clk edge after rst_n rises, the first edge at which the APB domain is out of reset.
+  task automatic mask_first_access(bit write_first, logic [15:0] value);
+    monitors_on = 1'b0;
+    link_rx_on = 1'b0;
+    @(posedge apb_clk);
+    #(rng.uniform(2.0, 40.0));
+    rst_n = 1'b0;
+    #(rng.uniform(50.0, 150.0));
+    @(posedge apb_clk);
+    #(rng.uniform(2.0, 48.0));
+    rst_n = 1'b1;
+    forget_traffic();
+    irq_enable = '0;
+    mask_written = '0;
+    model.channel_mask = '0;
+    branches_left = 3;
+    fork
+      begin acq_ready_cycles("acq after rst_n"); branches_left--; end
+      begin core_ready_cycles("core after rst_n"); branches_left--; end
+      begin
+        repeat (2)
+          @(posedge apb_clk);
+        if (!write_first)
+          reg_check(ADDR_CHANNEL_MASK, 32'h0, '1, "CHANNEL_MASK in the first cycle after rst_n");
+        reg_write(ADDR_CHANNEL_MASK, {16'h0, value});
+        reg_check(ADDR_CHANNEL_MASK, {16'h0, value}, '1, "CHANNEL_MASK read back after rst_n");
+        branches_left--;
+      end
+    join_none
+    wait (branches_left == 0);
+    mask_written = value;
+    model.channel_mask = value;
+    monitors_on = 1'b1;
+    link_rx_on = 1'b1;
+    check_cleared("after rst_n");
+  endtask
+
+  // An aimed write lands in the window of the event being presented, with its probe at most 22
+  // rows later, inside the window. Masking waits for crossings of the channel in that window, in
+  // a record that will not fill all eight slots, since a probe on a full record is a duplicate.
+  function automatic bit aim_ready(int hot, bit masking);
+    if (!drive_busy || driving.number < 0 || drive_row < 1 || drive_row > 6)
+      return 1'b0;
+    return !masking || (slots_taken(driving, hot, drive_row) != 0 &&
+                        slots_taken(driving, hot, driving.window) != 8'hff);
+  endfunction
+
+  // Writes alternate between setting and clearing the bit. Two writes in four go at a random
+  // time, and the other two are aimed into an open window.
+  task automatic mask_toggles(int hot);
+    logic [15:0] value;
+    bit          aimed;
+    realtime     deadline;
+    int          count;
+
+    count = 0;
+    while (!mask_traffic_done) begin
+      #(rng_mask.uniform(200.0, 2500.0));
+      if (mask_traffic_done)
+        break;
+      value = mask_written ^ (16'h1 << hot);
+      aimed = 1'b0;
+      if (count % 4 >= 2) begin
+        deadline = $realtime + 20000.0;
+        while (!aimed && !mask_traffic_done && $realtime < deadline) begin
+          @(negedge acq_clk);
+          aimed = aim_ready(hot, value[hot]);
+        end
+      end
+      mask_write(value, hot, !aimed);
+      reg_check(ADDR_CHANNEL_MASK, {16'h0, value}, '1, "CHANNEL_MASK read back in traffic");
+      mask_settle();
+      count++;
+    end
+  endtask
+
+  task automatic run_channel_mask();
+    int          hot;
+    int          dead;
+    int          spare;
+    int          unmasked;
+    int          masked;
+    int          seen;
+    int          steps;
+    logic [31:0] pattern;
+    logic [15:0] value;
+    int          unmapped [4];
+    bench_event  plans [$];
+    bench_event  tail [$];
+    bench_event  dense;
+    bench_event  after_reset;
+    real         others;
+
+    rng_mask = new(longint'(seed) * 49979687 + 13);
+    rng_probe = new(longint'(seed) * 86028121 + 7);
+
+    // First access after rst_n, a write, then a read after rst_n cleared the mask
+    mask_first_access(1'b1, 16'(rng.range(1, 65535)));
+    mask_first_access(1'b0, 16'(rng.range(1, 65535)));
+
+    // Register, reserved bits, ignored address bits, unmapped neighbours
+    for (int k = 0; k < 3; k++) begin
+      pattern = (k == 0) ? '1 : (k == 1) ? 32'h5555_5555 : 32'haaaa_aaaa;
+      reg_write(ADDR_CHANNEL_MASK, pattern);
+      reg_check(ADDR_CHANNEL_MASK, {16'h0, pattern[15:0]}, '1, "CHANNEL_MASK read back");
+    end
+    reg_write(ADDR_CHANNEL_MASK | 3, 32'h0000_a5c3);
+    reg_check(ADDR_CHANNEL_MASK | 2, 32'h0000_a5c3, '1, "CHANNEL_MASK through paddr[1:0] = 2");
+    unmapped = '{'h020, 'h024, 'h080, 'h0fc};
+    foreach (unmapped[k]) begin
+      expect_slverr(1'b1, unmapped[k], '1, "unmapped address");
+      expect_slverr(1'b0, unmapped[k], '0, "unmapped address");
+    end
+    reg_check(ADDR_CHANNEL_MASK, 32'h0000_a5c3, '1, "CHANNEL_MASK after unmapped writes");
+    check_id();
+    reg_write(ADDR_CHANNEL_MASK, 32'h0);
+    mask_written = '0;
+    model.channel_mask = '0;
+
+    // Hot channel, a channel masked throughout, and events
+    hot = rng.range(0, 15);
+    do
+      dead = rng.range(0, 15);
+    while (dead == hot);
+    steps = 150;
+    shape_select = {rng.next()} & 32'h5555_5555;
+    configure();
+    for (int k = 0; k < steps; k++) begin
+      if (rng.chance(55))
+        plans.push_back(plan_event(16'h1 << hot, 1, 1500.0, 9000.0));
+      else
+        plans.push_back(plan_event(rng.channels(rng.range(3, 4)), 0, 1500.0, 9000.0));
+    end
+    for (int k = 0; k < 8; k++)
+      tail.push_back(plan_event(rng.channels(rng.range(2, 4)), 0, 1500.0, 9000.0));
+
+    // Every table word that a masked record can lead to. The mask is written while acq_clk is
+    // stopped, so its probe comes with the first hits after the restart.
+    mask_mode = 1'b1;
+    acq_hold();
+    #(3.0);
+    acq_run = 1'b0;
+    link_run = 1'b0;
+    load_shapes(shapes_in_use());
+    for (int w = 0; w < 1024; w++)
+      need_cmap[w] = 1'b1;
+    for (int n = 0; n < 144; n++)
+      need_gain[n] = 1'b1;
+    for (int n = 0; n < 256; n++)
+      need_walk[n] = 1'b1;
+    load_needs();
+    mask_write(16'h1 << dead, dead, 1'b0);
+    #(rng.uniform(100.0, 500.0));
+    acq_run = 1'b1;
+    link_run = 1'b1;
+    #(5.0);
+    acq_release();
+    mask_settle();
+    link_ready_percent = 100;
+    pulse_time_sync();
+
+    // Sustained workload with the hot channel toggled
+    mask_traffic_done = 1'b0;
+    branches_left = 2;
+    fork
+      begin
+        foreach (plans[k]) begin
+          drive_paced(plans[k], 2);
+          if (rng.chance(20))
+            #(rng.uniform(100.0, 1500.0));
+        end
+        mask_traffic_done = 1'b1;
+        branches_left--;
+      end
+      begin mask_toggles(hot); branches_left--; end
+    join_none
+    wait (branches_left == 0);
+    drain(30000.0);
+    check_counters("hot channel workload");
+
+    // Every channel masked, with hits on every port for a window and more
+    mask_write(16'hffff, changed_channel(16'hffff), 1'b0);
+    mask_settle();
+    seen = received.size();
+    dense = new(window_cycles);
+    for (int row = 0; row < window_cycles; row++)
+      for (int port = 0; port < 4; port++)
+        dense.place(row, 4 * port + rng.range(0, 3), rng.range(0, 7), rng.range(0, 31));
+    drive(dense);
+    for (int k = 0; k < 3; k++)
+      drive(tail[k]);
+    #(5000.0);
+    if (received.size() != seen)
+      miss($sformatf("%0d records left the link with every channel masked", received.size() - seen));
+    check_counters("every channel masked");
+    value = 16'h1 << dead;
+    mask_write(value, changed_channel(value), 1'b0);
+    mask_settle();
+    drive_paced(tail[3], 1);
+    drain(30000.0);
+
+    // Acquisition reset alone with channels masked. A write during the reset unmasks one channel
+    // and masks another. Hits of the masked channels come at the first four edges that accept
+    // hits, and the unmasked channel opens the window at the third.
+    do
+      unmasked = rng.range(0, 15);
+    while (unmasked / 4 == hot / 4 || unmasked == dead);
+    do
+      masked = rng.range(0, 15);
+    while (masked / 4 == hot / 4 || masked / 4 == unmasked / 4 || masked == dead);
+    mask_write((16'h1 << dead) | (16'h1 << hot) | (16'h1 << unmasked), -1, 1'b0);
+    mask_settle();
+    acq_reset_request();
+    wait_ack(1'b1, "acq reset with channels masked");
+    status_settles(5'h01, 5'h07, "acq reset with channels masked");
+    ignored_hits = 1'b1;
+    repeat (rng.range(4, 12))
+      @(posedge acq_clk);
+    mask_write((16'h1 << dead) | (16'h1 << hot) | (16'h1 << masked), -1, 1'b0);
+    mask_settle();
+    repeat (rng.range(0, 8))
+      @(posedge acq_clk);
+    ignored_hits = 1'b0;
+    @(posedge acq_clk);
+    after_reset = new(window_cycles);
+    for (int row = 0; row < 4; row++) begin
+      after_reset.place(row, hot, row, rng.range(0, 31));
+      after_reset.place(row, masked, 7 - row, rng.range(0, 31));
+    end
+    after_reset.place(2, unmasked, rng.range(0, 7), rng.range(0, 31));
+    drives_asked++;
+    drive_queue.push_back(after_reset);
+    reg_write(ADDR_DOMAIN_RESET, 32'h0);
+    acq_ready_cycles("acq domain reset release with channels masked");
+    while (drives_done < drives_asked)
+      @(drive_finished);
+    if (after_reset.number < 0 || after_reset.open_edge != last_ready_edge + 3)
+      miss("bench error: the unmasked hit after the acquisition reset opened no window at its edge");
+    reg_check(ADDR_CHANNEL_MASK, {16'h0, mask_written}, '1, "CHANNEL_MASK after the acq reset");
+    drain(30000.0);
+    pulse_time_sync();
+    status_settles(5'h00, 5'h17, "after the acq reset with channels masked");
+
+    // Write as the acquisition stops, the clock stopping within three edges of it
+    value = mask_written & ~(16'h1 << masked) & ~(16'h1 << unmasked);
+    mask_write(value, changed_channel(value), 1'b0);
+    mask_settle();
+    drain(30000.0);
+    wait_acq_edge(quiet_edge);
+    spare = rng.range(0, 15);
+    acq_hold();
+    mask_write(mask_written ^ (16'h1 << spare), spare, 1'b0);
+    repeat (rng.range(0, 2))
+      @(posedge acq_clk);
+    #(rng.uniform(0.0, acq_period));
+    acq_run = 1'b0;
+    #(rng.uniform(100.0, 1000.0));
+    acq_run = 1'b1;
+    acq_release();
+    mask_settle();
+    drive_paced(tail[4], 1);
+    drain(30000.0);
+    wait_acq_edge(quiet_edge);
+
+    // Write while acq_clk is stopped, undoing the last one, so that one of the two probes is taken
+    acq_hold();
+    #(rng.uniform(0.0, acq_period));
+    acq_run = 1'b0;
+    #(rng.uniform(50.0, 300.0));
+    mask_write(mask_written ^ (16'h1 << spare), spare, 1'b0);
+    #(rng.uniform(50.0, 300.0));
+    acq_run = 1'b1;
+    acq_release();
+    mask_settle();
+    pulse_time_sync();
+    drive_paced(tail[5], 1);
+
+    // Mask cleared, last events
+    mask_write(16'h0, changed_channel(16'h0), 1'b0);
+    mask_settle();
+    reg_check(ADDR_CHANNEL_MASK, 32'h0, '1, "CHANNEL_MASK at the end");
+    drive_paced(tail[6], 1);
+    drive_paced(tail[7], 1);
+    drain(30000.0);
+    check_counters("channel_mask");
+    if (count_markers != 0 || count_cut != 0)
+      miss("events were lost in the channel mask run");
+    foreach (probe_kinds[kind])
+      $display("probe with the bit %s: %0d", kind, probe_kinds[kind]);
+    if (!probe_kinds.exists("set, in a window holding its crossings") ||
+        !probe_kinds.exists("cleared, in a window"))
+      miss("no mask write met a window of the hot channel in both directions");
+    others = 0.0;
+    foreach (hits_presented[c])
+      if (c != hot)
+        others += hits_presented[c] / 15.0;
+    summary("channel_mask");
+    $display("hot channel %0d: %0d hits presented, %0.1f on average on each other channel, channel %0d masked in traffic",
+             hot, hits_presented[hot], others, dead);
+    $display("%0d CHANNEL_MASK writes, %0d checked by a probe: %0d at the fourth acq_clk edge, %0d later, %0d on a full record",
+             mask_writes, probes_fourth + probes_later, probes_fourth, probes_later, probes_blind);
+  endtask
+
   // MAIN
   bit           bench_ready = 1'b0;   // reset done, the named run may start
   initial begin
@@ -3251,7 +3817,7 @@
     bench_start();
     case (test_name)
       "workload", "stop_restart", "domain_reset", "chip_reset", "overflow", "tables", "time_sync",
-      "link", "fit_accuracy", "crossing":
+      "link", "fit_accuracy", "crossing", "channel_mask":
         bench_ready = 1'b1;
       default: begin
         miss({"no run named ", test_name});
@@ -3262,7 +3828,7 @@
 
   // RUNS
   // Each run has a process of its own. Every task that a process calls is compiled into it, and
-  // one process that held all ten runs became a single function that took most of the build.
+  // one process that held all the runs became a single function that took most of the build.
   initial begin
     wait (bench_ready);
     if (test_name == "workload") begin
@@ -3345,6 +3911,15 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "channel_mask") begin
+      run_limit_ns = 3.0e6;
+      run_channel_mask();
+      finish_run();
+    end
+  end
 
   // WATCHDOG
   initial begin
