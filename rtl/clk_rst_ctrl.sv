// Clock roots, core clock gate and reset synchronizers of every domain.
module clk_rst_ctrl (
  input  logic       acq_clk,
  input  logic       core_clk,
  input  logic       link_clk,
  input  logic       apb_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic [2:0] domain_reset,            // link, core, acq
  input  logic       rec_not_empty_free,
  input  logic       core_idle,
  input  logic       creq_toggle,
  input  logic       cack_toggle,

  output logic       acq_ck,
  output logic       core_free_ck,
  output logic       core_ck,
  output logic       link_ck,
  output logic       apb_ck,
  output logic       acq_rst_n,
  output logic       acq_chip_rst_n,
  output logic       core_rst_n,
  output logic       core_chip_rst_n,
  output logic       link_rst_n,
  output logic       link_chip_rst_n,
  output logic       apb_rst_n,
  output logic       acq_hold,
  output logic       core_hold,
  output logic       link_hold,
  output logic       creq_toggle_core,
  output logic       gate_en_q
);

  // Counted from the request falling: one cycle to drop the reset input, two synchronizer stages,
  // then the eight cycles the gate stays open after the core domain leaves reset.
  localparam logic [3:0] SETTLE_CYCLES = 4'd11;

  // CLOCK ROOTS
  logic core_root_ck;

  clk_mux u_acq_mux (
    .clk_func (acq_clk),
    .clk_test (test_clk),
    .sel_test (test_mode),
    .clk_out  (acq_ck)
  );

  clk_mux u_core_mux (
    .clk_func (core_clk),
    .clk_test (test_clk),
    .sel_test (test_mode),
    .clk_out  (core_root_ck)
  );

  clk_mux u_link_mux (
    .clk_func (link_clk),
    .clk_test (test_clk),
    .sel_test (test_mode),
    .clk_out  (link_ck)
  );

  clk_mux u_apb_mux (
    .clk_func (apb_clk),
    .clk_test (test_clk),
    .sel_test (test_mode),
    .clk_out  (apb_ck)
  );

  // CHIP RESETS
  rst_sync u_acq_chip_rst (
    .clk       (acq_ck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (acq_chip_rst_n)
  );

  rst_sync u_core_chip_rst (
    .clk       (core_free_ck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_chip_rst_n)
  );

  rst_sync u_link_chip_rst (
    .clk       (link_ck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_chip_rst_n)
  );

  rst_sync u_apb_rst (
    .clk       (apb_ck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ACQUISITION DOMAIN RESET
  // The synchronized request holds the domain for one cycle before its reset asserts, and the hold
  // lasts until the reset synchronizer has released. In test mode the request is ignored after its
  // synchronizer, because the reset is bypassed there and a hold alone would freeze FIFO pointers
  // under running logic.
  logic       acq_reset_req;
  logic       acq_reset_on;
  logic [1:0] acq_release;
  logic       acq_rst_in_n;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_acq_reset (
    .clk   (acq_ck),
    .rst_n (acq_chip_rst_n),
    .d     (domain_reset[0]),
    .q     (acq_reset_req)
  );

  always_ff @(posedge acq_ck or negedge acq_chip_rst_n) begin
    if (!acq_chip_rst_n) begin
      acq_reset_on <= 1'b0;
      acq_release <= 2'b00;
    end else begin
      acq_reset_on <= acq_reset_req & ~test_mode;
      acq_release <= {acq_release[0], acq_reset_on};
    end
  end

  assign acq_hold = (acq_reset_req & ~test_mode) | acq_reset_on | (|acq_release);
  assign acq_rst_in_n = rst_n & (test_mode | ~acq_reset_on);

  rst_sync u_acq_rst (
    .clk       (acq_ck),
    .rst_n_in  (acq_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (acq_rst_n)
  );

  // CORE DOMAIN RESET
  logic       core_reset_req;
  logic       core_reset_on;
  logic [1:0] core_release;
  logic       core_rst_in_n;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_core_reset (
    .clk   (core_free_ck),
    .rst_n (core_chip_rst_n),
    .d     (domain_reset[1]),
    .q     (core_reset_req)
  );

  always_ff @(posedge core_free_ck or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      core_reset_on <= 1'b0;
      core_release <= 2'b00;
    end else begin
      core_reset_on <= core_reset_req & ~test_mode;
      core_release <= {core_release[0], core_reset_on};
    end
  end

  assign core_hold = (core_reset_req & ~test_mode) | core_reset_on | (|core_release);
  assign core_rst_in_n = rst_n & (test_mode | ~core_reset_on);

  rst_sync u_core_rst (
    .clk       (core_free_ck),
    .rst_n_in  (core_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // LINK DOMAIN RESET
  logic       link_reset_req;
  logic       link_reset_on;
  logic [1:0] link_release;
  logic       link_rst_in_n;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_link_reset (
    .clk   (link_ck),
    .rst_n (link_chip_rst_n),
    .d     (domain_reset[2]),
    .q     (link_reset_req)
  );

  always_ff @(posedge link_ck or negedge link_chip_rst_n) begin
    if (!link_chip_rst_n) begin
      link_reset_on <= 1'b0;
      link_release <= 2'b00;
    end else begin
      link_reset_on <= link_reset_req & ~test_mode;
      link_release <= {link_release[0], link_reset_on};
    end
  end

  assign link_hold = (link_reset_req & ~test_mode) | link_reset_on | (|link_release);
  assign link_rst_in_n = rst_n & (test_mode | ~link_reset_on);

  rst_sync u_link_rst (
    .clk       (link_ck),
    .rst_n_in  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // APB REQUEST INTO THE CORE
  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_creq (
    .clk   (core_free_ck),
    .rst_n (core_chip_rst_n),
    .d     (creq_toggle),
    .q     (creq_toggle_core)
  );

  // SETTLE COUNT AFTER CORE RESET
  logic [3:0] settle_count;
  logic       core_settling;

  always_ff @(posedge core_free_ck or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      settle_count <= 4'd0;
    end else if (core_reset_req) begin
      settle_count <= 4'd0;
    end else if (core_settling) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign core_settling = (settle_count != SETTLE_CYCLES);

  // CORE CLOCK GATE
  // The enable goes straight from the second synchronizer stages to the gate with no register in
  // between, which keeps the wake within four core_clk edges.
  logic core_gate_en;
  logic creq_pending;

  assign creq_pending = creq_toggle_core ^ cack_toggle;
  assign core_gate_en = rec_not_empty_free | creq_pending | ~core_idle | core_settling;

  clk_gate u_core_gate (
    .clk     (core_root_ck),
    .en      (core_gate_en),
    .test_en (scan_en),
    .gclk    (core_ck)
  );

  // Always enabled: the ungated branch goes through the same cell so the tree balances both.
  clk_gate u_core_free_gate (
    .clk     (core_root_ck),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (core_free_ck)
  );

  always_ff @(posedge core_free_ck or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      gate_en_q <= 1'b0;
    end else begin
      gate_en_q <= core_gate_en;
    end
  end

endmodule
