// Multi-threshold event digitizer of a 16-channel SiPM readout: top level.
module ferrite_mvt
  import ferrite_pkg::*;
#(
  parameter int N_LANES = 3
) (
  // NORTH: TDC BANK
  input  logic        acq_clk,
  input  logic        hit0_valid,
  input  logic [1:0]  hit0_chan,
  input  logic [1:0]  hit0_thr,
  input  logic        hit0_edge,
  input  logic [4:0]  hit0_fine,
  input  logic        hit1_valid,
  input  logic [1:0]  hit1_chan,
  input  logic [1:0]  hit1_thr,
  input  logic        hit1_edge,
  input  logic [4:0]  hit1_fine,
  input  logic        hit2_valid,
  input  logic [1:0]  hit2_chan,
  input  logic [1:0]  hit2_thr,
  input  logic        hit2_edge,
  input  logic [4:0]  hit2_fine,
  input  logic        hit3_valid,
  input  logic [1:0]  hit3_chan,
  input  logic [1:0]  hit3_thr,
  input  logic        hit3_edge,
  input  logic [4:0]  hit3_fine,
  input  logic        acq_stop_req,
  output logic        acq_stop_ack,

  // EAST: SERIALIZER
  input  logic        link_clk,
  output logic [7:0]  link_data,
  output logic        link_valid,
  input  logic        link_ready,

  // SOUTH: CHIP CONTROLLER
  input  logic        apb_clk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic [7:0]  status,
  input  logic        rst_n,
  input  logic        time_sync,
  input  logic        core_clk,

  // SOUTH: TEST
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic acq_ck;
  logic core_free_ck;
  logic core_ck;
  logic link_ck;
  logic apb_ck;
  logic acq_rst_n;
  logic acq_chip_rst_n;
  logic core_rst_n;
  logic core_chip_rst_n;
  logic link_rst_n;
  logic link_chip_rst_n;
  logic apb_rst_n;
  logic acq_hold;
  logic core_hold;
  logic link_hold;
  logic gate_en_q;
  logic core_idle;
  logic rec_not_empty_free;
  logic creq_toggle;
  logic creq_toggle_core;
  logic cack_toggle;
  logic [2:0] domain_reset;

  clk_rst_ctrl u_clk_rst (
    .acq_clk            (acq_clk),
    .core_clk           (core_clk),
    .link_clk           (link_clk),
    .apb_clk            (apb_clk),
    .test_clk           (test_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .domain_reset       (domain_reset),
    .rec_not_empty_free (rec_not_empty_free),
    .core_idle          (core_idle),
    .creq_toggle        (creq_toggle),
    .cack_toggle        (cack_toggle),
    .acq_ck             (acq_ck),
    .core_free_ck       (core_free_ck),
    .core_ck            (core_ck),
    .link_ck            (link_ck),
    .apb_ck             (apb_ck),
    .acq_rst_n          (acq_rst_n),
    .acq_chip_rst_n     (acq_chip_rst_n),
    .core_rst_n         (core_rst_n),
    .core_chip_rst_n    (core_chip_rst_n),
    .link_rst_n         (link_rst_n),
    .link_chip_rst_n    (link_chip_rst_n),
    .apb_rst_n          (apb_rst_n),
    .acq_hold           (acq_hold),
    .core_hold          (core_hold),
    .link_hold          (link_hold),
    .creq_toggle_core   (creq_toggle_core),
    .gate_en_q          (gate_en_q)
  );

  // CONFIGURATION FROM APB
  logic [7:0]        cfg_window;
  logic [3:0][11:0]  cfg_level;
  logic [31:0]       cfg_shape;
  logic [7:0]        cfg_fit_lead;
  logic [15:0]       cfg_chan_mask;
  logic              creq_write;
  logic [7:0]        creq_addr;
  logic [31:0]       creq_wdata;
  logic [31:0]       cack_rdata;
  logic              cack_err;
  logic              acq_stopped;
  logic              ts_stale;

  apb_regs #(.N_LANES(N_LANES)) u_apb (
    .clk          (apb_ck),
    .rst_n        (apb_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .domain_reset (domain_reset),
    .cfg_window   (cfg_window),
    .cfg_level    (cfg_level),
    .cfg_shape    (cfg_shape),
    .cfg_fit_lead (cfg_fit_lead),
    .cfg_chan_mask (cfg_chan_mask),
    .acq_rst_n    (acq_rst_n),
    .core_rst_n   (core_rst_n),
    .link_rst_n   (link_rst_n),
    .acq_stopped  (acq_stopped),
    .ts_stale     (ts_stale),
    .creq_toggle  (creq_toggle),
    .creq_write   (creq_write),
    .creq_addr    (creq_addr),
    .creq_wdata   (creq_wdata),
    .cack_toggle  (cack_toggle),
    .cack_rdata   (cack_rdata),
    .cack_err     (cack_err)
  );

  // ACQUISITION: CHANNEL MASK
  // Each bit is synchronized alone. The synchronizers take the chip reset, so an acquisition
  // domain reset keeps the mask in force.
  logic [3:0][3:0] chan_mask;

  synchronizer #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_mask_sync (
    .clk   (acq_ck),
    .rst_n (acq_chip_rst_n),
    .d     (cfg_chan_mask),
    .q     (chan_mask)
  );

  // ACQUISITION: HIT PORTS
  logic [3:0]       hit_valid;
  logic [3:0][1:0]  hit_chan;
  logic [3:0][1:0]  hit_thr;
  logic [3:0]       hit_edge;
  logic [3:0][4:0]  hit_fine;
  logic [3:0]       cap_valid;
  logic [3:0][1:0]  cap_chan;
  logic [3:0][2:0]  cap_slot;
  logic [3:0][4:0]  cap_fine;
  logic             hit_accept;

  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_chan = {hit3_chan, hit2_chan, hit1_chan, hit0_chan};
  assign hit_thr = {hit3_thr, hit2_thr, hit1_thr, hit0_thr};
  assign hit_edge = {hit3_edge, hit2_edge, hit1_edge, hit0_edge};
  assign hit_fine = {hit3_fine, hit2_fine, hit1_fine, hit0_fine};

  for (genvar q = 0; q < 4; q++) begin : g_hit
    hit_capture u_hit (
      .clk       (acq_ck),
      .rst_n     (acq_rst_n),
      .accept    (hit_accept),
      .chan_mask (chan_mask[q]),
      .hit_valid (hit_valid[q]),
      .hit_chan  (hit_chan[q]),
      .hit_thr   (hit_thr[q]),
      .hit_edge  (hit_edge[q]),
      .hit_fine  (hit_fine[q]),
      .cap_valid (cap_valid[q]),
      .cap_chan  (cap_chan[q]),
      .cap_slot  (cap_slot[q]),
      .cap_fine  (cap_fine[q])
    );
  end

  // ACQUISITION: TIME BASE
  logic [TS_W-1:0] timestamp;

  time_base u_time (
    .clk        (acq_ck),
    .rst_n      (acq_rst_n),
    .time_sync  (time_sync),
    .stopped    (acq_stopped),
    .timestamp  (timestamp),
    .stale      (ts_stale)
  );

  // ACQUISITION: CHANNEL RECORDS
  logic [N_CHAN-1:0]                             rec_clear;
  logic [N_CHAN-1:0]                             rec_wr_en;
  logic [3:0][OFFSET_W-1:0]                      quad_offset;
  logic [N_CHAN-1:0][N_SLOT-1:0]                 rec_mask;
  logic [N_CHAN-1:0][N_SLOT-1:0][OFFSET_W-1:0]   rec_offset;

  for (genvar c = 0; c < N_CHAN; c++) begin : g_chan
    chan_record u_rec (
      .clk       (acq_ck),
      .rst_n     (acq_rst_n),
      .scan_en   (scan_en),
      .clear     (rec_clear[c]),
      .wr_en     (rec_wr_en[c]),
      .wr_slot   (cap_slot[c / 4]),
      .wr_offset (quad_offset[c / 4]),
      .mask      (rec_mask[c]),
      .offset    (rec_offset[c])
    );
  end

  // ACQUISITION: EVENT BUILDER AND STOP
  logic        stop_close;
  logic        builder_busy;
  logic        rec_wr_en_fifo;
  rec_t        rec_wr_data;
  logic [3:0]  rec_wr_free;

  event_builder u_builder (
    .clk          (acq_ck),
    .rst_n        (acq_rst_n),
    .chip_rst_n   (acq_chip_rst_n),
    .scan_en      (scan_en),
    .hold         (acq_hold),
    .cfg_window   (cfg_window),
    .cap_valid    (cap_valid),
    .cap_chan     (cap_chan),
    .cap_fine     (cap_fine),
    .timestamp    (timestamp),
    .stale        (ts_stale),
    .stop_close   (stop_close),
    .stopping     (~hit_accept),
    .busy         (builder_busy),
    .rec_clear    (rec_clear),
    .rec_wr_en    (rec_wr_en),
    .quad_offset  (quad_offset),
    .rec_mask     (rec_mask),
    .rec_offset   (rec_offset),
    .fifo_wr_en   (rec_wr_en_fifo),
    .fifo_wr_data (rec_wr_data),
    .fifo_free    (rec_wr_free)
  );

  acq_stop_ctrl u_stop (
    .clk          (acq_ck),
    .rst_n        (acq_rst_n),
    .stop_req     (acq_stop_req),
    .builder_busy (builder_busy),
    .stop_close   (stop_close),
    .accept       (hit_accept),
    .stopped      (acq_stopped),
    .stop_ack     (acq_stop_ack)
  );

  // RECORD FIFO
  logic rec_rd_valid;
  logic rec_rd_en;
  rec_t rec_rd_data;

  rec_fifo u_rec_fifo (
    .wclk           (acq_ck),
    .wrst_n         (acq_chip_rst_n),
    .scan_en        (scan_en),
    .wr_hold        (acq_hold),
    .wr_en          (rec_wr_en_fifo),
    .wr_data        (rec_wr_data),
    .wr_free        (rec_wr_free),
    .rclk           (core_ck),
    .rclk_free      (core_free_ck),
    .rrst_n         (core_chip_rst_n),
    .rd_hold        (core_hold),
    .rd_en          (rec_rd_en),
    .rd_data        (rec_rd_data),
    .rd_valid       (rec_rd_valid),
    .not_empty_free (rec_not_empty_free)
  );

  // CORE: DISPATCHER
  logic [N_LANES-1:0] lane_in_valid;
  logic [N_LANES-1:0] lane_in_ready;
  rec_t               lane_in_rec;
  logic               msg_valid;
  logic               msg_ready;
  evt_msg_t           msg;
  logic               dispatch_busy;

  dispatcher #(.N_LANES(N_LANES)) u_dispatch (
    .clk           (core_ck),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fifo_valid    (rec_rd_valid),
    .fifo_data     (rec_rd_data),
    .fifo_rd_en    (rec_rd_en),
    .lane_in_valid (lane_in_valid),
    .lane_in_ready (lane_in_ready),
    .lane_in_rec   (lane_in_rec),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg           (msg),
    .busy          (dispatch_busy)
  );

  // CORE: FIT LANES
  logic [N_LANES-1:0]        fit_valid;
  logic [N_LANES-1:0]        fit_ready;
  fit_t [N_LANES-1:0]        fit;
  logic [N_LANES-1:0]        lane_busy;
  logic [N_LANES-1:0]        lane_tab_req;
  logic                      tab_we;
  logic [8:0]                tab_addr;
  logic [31:0]               tab_wdata;
  logic [N_LANES-1:0]        lane_tab_ack;
  logic [N_LANES-1:0][31:0]  lane_tab_rdata;

  for (genvar i = 0; i < N_LANES; i++) begin : u_lane
    logic        sram_csb;
    logic        sram_web;
    logic [3:0]  sram_wmask;
    logic [8:0]  sram_addr;
    logic [31:0] sram_din;
    logic [31:0] sram_dout;

    fit_lane u_fit (
      .clk        (core_ck),
      .scan_en    (scan_en),
      .rst_n      (core_rst_n),
      .hold       (core_hold),
      .in_valid   (lane_in_valid[i]),
      .in_ready   (lane_in_ready[i]),
      .in_rec     (lane_in_rec),
      .cfg_level  (cfg_level),
      .cfg_shape  (cfg_shape),
      .cfg_lead   (cfg_fit_lead),
      .out_valid  (fit_valid[i]),
      .out_ready  (fit_ready[i]),
      .out_fit    (fit[i]),
      .busy       (lane_busy[i]),
      .tab_req    (lane_tab_req[i]),
      .tab_we     (tab_we),
      .tab_addr   (tab_addr),
      .tab_wdata  (tab_wdata),
      .tab_ack    (lane_tab_ack[i]),
      .tab_rdata  (lane_tab_rdata[i]),
      .sram_csb   (sram_csb),
      .sram_web   (sram_web),
      .sram_wmask (sram_wmask),
      .sram_addr  (sram_addr),
      .sram_din   (sram_din),
      .sram_dout  (sram_dout)
    );

    // Model table: four pulse shapes by 128 bins, value and slope.
    sram_512x32 u_table (
      .clk     (core_ck),
      .scan_en (scan_en),
      .csb     (sram_csb),
      .web     (sram_web),
      .wmask   (sram_wmask),
      .addr    (sram_addr),
      .din     (sram_din),
      .dout    (sram_dout)
    );
  end

  // CORE: EVENT COMBINER
  logic               ev_valid;
  logic               ev_ready;
  logic [FRAME_W-1:0] ev_frame;
  logic               comb_busy;
  logic               comb_tab_req;
  logic [1:0]         comb_tab_sel;
  logic               comb_tab_ack;
  logic [31:0]        comb_tab_rdata;

  event_combiner #(.N_LANES(N_LANES)) u_comb (
    .clk        (core_ck),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .chip_rst_n (core_chip_rst_n),
    .hold       (core_hold),
    .msg_valid  (msg_valid),
    .msg_ready  (msg_ready),
    .msg        (msg),
    .fit_valid  (fit_valid),
    .fit_ready  (fit_ready),
    .fit        (fit),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_frame   (ev_frame),
    .busy       (comb_busy),
    .tab_req    (comb_tab_req),
    .tab_sel    (comb_tab_sel),
    .tab_we     (tab_we),
    .tab_addr   (tab_addr),
    .tab_wdata  (tab_wdata),
    .tab_ack    (comb_tab_ack),
    .tab_rdata  (comb_tab_rdata)
  );

  // CORE: FRAMER
  logic               out_wr_en;
  logic [FRAME_W-1:0] out_wr_data;
  logic               out_wr_full;
  logic               framer_busy;
  logic [2:0]         irq_set;
  logic [2:0][31:0]   event_count;

  out_framer u_framer (
    .clk         (core_ck),
    .rst_n       (core_rst_n),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_frame    (ev_frame),
    .fifo_wr_en  (out_wr_en),
    .fifo_wr_data(out_wr_data),
    .fifo_full   (out_wr_full),
    .irq_set     (irq_set),
    .event_count (event_count),
    .busy        (framer_busy)
  );

  // CORE: TABLES, CORE REGISTERS, STATUS
  logic [6:0] status_core;

  table_access #(.N_LANES(N_LANES)) u_tables (
    .clk            (core_ck),
    .clk_free       (core_free_ck),
    .rst_n          (core_rst_n),
    .chip_rst_n     (core_chip_rst_n),
    .scan_en        (scan_en),
    .creq_toggle    (creq_toggle_core),
    .creq_write     (creq_write),
    .creq_addr      (creq_addr),
    .creq_wdata     (creq_wdata),
    .cack_toggle    (cack_toggle),
    .cack_rdata     (cack_rdata),
    .cack_err       (cack_err),
    .lane_tab_req   (lane_tab_req),
    .lane_tab_ack   (lane_tab_ack),
    .lane_tab_rdata (lane_tab_rdata),
    .comb_tab_req   (comb_tab_req),
    .comb_tab_sel   (comb_tab_sel),
    .comb_tab_ack   (comb_tab_ack),
    .comb_tab_rdata (comb_tab_rdata),
    .tab_we         (tab_we),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .irq_set        (irq_set),
    .event_count    (event_count),
    .acq_rst_n      (acq_rst_n),
    .link_rst_n     (link_rst_n),
    .rec_not_empty  (rec_rd_valid),
    .acq_stopped    (acq_stopped),
    .irq_out        (irq),
    .status_core    (status_core)
  );

  assign status = {status_core[6], gate_en_q, status_core[5:0]};
  assign core_idle = ~dispatch_busy & ~(|lane_busy) & ~comb_busy & ~framer_busy;

  // OUTPUT FIFO AND LINK
  logic               out_rd_valid;
  logic               out_rd_en;
  logic [FRAME_W-1:0] out_rd_data;

  out_fifo u_out_fifo (
    .wclk     (core_ck),
    .wrst_n   (core_chip_rst_n),
    .scan_en  (scan_en),
    .wr_hold  (core_hold),
    .wr_en    (out_wr_en),
    .wr_data  (out_wr_data),
    .wr_full  (out_wr_full),
    .rclk     (link_ck),
    .rrst_n   (link_chip_rst_n),
    .rd_hold  (link_hold),
    .rd_en    (out_rd_en),
    .rd_data  (out_rd_data),
    .rd_valid (out_rd_valid)
  );

  link_tx u_link (
    .clk        (link_ck),
    .rst_n      (link_rst_n),
    .chip_rst_n (link_chip_rst_n),
    .scan_en    (scan_en),
    .hold       (link_hold),
    .fifo_valid (out_rd_valid),
    .fifo_data  (out_rd_data),
    .fifo_rd_en (out_rd_en),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_ready (link_ready)
  );

  // SCAN
  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = 8'h00;

endmodule
