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
 
