--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=link",
       "+test=fit_accuracy",
       "+test=crossing",
-      "+test=channel_mask"
+      "+test=channel_mask",
+      "+test=stop_irq"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/README.rst
+++ b/model/README.rst
@@ -37,6 +37,13 @@
      - ``CHANNEL_MASK`` as written over APB, and whether a hit of a port and channel is dropped.
        The model applies the mask at once; the bench applies it only to hits from the fourth
        ``acq_clk`` edge after the write completes and keeps the changed channel quiet before then.
+   * - ``stop_status``, ``stop_enable``
+     - ``IRQ_STATUS`` bit 3 and ``IRQ_ENABLE`` bit 3, from release 1.4
+   * - ``stop_interrupt``, ``stop_begins``, ``irq_status_written``, ``irq_enable_written``,
+       ``core_cleared``, ``stop_irq``
+     - Bit 3 set when a stop begins (a stop on the clearing edge wins), cleared by writing 1,
+       both bits cleared by ``rst_n`` and a core domain reset, and the term that bit 3 adds to
+       ``irq``
    * - ``step_t0``
      - ``t0`` after each of the four iterations of the last ``fit_channel`` call, for debug prints
 
@@ -51,6 +58,12 @@
 FIFO, losses, cut rules and event order are not modelled here. The bench scoreboard applies the
 delivery rule of ``doc/interface.rst`` itself.
 
+The model holds bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` as they stand once a write, a reset or
+a stop has taken effect. When each of these takes effect is seen only at the ports, so the bench
+decides it and allows the old value as well until then. It calls ``stop_begins`` once the core
+domain must have seen a stop, and for a stop that may be missed it sets ``stop_status`` to the
+outcome that ``irq`` or a read shows. Bits 2:0 are not modelled.
+
 An event cut by an acquisition stop is passed to ``event_frame`` with the records of the hits that
 were accepted, those sampled up to and including the edge at which the request is taken
 (``doc/interface.rst``, "Acquisition stop"). These are not in general a prefix of the whole
--- a/model/ferrite_model.sv
+++ b/model/ferrite_model.sv
@@ -16,6 +16,8 @@
     int          shape [16];
     int          fit_lead;
     bit [15:0]   channel_mask;        // CHANNEL_MASK as written over APB
+    bit          stop_status;         // IRQ_STATUS bit 3
+    bit          stop_enable;         // IRQ_ENABLE bit 3
 
     int          step_t0 [4];         // t0 after each iteration of the last integer fit
 
@@ -29,6 +31,8 @@
       shape = '{default: 0};
       fit_lead = 4;
       channel_mask = '0;
+      stop_status = 1'b0;
+      stop_enable = 1'b0;
       step_t0 = '{default: 0};
       template_known = '{default: 1'b0};
     endfunction
@@ -40,6 +44,35 @@
       return channel_mask[4 * port + chan];
     endfunction
 
+    // ACQUISITION STOP INTERRUPT
+    // Bit 3 of IRQ_STATUS is set when a stop begins and cleared by writing 1. A stop that begins
+    // on the clearing edge wins, so begun is applied after the clear.
+    function void stop_interrupt(bit begun, bit clear);
+      stop_status = begun | (stop_status & ~clear);
+    endfunction
+
+    function void stop_begins();
+      stop_interrupt(1'b1, 1'b0);
+    endfunction
+
+    function void irq_status_written(logic [31:0] data);
+      stop_interrupt(1'b0, data[3]);
+    endfunction
+
+    function void irq_enable_written(logic [31:0] data);
+      stop_enable = data[3];
+    endfunction
+
+    // Chip and core domain resets clear both bits and never set them
+    function void core_cleared();
+      stop_status = 1'b0;
+      stop_enable = 1'b0;
+    endfunction
+
+    function bit stop_irq();
+      return stop_status & stop_enable;
+    endfunction
+
     // ARITHMETIC
 
     static function int round_real(real x);
--- a/rtl/ferrite_mvt.sv
+++ b/rtl/ferrite_mvt.sv
@@ -485,7 +485,8 @@
     .acq_rst_n      (acq_rst_n),
     .link_rst_n     (link_rst_n),
     .rec_not_empty  (rec_rd_valid),
-    .irq            (irq),
+    .acq_stopped    (acq_stopped),
+    .irq_out        (irq),
     .status_core    (status_core)
   );
 
--- a/rtl/table_access.sv
+++ b/rtl/table_access.sv
@@ -37,7 +37,8 @@
   input  logic                     acq_rst_n,
   input  logic                     link_rst_n,
   input  logic                     rec_not_empty,
-  output logic                     irq,
+  input  logic                     acq_stopped,     // stop controller's stopped, acq_clk domain
+  output logic                     irq_out,
   output logic [6:0]               status_core
 );
 
@@ -66,6 +67,8 @@
   logic [8:0]  word_addr;
   logic [2:0]  irq_status;
   logic [2:0]  irq_enable;
+  logic        stop_status;                  // IRQ_STATUS bit 3
+  logic        stop_enable;                  // IRQ_ENABLE bit 3
   logic [N_LANES-1:0] lane_req;
   logic        comb_req;
   logic        ready;                        // out of reset since the last edge
@@ -142,8 +145,8 @@
         table_start = combiner_table | lane_broadcast | lane_present;
         decode_err = ~table_start;
       end
-      ADDR_IRQ_STATUS:      decode_rdata[2:0] = irq_status;
-      ADDR_IRQ_ENABLE:      decode_rdata[2:0] = irq_enable;
+      ADDR_IRQ_STATUS:      decode_rdata[3:0] = {stop_status, irq_status};
+      ADDR_IRQ_ENABLE:      decode_rdata[3:0] = {stop_enable, irq_enable};
       ADDR_EVENTS_WHOLE:    decode_rdata = event_count[0];
       ADDR_EVENTS_OVERFLOW: decode_rdata = event_count[1];
       ADDR_EVENTS_CUT:      decode_rdata = event_count[2];
@@ -261,6 +264,7 @@
   // INTERRUPT
   // irq is taken from the next register values so that it settles on the same edge as
   // IRQ_STATUS, since the core clock gate may close right after that edge.
+  logic       irq;                           // bits 2:0 into irq, from the next register values
   logic       status_write;
   logic       enable_write;
   logic [2:0] irq_clear;
@@ -285,6 +289,51 @@
     end
   end
 
+  // ACQUISITION STOP INTERRUPT
+  // IRQ_STATUS bit 3 is set on the rising edge of the stop controller's stopped as this domain
+  // sees it, and IRQ_ENABLE bit 3 gates it into irq. Both are on the ungated root, so that a stop
+  // raises irq while the core gate is closed. The synchronizer and the previous value are in the
+  // chip reset class, so that releasing a core domain reset during a stop does not count it again;
+  // stopped resets to 0, so no reset sets the bit.
+  logic stopped_sync;
+  logic stopped_prev;
+  logic stop_begin;
+  logic stop_clear;
+
+  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_stopped (
+    .clk   (clk_free),
+    .rst_n (chip_rst_n),
+    .d     (acq_stopped),
+    .q     (stopped_sync)
+  );
+
+  always_ff @(posedge clk_free or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
+      stopped_prev <= 1'b0;
+    end else begin
+      stopped_prev <= stopped_sync;
+    end
+  end
+
+  // A write reaches these registers on the edge that answers it, while the core gate is open, so
+  // the write strobes are high for one ungated edge. A new stop on the clearing edge wins.
+  assign stop_begin = stopped_sync & ~stopped_prev;
+  assign stop_clear = status_write & req_wdata[3];
+
+  always_ff @(posedge clk_free or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_status <= 1'b0;
+      stop_enable <= 1'b0;
+    end else begin
+      stop_status <= stop_begin | (stop_status & ~stop_clear);
+      if (enable_write) begin
+        stop_enable <= req_wdata[3];
+      end
+    end
+  end
+
+  assign irq_out = irq | (stop_status & stop_enable);
+
   // STATUS
   logic [1:0] resets_sync;                   // link, acq reset, active low
   logic       acq_in_reset;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -237,6 +237,111 @@
 three at the fourth, which the bound allows. Synchronizers in the acquisition domain reset pass as
 well, because hits are first accepted one edge after they reload (review row E5).
 
+Stop interrupt run
+------------------
+
+Release 1.4 adds ``IRQ_STATUS`` bit 3 and ``IRQ_ENABLE`` bit 3 as an ECO in metal, with its run in
+the ECO's patch to the RTL, the model and the bench. The eleven runs above do not change, and
+``design.json`` lists ``test=stop_irq`` after them. Note that ``test=tables`` writes ones to
+``IRQ_ENABLE``, and two of those writes enable bit 3. No stop has begun by then, and the run reads
+bits 2:0 only, so its result does not change.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 60 24
+
+   * - Run
+     - What it checks
+     - Figures
+   * - ``test=stop_irq``
+     - About 35 stops, with bit 3 enabled and disabled, with the core clock gate closed (idle core)
+       and open (records in the lanes), and with the bit cleared while ``acq_clk`` is stopped or
+       after the stop. ``irq`` is checked at every ``core_clk`` cycle, through every write to
+       0x10C and 0x110, and both bits are read back after each step. Also ten requests withdrawn
+       at once, stops that begin while ``core_clk`` is stopped, an acquisition domain reset, a
+       core domain reset during a stop and another before it, ``rst_n`` during a stop, and bit 3
+       beside bits 1 and 2. Every record equals the model's.
+     - 
+
+The bench sees a stop begin where ``acq_stop_ack`` rises while it has asked for no acquisition
+domain reset, since ``stopped`` rises with the acknowledge of a stop. It counts ``core_clk`` edges
+from that ``acq_clk`` edge and reaches nothing inside the block.
+
+* The model holds both bits. While a write to 0x10C or 0x110, a core domain reset or a stop that
+  the core domain has not yet seen is under way, the old value is allowed as well as the new one.
+  At every falling edge of ``core_clk``, ``irq`` must be a value that the allowed bits give, so it
+  must not rise with bit 3 disabled, rise again after a clear, or glitch while bit 2 or bit 3 keeps
+  it high.
+* A stop whose ``acq_stop_ack`` is still high at the third ``core_clk`` edge must have set the bit
+  by the fifth, with ``irq`` high when bit 3 is enabled. A shorter stop may or may not set it. The
+  bench then takes the outcome from ``irq`` or from the next read and holds the block to it.
+* During a write, ``irq`` may change once, from the old value to the new. When the write
+  completes it must have the new value, so after a clear it has fallen.
+* A stop is cleared while ``acq_clk`` is stopped in half of the cases, and the bit must then stay
+  clear until the next stop. After a core domain reset during a stop, both bits read 0, and with
+  bit 3 enabled again ``irq`` stays low for 40 cycles of the same stop. After ``rst_n`` during a
+  stop, with the request held high, both bits read 0 and ``irq`` stays low with bit 3 enabled.
+* An acquisition domain reset raises ``acq_stop_ack`` without a stop, and must leave bit 3 clear.
+* The withdrawn requests go out at random phases of the 50 ns pattern that ``acq_clk`` and
+  ``core_clk`` repeat, so that ``acq_stop_ack`` is high for one cycle with and without a
+  ``core_clk`` edge inside it.
+* One stop of the traffic part cuts an open window, so that ``IRQ_STATUS`` bit 1 and
+  ``status[5]`` are set. At the end of the run a write of 0xA clears bits 1 and 3 during a stop,
+  and ``irq`` must fall no later than ``status[5]``.
+
+The run cannot see the following:
+
+* The clearing edge itself. From the ports a stop whose edge meets the clear looks the same as one
+  seen an edge earlier and then cleared, so "a new stop on the clearing edge wins" is not checked.
+  ``irq`` is held to the edge at which ``status[5]`` falls, not to the write's own edge.
+* The bound on the path into the synchronizer's first stage and metastability. In zero-delay
+  simulation ``irq`` rises at the third ``core_clk`` edge, so a synchronizer one or two stages
+  longer still passes.
+* The outcome of a stop that the specification allows to be missed (withdrawn at once, begun and
+  ended inside a ``core_clk`` stop, begun in a core domain reset). Both outcomes pass.
+* Bits 2:0 while records are in flight. They are compared with the link only when the block is
+  idle, as in the other runs, and their enables stay 0 while stops meet traffic.
+
+On the patched RTL the run passes at seeds 1 to 12, with about 145 us simulated and 0.5 to 0.7 s
+of process time each in Verilator 5.046 built with ``--assert``. The four-state simulator passes
+seeds 1 to 3 with the same summaries. With seed 1, 25 stops began with the core clock gate closed
+and 9 with it open, ``irq`` rose 3 ``core_clk`` edges after ``acq_stop_ack`` at most, and 2 of the
+10 withdrawn requests left the bit clear. Over seeds 1 to 12, 10 seeds saw both outcomes of a
+withdrawn request. The stop inside a ``core_clk`` stop and the stop begun in a core domain reset
+left the bit clear every time. The eleven other runs give the same output on the patched RTL as on
+the RTL of 1.3.
+
+Planted faults, each in a scratch copy of the patched RTL, were run at seeds 1 to 5.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 12 48
+
+   * - Fault
+     - Result
+     - First check to fail
+   * - Bit 3 set on the level of the synchronized ``stopped``
+     - fails
+     - ``irq`` high again after the first clear during a stop
+   * - ``irq`` ORed with bit 3 without its enable
+     - fails
+     - ``irq`` high at the first stop with bit 3 disabled
+   * - Clear of bit 3 taken one edge after the write
+     - fails
+     - ``irq`` falls one edge after ``status[5]``
+   * - Previous value of ``stopped`` in the core domain reset class
+     - fails
+     - ``IRQ_STATUS`` bit 3 reads 1 after the core domain reset during a stop
+   * - One or two more synchronizer stages
+     - passes
+     - ``irq`` rises at the fourth or fifth edge, within the bound
+   * - Three more synchronizer stages
+     - fails
+     - ``irq`` still low at the fifth edge
+   * - The RTL of 1.3
+     - fails
+     - ``IRQ_ENABLE`` reads 0x7 after ones are written
+
 Running
 -------
 
--- a/tb/ferrite_tb.sv
+++ b/tb/ferrite_tb.sv
@@ -3781,6 +3781,558 @@
              mask_writes, probes_fourth + probes_later, probes_fourth, probes_later, probes_blind);
   endtask
 
+  // RUN: ACQUISITION STOP INTERRUPT
+  // IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 settle to the model's values. While a write, a core
+  // domain reset or a stop that the core domain has not yet seen is under way, the old value is
+  // allowed too, and irq may be any value that the allowed bits give.
+  bit          stop_irq_on = 1'b0;           // irq checked at every core_clk cycle
+  logic        stop_ack_before = 1'b1;
+  bit          acq_reset_asked = 1'b0;       // acq_stop_ack rises for a reset, not a stop
+  bit          core_reset_asked = 1'b0;
+  bit          core_in_reset = 1'b0;
+  bit          stop_in_reset = 1'b0;         // a stop began while the core domain was in reset
+  int          stops_begun = 0;
+  bit          stop_pending = 1'b0;          // begun and not yet seen by the core domain
+  int          stop_edges = 0;               // core_clk edges since acq_stop_ack rose
+  bit          stop_held = 1'b0;             // acq_stop_ack still high at the third of them
+  bit          stop_must_set = 1'b0;
+  bit          stop_free = 1'b0;             // the stop may or may not have set the bit
+  string       stop_case = "";
+  logic        stop_heartbeat = 1'b0;
+  bit          clear_open = 1'b0;            // write of 1 to IRQ_STATUS bit 3 under way
+  bit          enable_open = 1'b0;           // write to IRQ_ENABLE under way
+  bit          enable_next = 1'b0;
+  bit          low_irq = 1'b0;               // irq from bits 2:0
+  bit          low_next = 1'b0;
+  bit          write_met_stop = 1'b0;
+  int          write_changes = 0;
+  logic        irq_last = 1'b0;
+  int          irq_samples = 0;
+  int          irq_write_samples = 0;
+  int          irq_faults = 0;
+  int          irq_rise_max = -1;
+  int          gate_closed_rises = 0;
+  int          stop_gates [string];
+  int          stop_outcomes [string];
+  bit          fall_watch = 1'b0;            // core_clk edges at which irq and status[5] fall
+  longint      irq_fall_edge = -1;
+  longint      cut_fall_edge = -1;
+
+  always @(negedge acq_clk) begin
+    if (stop_irq_on && stop_ack_before === 1'b0 && acq_stop_ack === 1'b1 && !acq_reset_asked)
+      stop_begins_at_port();
+    stop_ack_before = acq_stop_ack;
+  end
+
+  always @(posedge core_clk)
+    if (stop_pending)
+      stop_edges++;
+
+  always @(negedge core_clk)
+    if (stop_irq_on)
+      stop_irq_follow();
+
+  // Edges of core_clk are counted from the acq_clk edge at which acq_stop_ack rose.
+  function automatic void stop_begins_at_port();
+    stops_begun++;
+    stop_pending = 1'b1;
+    stop_edges = int'(core_edges - core_edges_at_acq_edge);
+    stop_held = 1'b0;
+    stop_must_set = !core_reset_asked && !clear_open;
+    if (core_reset_asked)
+      stop_in_reset = 1'b1;
+    if (clear_open || enable_open)
+      write_met_stop = 1'b1;
+    stop_heartbeat = status[7];
+    stop_gates[status[6] === 1'b1 ? "open" : "closed"]++;
+  endfunction
+
+  function automatic logic [2:0] low_status();
+    return {count_whole + count_cut_records > 0, count_cut > 0, count_overflow > 0};
+  endfunction
+
+  function automatic string may_text(bit [1:0] may);
+    return may == 2'b11 ? "0 or 1" : may[1] ? "1" : "0";
+  endfunction
+
+  function automatic void stop_pin(bit value);
+    model.stop_status = value;
+    stop_free = 1'b0;
+    stop_outcomes[{stop_case, value ? ", set" : ", not set"}]++;
+  endfunction
+
+  function automatic void stop_irq_follow();
+    bit [1:0] status_may;
+    bit [1:0] enable_may;
+    bit [1:0] low_may;
+    bit [1:0] irq_may;
+
+    // Core domain reset, seen as status[0] low
+    if (core_reset_asked && !core_in_reset && status[0] === 1'b0) begin
+      core_in_reset = 1'b1;
+      model.core_cleared();
+      irq_enable = '0;
+      low_irq = 1'b0;
+    end
+    if (core_in_reset && !core_reset_asked && status[0] === 1'b1)
+      core_in_reset = 1'b0;
+
+    // Rise of irq after a stop
+    if (irq_last === 1'b0 && irq === 1'b1 && stop_pending) begin
+      if (stop_edges > irq_rise_max)
+        irq_rise_max = stop_edges;
+      if (status[6] === 1'b0 && status[7] === stop_heartbeat)
+        gate_closed_rises++;
+    end
+
+    // Stop as the core domain sees it. A stop still acknowledged at the third core_clk edge
+    // must have set the bit by the fifth.
+    if (stop_pending && stop_edges == 3)
+      stop_held = acq_stop_ack === 1'b1;
+    if (stop_pending && stop_edges >= 5) begin
+      stop_pending = 1'b0;
+      if (stop_held && stop_must_set)
+        model.stop_begins();
+      else if (!core_reset_asked)
+        stop_free = 1'b1;
+    end
+    if (stop_free && !stop_pending && !clear_open && !enable_open && !core_reset_asked &&
+        model.stop_enable && !low_irq && !$isunknown(irq))
+      stop_pin(irq);
+
+    // Values allowed now
+    status_may = 2'b01 << model.stop_status;
+    if (stop_pending || stop_free)
+      status_may = 2'b11;
+    if (clear_open || core_reset_asked)
+      status_may[0] = 1'b1;
+    if (core_in_reset)
+      status_may = 2'b01;
+    enable_may = 2'b01 << model.stop_enable;
+    low_may = 2'b01 << low_irq;
+    if (enable_open) begin
+      enable_may[enable_next] = 1'b1;
+      low_may[low_next] = 1'b1;
+    end
+    if (core_reset_asked) begin
+      enable_may[0] = 1'b1;
+      low_may[0] = 1'b1;
+    end
+    irq_may = '0;
+    for (int s = 0; s < 2; s++)
+      for (int e = 0; e < 2; e++)
+        for (int l = 0; l < 2; l++)
+          if (status_may[s] && enable_may[e] && low_may[l])
+            irq_may[(s & e) | l] = 1'b1;
+
+    if (fall_watch && irq_fall_edge < 0 && irq === 1'b0)
+      irq_fall_edge = core_edges;
+    if (fall_watch && cut_fall_edge < 0 && status[5] === 1'b0)
+      cut_fall_edge = core_edges;
+
+    irq_samples++;
+    if (clear_open || enable_open) begin
+      irq_write_samples++;
+      if (irq !== irq_last)
+        write_changes++;
+    end
+    if ($isunknown(irq) || !irq_may[irq]) begin
+      string writing;
+      writing = "";
+      if (clear_open)
+        writing = ", IRQ_STATUS bit 3 being cleared";
+      if (enable_open)
+        writing = ", IRQ_ENABLE being written";
+      irq_faults++;
+      if (irq_faults <= 5)
+        miss($sformatf("irq %b, allowed %s: IRQ_STATUS bit 3 %s, IRQ_ENABLE bit 3 %s, bits 2:0 %s%s",
+                       irq, may_text(irq_may), may_text(status_may), may_text(enable_may),
+                       may_text(low_may), writing));
+    end
+    irq_last = irq;
+  endfunction
+
+  // Writes to IRQ_STATUS and IRQ_ENABLE. The bench derives bits 2:0 of IRQ_STATUS from the link,
+  // so they are cleared only after the counters have been checked for the last time.
+  task automatic stop_write(int addr, logic [31:0] data);
+    clear_open = addr == ADDR_IRQ_STATUS && data[3];
+    enable_open = addr == ADDR_IRQ_ENABLE;
+    enable_next = data[3];
+    low_next = |(low_status() & data[2:0]);
+    if (clear_open && stop_pending)
+      stop_must_set = 1'b0;
+    write_met_stop = stop_pending;
+    write_changes = 0;
+    reg_write(addr, data);
+    if (addr == ADDR_IRQ_STATUS) begin
+      model.irq_status_written(data);
+      if (data[3] && !stop_pending)
+        stop_free = 1'b0;
+    end else begin
+      model.irq_enable_written(data);
+      irq_enable = data[2:0];
+      low_irq = low_next;
+    end
+    clear_open = 1'b0;
+    enable_open = 1'b0;
+    if (write_changes > (write_met_stop ? 2 : 1))
+      miss($sformatf("irq changed %0d times during the write of %08h to %03h", write_changes,
+                     data, addr));
+  endtask
+
+  // Read-back of both bits against the model. A stop whose outcome is free is settled here.
+  task automatic stop_read_check(string what);
+    logic [31:0] status_data;
+    logic [31:0] enable_data;
+    reg_read(ADDR_IRQ_STATUS, status_data);
+    if (stop_pending)
+      miss({"bench error: ", what, ": IRQ_STATUS read while a stop is not yet seen"});
+    if (stop_free && !stop_pending && !$isunknown(status_data[3]))
+      stop_pin(status_data[3]);
+    if (status_data[3] !== model.stop_status || status_data[31:4] !== '0)
+      miss($sformatf("%s: IRQ_STATUS reads %08h, bit 3 expected %b", what, status_data,
+                     model.stop_status));
+    reg_read(ADDR_IRQ_ENABLE, enable_data);
+    if (enable_data[3] !== model.stop_enable || enable_data[31:4] !== '0)
+      miss($sformatf("%s: IRQ_ENABLE reads %08h, bit 3 expected %b", what, enable_data,
+                     model.stop_enable));
+    if (irq !== (model.stop_irq() | low_irq))
+      miss($sformatf("%s: irq %b after the reads, expected %b", what, irq,
+                     model.stop_irq() | low_irq));
+  endtask
+
+  task automatic stop_enable_set(bit enable);
+    if (model.stop_enable != enable)
+      stop_write(ADDR_IRQ_ENABLE, {28'd0, enable, irq_enable});
+  endtask
+
+  // The core domain has seen the stop, or has had five core_clk edges to see it
+  task automatic stop_seen(int begun, string what);
+    realtime deadline;
+    deadline = $realtime + 3000.0;
+    while ((stops_begun <= begun || stop_pending) && $realtime < deadline)
+      #(5.0);
+    if (stops_begun <= begun)
+      miss({what, ": no rise of acq_stop_ack"});
+    else if (stop_pending)
+      miss({what, ": fewer than five core_clk edges in 3 us after acq_stop_ack rose"});
+  endtask
+
+  task automatic stop_clear(string what);
+    stop_write(ADDR_IRQ_STATUS, 32'h8);
+    stop_read_check(what);
+  endtask
+
+  // One stop. The bit is cleared while acq_clk is stopped or after the stop has ended, and a
+  // clear during the stop must not let the same stop set it again.
+  task automatic stop_irq_cycle(bit enable, bit clear_during, real length_ns, string what);
+    int begun;
+    stop_enable_set(enable);
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, what);
+    stop_read_check({what, ", stop seen"});
+    #(rng_stop.uniform(0.0, acq_period));
+    acq_run = 1'b0;
+    #(length_ns / 2.0);
+    if (clear_during) begin
+      stop_clear({what, ", cleared during the stop"});
+      repeat (rng_stop.range(1, 20))
+        @(posedge core_clk);
+      stop_read_check({what, ", later in the stop"});
+    end
+    #(length_ns / 2.0);
+    acq_run = 1'b1;
+    repeat (rng_stop.range(1, 4))
+      @(posedge acq_clk);
+    acq_release();
+    repeat (8)
+      @(posedge core_clk);
+    stop_read_check({what, ", after the stop"});
+    if (!clear_during)
+      stop_clear({what, ", cleared after the stop"});
+  endtask
+
+  // Outcome free: a request withdrawn at once, a stop inside a core_clk stop
+  task automatic stop_settle(string what);
+    repeat (4)
+      @(posedge core_clk);
+    stop_read_check(what);
+    if (model.stop_status)
+      stop_clear({what, ", cleared"});
+  endtask
+
+  task automatic core_reset_hold();
+    core_reset_asked = 1'b1;
+    core_reset_level = 1;
+    reg_write(ADDR_DOMAIN_RESET, 32'h2);
+    wait_core_ready(1'b0, "core domain reset");
+  endtask
+
+  task automatic core_reset_release(string what);
+    reg_write(ADDR_DOMAIN_RESET, 32'h0);
+    core_reset_asked = 1'b0;
+    core_reset_level = 0;
+    if (stop_in_reset) begin
+      stop_in_reset = 1'b0;
+      stop_free = 1'b1;
+    end
+    core_ready_cycles(what);
+  endtask
+
+  // rst_n pulsed while the stop request is held. acq_stop_ack stays high until the request falls,
+  // but stopped resets low, so the stop must not be seen.
+  task automatic chip_reset_in_stop();
+    stop_irq_on = 1'b0;
+    monitors_on = 1'b0;
+    link_rx_on = 1'b0;
+    @(posedge apb_clk);
+    #(rng.uniform(2.0, 40.0));
+    rst_n = 1'b0;
+    #(rng.uniform(50.0, 150.0));
+    rst_n = 1'b1;
+    forget_traffic();
+    model.core_cleared();
+    model.channel_mask = '0;
+    mask_written = '0;
+    irq_enable = '0;
+    low_irq = 1'b0;
+    stop_pending = 1'b0;
+    stop_free = 1'b0;
+    irq_last = 1'b0;
+    branches_left = 2;
+    fork
+      begin core_ready_cycles("core after rst_n in a stop"); branches_left--; end
+      begin repeat (READY_CYCLES) @(posedge apb_clk); branches_left--; end
+    join_none
+    wait (branches_left == 0);
+    if (acq_stop_ack !== 1'b1)
+      miss("acq_stop_ack fell after rst_n while acq_stop_req was held high");
+    monitors_on = 1'b1;
+    link_rx_on = 1'b1;
+    stop_irq_on = 1'b1;
+    check_cleared("after rst_n in a stop");
+  endtask
+
+  task automatic run_stop_irq();
+    int         begun;
+    bench_event plan [$];
+
+    stop_irq_on = 1'b1;
+
+    // Reset values, reserved bits, enable after rst_n
+    stop_read_check("after rst_n");
+    stop_write(ADDR_IRQ_ENABLE, '1);
+    reg_check(ADDR_IRQ_ENABLE, 32'hf, '1, "IRQ_ENABLE after writing ones");
+    stop_write(ADDR_IRQ_ENABLE, 32'h8);
+    reg_check(ADDR_IRQ_ENABLE, 32'h8, '1, "IRQ_ENABLE bit 3 read back");
+    repeat (60)
+      @(posedge core_clk);
+    stop_write(ADDR_IRQ_STATUS, '1);
+    stop_read_check("IRQ_STATUS after writing ones");
+
+    // Idle stops with the core clock gate closed. The first also writes 0 to bit 3.
+    check_gate_closes("before the first stop");
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, "first stop");
+    stop_write(ADDR_IRQ_STATUS, 32'h7);
+    stop_read_check("bit 3 after writing 0 to it");
+    acq_release();
+    stop_clear("first stop, cleared after it");
+    for (int k = 0; k < 6; k++) begin
+      check_gate_closes("before an idle stop");
+      stop_irq_cycle(k % 3 != 2, k % 2 == 0, rng_stop.uniform(200.0, 1500.0), "idle stop");
+    end
+    if (gate_closed_rises == 0)
+      miss("irq never rose with the core clock gate closed");
+
+    // Enable written while bit 3 is set
+    check_gate_closes("before the enable writes");
+    stop_enable_set(1'b0);
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, "stop with bit 3 disabled");
+    acq_release();
+    stop_read_check("stop with bit 3 disabled");
+    stop_enable_set(1'b1);
+    stop_enable_set(1'b0);
+    stop_enable_set(1'b1);
+    stop_clear("enable writes, cleared");
+
+    // Requests withdrawn at once, which raise acq_stop_ack for one cycle. acq_clk and core_clk
+    // repeat their phases every 50 ns, so the request goes out at a random time in that pattern.
+    for (int k = 0; k < 10; k++) begin
+      check_gate_closes("before a withdrawn request");
+      #(rng_stop.uniform(0.0, 50.0));
+      stop_case = "withdrawn request";
+      begun = stops_begun;
+      acq_quick_stop(k % 4 == 3 ? 1 : 0);
+      stop_seen(begun, "withdrawn request");
+      stop_settle("withdrawn request");
+    end
+
+    // A stop begun while core_clk is stopped is seen at the restart. One that also ends there
+    // may be missed.
+    check_gate_closes("before the core_clk stops");
+    core_run = 1'b0;
+    core_stops++;
+    begun = stops_begun;
+    acq_hold();
+    #(rng.uniform(100.0, 400.0));
+    core_run = 1'b1;
+    stop_seen(begun, "stop begun with core_clk stopped");
+    acq_release();
+    stop_settle("stop begun with core_clk stopped");
+
+    core_run = 1'b0;
+    core_stops++;
+    stop_case = "stop inside a core_clk stop";
+    begun = stops_begun;
+    acq_hold();
+    repeat (rng.range(3, 10))
+      @(posedge acq_clk);
+    acq_release();
+    #(rng.uniform(50.0, 200.0));
+    core_run = 1'b1;
+    stop_seen(begun, stop_case);
+    stop_settle(stop_case);
+
+    // An acquisition domain reset is not a stop
+    acq_reset_asked = 1'b1;
+    acq_reset_request();
+    wait_ack(1'b1, "acq reset");
+    repeat (rng.range(8, 20))
+      @(posedge acq_clk);
+    reg_write(ADDR_DOMAIN_RESET, 32'h0);
+    acq_ready_cycles("acq domain reset release");
+    acq_reset_asked = 1'b0;
+    repeat (8)
+      @(posedge core_clk);
+    stop_read_check("after an acquisition domain reset");
+    pulse_time_sync();
+
+    // Core domain reset during a stop. The synchronizer and its previous value keep the chip
+    // reset, so the release must not count the stop again.
+    stop_enable_set(1'b1);
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, "stop before a core domain reset");
+    core_reset_hold();
+    repeat (rng.range(10, 40))
+      @(posedge core_clk);
+    core_reset_release("core domain reset release during a stop");
+    stop_read_check("after a core domain reset during a stop");
+    stop_enable_set(1'b1);
+    repeat (40)
+      @(posedge core_clk);
+    stop_read_check("core domain reset during a stop, bit 3 enabled again");
+    acq_release();
+    stop_irq_cycle(1'b1, 1'b0, rng_stop.uniform(200.0, 800.0), "stop after the core domain reset");
+
+    // Stop begun during a core domain reset, which may be missed
+    core_reset_hold();
+    stop_case = "stop begun in a core domain reset";
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, stop_case);
+    core_reset_release("core domain reset release in a stop begun during it");
+    stop_enable_set(1'b1);
+    stop_read_check(stop_case);
+    acq_release();
+    if (model.stop_status)
+      stop_clear({stop_case, ", cleared"});
+
+    // Chip reset during a stop, then bit 3 enabled
+    stop_enable_set(1'b1);
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, "stop before rst_n");
+    chip_reset_in_stop();
+    stop_read_check("after rst_n in a stop");
+    stop_write(ADDR_IRQ_ENABLE, 32'h8);
+    repeat (60)
+      @(posedge core_clk);
+    stop_read_check("after rst_n in a stop, bit 3 enabled");
+    acq_release();
+    repeat (8)
+      @(posedge core_clk);
+    stop_read_check("after rst_n in a stop, request released");
+
+    // Stops with the core busy
+    shape_select = '0;
+    configure();
+    for (int k = 0; k < 8; k++) begin
+      plan.push_back(plan_event(rng.channels(6), 6, 1500.0, 9000.0));
+      note_event_needs(plan[k]);
+    end
+    load_shapes(4'b0001);
+    load_needs();
+    link_ready_percent = 100;
+    pulse_time_sync();
+    for (int k = 0; k < plan.size(); k++) begin
+      drive(plan[k]);
+      if (k != 5)
+        wait_acq_edge(plan[k].open_edge + window_cycles + rng.range(3, 24));
+      stop_irq_cycle(k % 4 != 3, k % 2 == 0, rng_stop.uniform(200.0, 1500.0),
+                     k == 5 ? "stop in an open window" : "stop in traffic");
+    end
+    drain(30000.0);
+    if (!stop_gates.exists("open") || stop_gates["open"] < 4)
+      miss("bench error: fewer than four stops began with the core clock gate open");
+
+    // Bit 3 beside bit 2, which the records have set
+    stop_write(ADDR_IRQ_ENABLE, 32'hc);
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, "stop with bits 2 and 3 enabled");
+    stop_write(ADDR_IRQ_ENABLE, 32'h8);
+    stop_clear("bit 3 cleared with bit 2 set");
+    stop_write(ADDR_IRQ_ENABLE, 32'h4);
+    stop_write(ADDR_IRQ_ENABLE, 32'h0);
+    acq_release();
+
+    drain(30000.0);
+    check_counters("stop_irq");
+    if (count_cut != 1 || count_overflow != 0 || count_whole != plan.size() - 1)
+      miss($sformatf("%0d whole, %0d cut and %0d overflow events, one cut expected", count_whole,
+                     count_cut, count_overflow));
+
+    // The cut event set IRQ_STATUS bit 1, which status[5] shows. Clearing bits 1 and 3 in one
+    // write, irq must fall no later than status[5].
+    stop_write(ADDR_IRQ_ENABLE, 32'h8);
+    begun = stops_begun;
+    acq_hold();
+    stop_seen(begun, "stop before the clear of bits 1 and 3");
+    if (status[5] !== 1'b1)
+      miss("bench error: status[5] low after a cut event");
+    irq_fall_edge = -1;
+    cut_fall_edge = -1;
+    fall_watch = 1'b1;
+    stop_write(ADDR_IRQ_STATUS, 32'ha);
+    fall_watch = 1'b0;
+    if (irq_fall_edge < 0 || cut_fall_edge < 0 || irq_fall_edge > cut_fall_edge)
+      miss($sformatf("clear of IRQ_STATUS bits 1 and 3: irq fell at core_clk edge %0d, status[5] at %0d",
+                     irq_fall_edge, cut_fall_edge));
+    stop_read_check("after the clear of bits 1 and 3");
+    acq_release();
+    stop_write(ADDR_IRQ_ENABLE, 32'h0);
+    stop_read_check("end of the run");
+    if (irq_faults > 5)
+      miss($sformatf("%0d more irq faults", irq_faults - 5));
+    summary("stop_irq");
+    foreach (stop_gates[gate])
+      $display("stops begun with the core clock gate %s: %0d", gate, stop_gates[gate]);
+    foreach (stop_outcomes[outcome])
+      $display("%s: %0d", outcome, stop_outcomes[outcome]);
+    $display("stop requests withdrawn before acq_stop_ack rose: %0d, after: %0d", quick_taken,
+             quick_late);
+    $display("irq checked at %0d core_clk edges, %0d of them during writes to 0x10C and 0x110",
+             irq_samples, irq_write_samples);
+    $display("irq rose at most %0d core_clk edges after acq_stop_ack, %0d times with the core clock gate closed",
+             irq_rise_max, gate_closed_rises);
+  endtask
+
   // MAIN
   bit           bench_ready = 1'b0;   // reset done, the named run may start
   initial begin
@@ -3817,7 +4369,7 @@
     bench_start();
     case (test_name)
       "workload", "stop_restart", "domain_reset", "chip_reset", "overflow", "tables", "time_sync",
-      "link", "fit_accuracy", "crossing", "channel_mask":
+      "link", "fit_accuracy", "crossing", "channel_mask", "stop_irq":
         bench_ready = 1'b1;
       default: begin
         miss({"no run named ", test_name});
@@ -3920,6 +4472,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "stop_irq") begin
+      run_stop_irq();
+      finish_run();
+    end
+  end
 
   // WATCHDOG
   initial begin
