// APB3 completer holding the configuration registers and forwarding core-served accesses.
module apb_regs #(
  parameter int N_LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  // APB
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      paddr,            // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // CONFIGURATION
  output logic [2:0]       domain_reset,
  output logic [7:0]       cfg_window,
  output logic [3:0][11:0] cfg_level,
  output logic [31:0]      cfg_shape,
  output logic [7:0]       cfg_fit_lead,
  output logic [15:0]      cfg_chan_mask,

  // STATUS FROM OTHER DOMAINS
  input  logic             acq_rst_n,
  input  logic             core_rst_n,
  input  logic             link_rst_n,
  input  logic             acq_stopped,
  input  logic             ts_stale,

  // CORE REQUEST
  output logic             creq_toggle,
  output logic             creq_write,
  output logic [7:0]       creq_addr,
  output logic [31:0]      creq_wdata,
  input  logic             cack_toggle,
  input  logic [31:0]      cack_rdata,
  input  logic             cack_err
);

  // REGISTER MAP (word addresses)
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_DOMAIN_RESET = 10'h001;
  localparam logic [9:0] ADDR_WINDOW       = 10'h002;
  localparam logic [9:0] ADDR_LEVEL_01     = 10'h003;
  localparam logic [9:0] ADDR_LEVEL_23     = 10'h004;
  localparam logic [9:0] ADDR_SHAPE        = 10'h005;
  localparam logic [9:0] ADDR_FIT_LEAD     = 10'h006;
  localparam logic [9:0] ADDR_STATUS       = 10'h007;
  localparam logic [9:0] ADDR_CHANNEL_MASK = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h4D56_0100 | 32'(N_LANES);

  // SYNCHRONIZED STATUS
  logic [2:0] resets_sync;                   // link, core, acq reset, active low
  logic [1:0] acq_status_sync;               // stale, stopped
  logic       cack_sync;

  synchronizer #(.WIDTH(3), .RESET_VALUE(3'b000)) u_sync_resets (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({link_rst_n, core_rst_n, acq_rst_n}),
    .q     (resets_sync)
  );

  synchronizer #(.WIDTH(2), .RESET_VALUE(2'b10)) u_sync_acq_status (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ts_stale, acq_stopped}),
    .q     (acq_status_sync)
  );

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_cack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cack_toggle),
    .q     (cack_sync)
  );

  logic       core_in_reset;
  logic [4:0] status_value;

  assign core_in_reset = ~resets_sync[1];
  assign status_value = {acq_status_sync, ~resets_sync};

  // ADDRESS DECODE
  logic [9:0] word_addr;
  logic       setup_phase;
  logic       transfer_done;
  logic       core_region;
  logic       local_hit;
  logic       local_write;

  assign word_addr = paddr[11:2];
  assign setup_phase = psel & ~penable;
  assign transfer_done = psel & penable & pready;
  assign core_region = (paddr[11:8] == 4'h1);
  assign local_hit = (paddr[11:5] == 7'h00) | (word_addr == ADDR_CHANNEL_MASK);
  assign local_write = transfer_done & pwrite & local_hit;

  // LOCAL READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (word_addr)
      ADDR_ID:           local_rdata = ID_VALUE;
      ADDR_DOMAIN_RESET: local_rdata[2:0] = domain_reset;
      ADDR_WINDOW:       local_rdata[7:0] = cfg_window;
      ADDR_LEVEL_01:     local_rdata = {4'h0, cfg_level[1], 4'h0, cfg_level[0]};
      ADDR_LEVEL_23:     local_rdata = {4'h0, cfg_level[3], 4'h0, cfg_level[2]};
      ADDR_SHAPE:        local_rdata = cfg_shape;
      ADDR_FIT_LEAD:     local_rdata[7:0] = cfg_fit_lead;
      ADDR_STATUS:       local_rdata[4:0] = status_value;
      ADDR_CHANNEL_MASK: local_rdata[15:0] = cfg_chan_mask;
      default:           local_rdata = '0;
    endcase
  end

  // LOCAL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      domain_reset <= 3'b000;
      cfg_window <= 8'd32;
      cfg_level <= {12'hA00, 12'h600, 12'h300, 12'h100};
      cfg_shape <= '0;
      cfg_fit_lead <= 8'd4;
      cfg_chan_mask <= '0;
    end else if (local_write) begin
      case (word_addr)
        ADDR_DOMAIN_RESET: domain_reset <= pwdata[2:0];
        ADDR_WINDOW:       cfg_window <= pwdata[7:0];
        ADDR_LEVEL_01: begin
          cfg_level[0] <= pwdata[11:0];
          cfg_level[1] <= pwdata[27:16];
        end
        ADDR_LEVEL_23: begin
          cfg_level[2] <= pwdata[11:0];
          cfg_level[3] <= pwdata[27:16];
        end
        ADDR_SHAPE:        cfg_shape <= pwdata;
        ADDR_FIT_LEAD:     cfg_fit_lead <= pwdata[7:0];
        ADDR_CHANNEL_MASK: cfg_chan_mask <= pwdata[15:0];
        default: ;
      endcase
    end
  end

  // TRANSFER CONTROL
  // The response is registered in the setup phase because the port budgets leave no room for a
  // combinational path from paddr to pready within one apb_clk period.
  logic core_wait;
  logic core_start;                          // waiting for the core to leave reset
  logic core_answered;
  logic core_issue;

  // An access while software holds the core in reset fails at once. One that meets the end of a
  // reset waits for the core instead, so the first access after a reset always completes.
  // DOMAIN_RESET has no effect in test mode, where the core domain is never held.
  logic core_held;

  assign core_held = domain_reset[1] & ~test_mode;
  assign core_answered = core_wait & (cack_sync == creq_toggle);
  assign core_issue = ~core_in_reset & (core_start | (setup_phase & core_region & ~core_held));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      core_wait <= 1'b0;
      core_start <= 1'b0;
      creq_toggle <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;

      if (core_issue) begin
        creq_toggle <= ~creq_toggle;
        core_wait <= 1'b1;
        core_start <= 1'b0;
      end else if (setup_phase && core_region) begin
        if (core_held) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else begin
          core_start <= 1'b1;
        end
      end else if (setup_phase) begin
        pready <= 1'b1;
        pslverr <= ~local_hit;
        prdata <= local_rdata;
      end

      if (core_answered) begin
        pready <= 1'b1;
        pslverr <= cack_err;
        prdata <= cack_rdata;
        core_wait <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  // Held from the toggle until the answer, so the core side can take them without synchronizing.
  logic core_request_clk;

  clk_gate u_core_request_gate (
    .clk     (clk),
    .en      (core_issue),
    .test_en (scan_en),
    .gclk    (core_request_clk)
  );

  always_ff @(posedge core_request_clk) begin
    creq_write <= pwrite;
    creq_addr <= paddr[9:2];
    creq_wdata <= pwdata;
  end

endmodule
