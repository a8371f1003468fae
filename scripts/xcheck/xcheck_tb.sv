`timescale 1ns/1ps

module xcheck_tb;

  localparam int ADDR_DOMAIN_RESET = 'h004;
  localparam int CONTROLS = 6;
  localparam int PHASES = 4;
  localparam int RUN_CYCLES = 100;          // of the slowest clock, apb_clk
  localparam int HOLD_CYCLES = 20;          // apb_clk cycles with a DOMAIN_RESET bit set
  localparam int DETAIL_LIMIT = 3;

  // PORTS
  logic        acq_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n;                       // unknown until the bench drives it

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
  wire         acq_stop_ack;
  wire  [7:0]  link_data;
  wire         link_valid;
  wire  [7:0]  scan_out;

  ferrite_mvt dut (
    .acq_clk      (acq_clk),
    .hit0_valid   (1'b0),
    .hit0_chan    (2'd0),
    .hit0_thr     (2'd0),
    .hit0_edge    (1'b0),
    .hit0_fine    (5'd0),
    .hit1_valid   (1'b0),
    .hit1_chan    (2'd0),
    .hit1_thr     (2'd0),
    .hit1_edge    (1'b0),
    .hit1_fine    (5'd0),
    .hit2_valid   (1'b0),
    .hit2_chan    (2'd0),
    .hit2_thr     (2'd0),
    .hit2_edge    (1'b0),
    .hit2_fine    (5'd0),
    .hit3_valid   (1'b0),
    .hit3_chan    (2'd0),
    .hit3_thr     (2'd0),
    .hit3_edge    (1'b0),
    .hit3_fine    (5'd0),
    .acq_stop_req (1'b0),
    .acq_stop_ack (acq_stop_ack),
    .link_clk     (link_clk),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .link_ready   (1'b1),
    .apb_clk      (apb_clk),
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
    .time_sync    (1'b0),
    .core_clk     (core_clk),
    .test_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // Started at unrelated phases so that no two domains share an edge
  initial #0.0 forever #5.0 acq_clk = ~acq_clk;
  initial #1.3 forever #6.25 core_clk = ~core_clk;
  initial #2.9 forever #20.0 link_clk = ~link_clk;
  initial #3.7 forever #25.0 apb_clk = ~apb_clk;

  // OBSERVATION
  // Each control output is sampled at the rising edges of its own clock from the release of
  // rst_n on, through every phase.
  string   control_name [CONTROLS] = '{"acq_stop_ack", "link_valid", "apb_pready", "apb_pslverr", "irq",
                                        "status"};
  string   phase_name [PHASES] = '{"chip reset", "acquisition reset alone", "core reset alone",
                                   "link reset alone"};
  int      phase = -1;
  int      checked [PHASES][CONTROLS];
  int      unknown [PHASES][CONTROLS];
  int      details = 0;
  longint  edges [CONTROLS];
  int      link_data_unknown [PHASES];
  int      prdata_unknown [PHASES];

  function automatic void observe(int index, bit is_unknown, string value);
    if (phase < 0) return;
    edges[index]++;
    checked[phase][index]++;
    if (is_unknown) begin
      unknown[phase][index]++;
      if (details < DETAIL_LIMIT) begin
        details++;
        $display("xcheck: %s is %s at %0.1f ns, edge %0d of its clock after rst_n rose (%s)",
                 control_name[index], value, $realtime, edges[index], phase_name[phase]);
      end
    end
  endfunction

  always @(posedge acq_clk) observe(0, $isunknown(acq_stop_ack), $sformatf("%b", acq_stop_ack));

  always @(posedge link_clk) begin
    observe(1, $isunknown(link_valid), $sformatf("%b", link_valid));
    if (phase >= 0 && $isunknown(link_data)) link_data_unknown[phase]++;
  end

  always @(posedge apb_clk) begin
    observe(2, $isunknown(apb_pready), $sformatf("%b", apb_pready));
    observe(3, $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    if (phase >= 0 && $isunknown(apb_prdata)) prdata_unknown[phase]++;
  end

  always @(posedge core_clk) begin
    observe(4, $isunknown(irq), $sformatf("%b", irq));
    observe(5, $isunknown(status), $sformatf("%b", status));
  end

  // APB WRITE
  task automatic apb_write(int addr, logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = 12'(addr);
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic run_apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // SEQUENCE
  initial begin
    int failed;

    for (int index = 0; index < CONTROLS; index++) edges[index] = 0;
    for (int run = 0; run < PHASES; run++) begin
      link_data_unknown[run] = 0;
      prdata_unknown[run] = 0;
      for (int index = 0; index < CONTROLS; index++) begin
        checked[run][index] = 0;
        unknown[run][index] = 0;
      end
    end

    // Chip reset from an unknown state, released between clock edges
    #5.5 rst_n = 1'b0;
    #1003.1 rst_n = 1'b1;
    phase = 0;
    run_apb_cycles(RUN_CYCLES);

    // Each domain reset alone, then the same run with the bit cleared
    for (int domain = 0; domain < 3; domain++) begin
      phase = domain + 1;
      apb_write(ADDR_DOMAIN_RESET, 32'(1 << domain));
      run_apb_cycles(HOLD_CYCLES);
      apb_write(ADDR_DOMAIN_RESET, 32'd0);
      run_apb_cycles(RUN_CYCLES);
    end

    // RESULTS
    failed = 0;
    for (int run = 0; run < PHASES; run++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[run][index] != 0 || checked[run][index] == 0) failed++;
        $display("%s, %s: %0d edges, %0d unknown", phase_name[run], control_name[index],
                 checked[run][index], unknown[run][index]);
      end
      $display("%s, data: link_data unknown at %0d edges, apb_prdata at %0d (not judged)",
               phase_name[run], link_data_unknown[run], prdata_unknown[run]);
    end
    if (failed != 0) begin
      $display("XCHECK FAIL: %0d outputs unknown or never sampled", failed);
      $error("control output unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
