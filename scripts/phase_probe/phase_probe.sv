`timescale 1ns/1ps

module phase_probe;

  ferrite_tb bench ();

  // CLOCK EDGES
  realtime acq_rise_ns = 0.0;
  realtime core_rise_ns = -1.0;
  realtime core_rise_before_ns = -1.0;

  always @(posedge bench.acq_clk_pin)
    acq_rise_ns = $realtime;

  always @(posedge bench.core_clk_pin) begin
    core_rise_before_ns = core_rise_ns;
    core_rise_ns = $realtime;
  end

  // WITHDRAWN STOP REQUESTS
  // acq_stop_ack is read on the falling edge, as the bench reads it, so it rose at the acq_clk edge
  // half a period back. A core_clk edge after that acq_clk edge is not the one before it, and a
  // core_clk edge at the same time counts as phase 0 whichever process ran first.
  logic ack_before = 1'b0;
  int   requests = 0;
  int   phases [int];                   // count of requests by phase, in 10 ps steps

  always @(negedge bench.acq_clk_pin) begin
    realtime core_ns;
    int      phase;
    if (ack_before === 1'b0 && bench.acq_stop_ack === 1'b1 &&
        (bench.quick_pending || bench.quick_watch) && core_rise_ns >= 0.0) begin
      core_ns = core_rise_ns > acq_rise_ns ? core_rise_before_ns : core_rise_ns;
      phase = int'((acq_rise_ns - core_ns) * 100.0);
      requests++;
      if (phases.exists(phase))
        phases[phase]++;
      else
        phases[phase] = 1;
    end
    ack_before = bench.acq_stop_ack;
  end

  // VERDICT
  final begin
    string text;
    text = "";
    foreach (phases[phase])
      text = {text, $sformatf(" %0.2f (%0d)", phase / 100.0, phases[phase])};
    $display("phase probe: run %s, acq_clk %0.3f ns, core_clk %0.3f ns", bench.test_name,
             bench.acq_period, bench.core_period);
    $display("phase probe: %0d withdrawn stop requests, acq_stop_ack rose this long after the last core_clk edge, in ns (requests):%s",
             requests, text);
    if (requests < 2)
      $display("PHASE PROBE FAIL: %0d withdrawn stop requests seen, at least two needed", requests);
    else if (phases.num() < 2)
      $display("PHASE PROBE FAIL: one phase for all %0d withdrawn stop requests", requests);
    else
      $display("PHASE PROBE PASS: %0d phases for %0d withdrawn stop requests", phases.num(), requests);
  end

endmodule
