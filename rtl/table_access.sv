// Core-domain side of the APB request handshake: tables, interrupt registers, counters and status.
module table_access
  import ferrite_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic                     clk,
  input  logic                     clk_free,        // ungated core root
  input  logic                     rst_n,
  input  logic                     chip_rst_n,
  input  logic                     scan_en,

  // REQUEST FROM APB
  input  logic                     creq_toggle,     // already synchronized
  input  logic                     creq_write,
  input  logic [7:0]               creq_addr,
  input  logic [31:0]              creq_wdata,
  output logic                     cack_toggle,
  output logic [31:0]              cack_rdata,
  output logic                     cack_err,

  // TABLE PORTS
  output logic [N_LANES-1:0]       lane_tab_req,
  input  logic [N_LANES-1:0]       lane_tab_ack,
  input  logic [N_LANES-1:0][31:0] lane_tab_rdata,
  output logic                     comb_tab_req,
  output logic [1:0]               comb_tab_sel,
  input  logic                     comb_tab_ack,
  input  logic [31:0]              comb_tab_rdata,
  output logic                     tab_we,
  output logic [8:0]               tab_addr,
  output logic [31:0]              tab_wdata,

  // COUNTERS AND STATUS
  input  logic [2:0]               irq_set,
  input  logic [2:0][31:0]         event_count,
  input  logic                     acq_rst_n,
  input  logic                     link_rst_n,
  input  logic                     rec_not_empty,
  input  logic                     acq_stopped,     // stop controller's stopped, acq_clk domain
  output logic                     irq_out,
  output logic [6:0]               status_core
);

  // REGISTER MAP (APB word addresses)
  localparam logic [7:0] ADDR_TABLE_SELECT    = 8'h40;
  localparam logic [7:0] ADDR_TABLE_ADDR      = 8'h41;
  localparam logic [7:0] ADDR_TABLE_DATA      = 8'h42;
  localparam logic [7:0] ADDR_IRQ_STATUS      = 8'h43;
  localparam logic [7:0] ADDR_IRQ_ENABLE      = 8'h44;
  localparam logic [7:0] ADDR_EVENTS_WHOLE    = 8'h45;
  localparam logic [7:0] ADDR_EVENTS_OVERFLOW = 8'h46;
  localparam logic [7:0] ADDR_EVENTS_CUT      = 8'h47;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DECODE,
    ST_TABLE
  } state_t;

  state_t      state;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic [2:0]  table_sel;
  logic        broadcast;
  logic [8:0]  word_addr;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        stop_status;                  // IRQ_STATUS bit 3
  logic        stop_enable;                  // IRQ_ENABLE bit 3
  logic [N_LANES-1:0] lane_req;
  logic        comb_req;
  logic        ready;                        // out of reset since the last edge

  // REQUEST DETECT
  logic pending;
  logic capture;

  assign pending = creq_toggle ^ cack_toggle;
  assign capture = (state == ST_IDLE) & pending & ready;

  logic request_clk;

  clk_gate u_request_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  // The fields are stable while the toggles differ; they are taken only after the toggle has
  // passed its synchronizer.
  always_ff @(posedge request_clk) begin
    req_write <= creq_write;
    req_addr <= creq_addr;
    req_wdata <= creq_wdata;
  end

  // TABLE TARGET
  logic               combiner_table;
  logic [N_LANES-1:0] lane_select;
  logic               lane_present;
  logic               lane_broadcast;

  assign combiner_table = table_sel[2];         // TAB_CMAP0 and above
  assign lane_broadcast = ~combiner_table & broadcast & req_write;

  always_comb begin
    lane_select = '0;
    for (int i = 0; i < N_LANES; i++) begin
      lane_select[i] = (table_sel[1:0] == 2'(i));
    end
  end

  assign lane_present = |lane_select;

  logic [31:0] table_rdata;

  always_comb begin
    table_rdata = comb_tab_rdata;
    for (int i = 0; i < N_LANES; i++) begin
      if (!combiner_table && lane_select[i]) begin
        table_rdata = lane_tab_rdata[i];
      end
    end
  end

  // DECODE
  logic        table_start;
  logic        decode_err;
  logic [31:0] decode_rdata;

  always_comb begin
    table_start = 1'b0;
    decode_err = 1'b0;
    decode_rdata = '0;
    case (req_addr)
      ADDR_TABLE_SELECT: begin
        decode_rdata[2:0] = table_sel;
        decode_rdata[8] = broadcast;
      end
      ADDR_TABLE_ADDR:      decode_rdata[8:0] = word_addr;
      ADDR_TABLE_DATA: begin
        table_start = combiner_table | lane_broadcast | lane_present;
        decode_err = ~table_start;
      end
      ADDR_IRQ_STATUS:      decode_rdata[3:0] = {stop_status, irq_status};
      ADDR_IRQ_ENABLE:      decode_rdata[3:0] = {stop_enable, irq_enable};
      ADDR_EVENTS_WHOLE:    decode_rdata = event_count[0];
      ADDR_EVENTS_OVERFLOW: decode_rdata = event_count[1];
      ADDR_EVENTS_CUT:      decode_rdata = event_count[2];
      default:              decode_err = 1'b1;
    endcase
  end

  logic               decode_write;
  logic [N_LANES-1:0] lane_left;
  logic               comb_left;
  logic               table_done;

  assign decode_write = (state == ST_DECODE) & req_write & ~decode_err;
  assign lane_left = lane_req & ~lane_tab_ack;
  assign comb_left = comb_req & ~comb_tab_ack;
  assign table_done = (state == ST_TABLE) & ~(|lane_left) & ~comb_left;

  // ANSWER
  logic        answer;
  logic        answer_err;
  logic [31:0] answer_rdata;

  assign answer = ((state == ST_DECODE) & ~table_start) | table_done;
  assign answer_err = (state == ST_DECODE) & decode_err;
  assign answer_rdata = (state == ST_TABLE) ? table_rdata : decode_rdata;

  // A request that meets a core domain reset is still answered, with an error, by these chip reset
  // flops, so the APB transfer always completes. The ready flop stands for the domain reset here
  // because it clears with it and rises only on the first edge after the release.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      cack_toggle <= 1'b0;
      cack_err <= 1'b0;
      cack_rdata <= '0;
    end else if (!ready) begin
      if (pending) begin
        cack_toggle <= ~cack_toggle;
        cack_err <= 1'b1;
      end
    end else if (answer) begin
      cack_toggle <= ~cack_toggle;
      cack_err <= answer_err;
      cack_rdata <= answer_rdata;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      lane_req <= '0;
      comb_req <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (capture) begin
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          if (table_start) begin
            state <= ST_TABLE;
            comb_req <= combiner_table;
            lane_req <= lane_broadcast ? '1 : (combiner_table ? '0 : lane_select);
          end else begin
            state <= ST_IDLE;
          end
        end
        ST_TABLE: begin
          lane_req <= lane_left;
          comb_req <= comb_left;
          if (table_done) begin
            state <= ST_IDLE;
          end
        end
        default: state <= ST_IDLE;
      endcase
    end
  end

  // TABLE SELECT AND ADDRESS
  logic       short_table;
  logic [8:0] word_addr_next;

  // The gain and walk tables hold 256 words, so the address wraps within eight bits there.
  assign short_table = (table_sel == TAB_GAIN) | (table_sel == TAB_WALK);
  assign word_addr_next = short_table ? {1'b0, word_addr[7:0] + 8'd1} : word_addr + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_sel <= 3'd0;
      broadcast <= 1'b0;
      word_addr <= 9'd0;
    end else begin
      if (decode_write && req_addr == ADDR_TABLE_SELECT) begin
        table_sel <= req_wdata[2:0];
        broadcast <= req_wdata[8];
      end

      if (decode_write && req_addr == ADDR_TABLE_ADDR) begin
        word_addr <= req_wdata[8:0];
      end else if (table_done) begin
        word_addr <= word_addr_next;
      end
    end
  end

  assign lane_tab_req = lane_req;
  assign comb_tab_req = comb_req;
  assign comb_tab_sel = table_sel[1:0];
  assign tab_we = req_write;
  assign tab_addr = word_addr;
  assign tab_wdata = req_wdata;

  // INTERRUPT
  // irq is taken from the next register values so that it settles on the same edge as
  // IRQ_STATUS, since the core clock gate may close right after that edge.
  logic       irq;                           // bits 2:0 into irq, from the next register values
  logic       status_write;
  logic       enable_write;
  logic [2:0] irq_clear;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  assign status_write = decode_write & (req_addr == ADDR_IRQ_STATUS);
  assign enable_write = decode_write & (req_addr == ADDR_IRQ_ENABLE);
  assign irq_clear = status_write ? req_wdata[2:0] : 3'b000;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = enable_write ? req_wdata[2:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // ACQUISITION STOP INTERRUPT
  // IRQ_STATUS bit 3 is set on the rising edge of the stop controller's stopped as this domain
  // sees it, and IRQ_ENABLE bit 3 gates it into irq. Both are on the ungated root, so that a stop
  // raises irq while the core gate is closed. The synchronizer and the previous value are in the
  // chip reset class, so that releasing a core domain reset during a stop does not count it again;
  // stopped resets to 0, so no reset sets the bit.
  logic stopped_sync;
  logic stopped_prev;
  logic stop_begin;
  logic stop_clear;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_stopped (
    .clk   (clk_free),
    .rst_n (chip_rst_n),
    .d     (acq_stopped),
    .q     (stopped_sync)
  );

  always_ff @(posedge clk_free or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      stopped_prev <= 1'b0;
    end else begin
      stopped_prev <= stopped_sync;
    end
  end

  // A write reaches these registers on the edge that answers it, while the core gate is open, so
  // the write strobes are high for one ungated edge. A new stop on the clearing edge wins.
  assign stop_begin = stopped_sync & ~stopped_prev;
  assign stop_clear = status_write & req_wdata[3];

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      stop_status <= 1'b0;
      stop_enable <= 1'b0;
    end else begin
      stop_status <= stop_begin | (stop_status & ~stop_clear);
      if (enable_write) begin
        stop_enable <= req_wdata[3];
      end
    end
  end

  assign irq_out = irq | (stop_status & stop_enable);

  // STATUS
  logic [1:0] resets_sync;                   // link, acq reset, active low
  logic       acq_in_reset;
  logic       link_in_reset;
  logic       rec_waiting;
  logic       heartbeat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      rec_waiting <= 1'b0;
      heartbeat <= 1'b0;
    end else begin
      ready <= 1'b1;
      rec_waiting <= rec_not_empty;
      heartbeat <= ~heartbeat;
    end
  end

  // OTHER DOMAINS IN RESET
  // On the ungated root and the chip reset, so that a reset of the acquisition or link domain shows
  // while the core gate is closed, and a core domain reset alone does not set them.
  synchronizer #(.WIDTH(2), .RESET_VALUE(2'b00)) u_sync_resets (
    .clk   (clk_free),
    .rst_n (chip_rst_n),
    .d     ({link_rst_n, acq_rst_n}),
    .q     (resets_sync)
  );

  always_ff @(posedge clk_free or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      acq_in_reset <= 1'b1;
      link_in_reset <= 1'b1;
    end else begin
      acq_in_reset <= ~resets_sync[0];
      link_in_reset <= ~resets_sync[1];
    end
  end

  assign status_core = {heartbeat, irq_status[1:0], rec_waiting, link_in_reset, acq_in_reset,
                        ready};

endmodule
