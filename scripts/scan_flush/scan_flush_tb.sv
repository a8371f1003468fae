`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD_NS = 25.0;    // test_clk at 50 ns
  localparam int  SEGMENTS = 5;
  localparam int  DETAIL_LIMIT = 4;

  logic        test_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [7:0]  link_data;
  wire         link_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [7:0]  status;
  wire         acq_stop_ack;

  ferrite_mvt dut (
    .acq_clk      (1'b0),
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
    .link_clk     (1'b0),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .link_ready   (1'b0),
    .apb_clk      (1'b0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .status       (status),
    .rst_n        (1'b1),
    .time_sync    (1'b0),
    .core_clk     (1'b0),
    .test_clk     (test_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERNS
  // Every chain gets the same stream, with segments as long as the longest chain, so that at the
  // end of the all-ones segment every flip-flop holds a one, the DOMAIN_RESET bits included, while
  // every chain still carries ones that are compared.
  function automatic bit pattern(int segment_length, int shift);
    int segment = shift / segment_length;
    int place = shift % segment_length;
    case (segment)
      0: return bit'(place % 2);
      1: return 1'b1;
      2: return place != 0;
      3: return 1'b0;
      4: return place == 0;
      default: return 1'b0;
    endcase
  endfunction

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled in the middle of the low phase, so that the value seen
  // at scan_out before edge k left scan_in before edge k - length.
  int segment_length;
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int zero_delay [CHAIN_COUNT];
  int one_delay [CHAIN_COUNT];

  always #(HALF_PERIOD_NS) test_clk = ~test_clk;

  initial begin
    int last_shift;
    int failed;
    int length;
    bit stream;
    bit seen;
    bit expected;
    bit good;

    segment_length = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > segment_length) segment_length = CHAIN_LENGTH[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      zero_delay[chain] = -1;
      one_delay[chain] = -1;
    end
    last_shift = (SEGMENTS + 1) * segment_length;
    $display("scan flush: %0d chains, %0d shifts at 50 ns", CHAIN_COUNT, last_shift);

    #(HALF_PERIOD_NS / 2);
    for (int shift = 0; shift < last_shift; shift++) begin
      stream = pattern(segment_length, shift);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        length = CHAIN_LENGTH[chain];
        seen = scan_out[chain] ^ CHAIN_INVERT[chain];

        if (shift >= length && shift < SEGMENTS * segment_length + length) begin
          expected = pattern(segment_length, shift - length);
          compared[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= DETAIL_LIMIT) begin
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shift, seen, expected);
            end
          end
        end

        if (shift > 2 * segment_length && zero_delay[chain] < 0 && seen == 1'b0) begin
          zero_delay[chain] = shift - 2 * segment_length;
        end
        if (shift > 4 * segment_length && one_delay[chain] < 0 && seen == 1'b1) begin
          one_delay[chain] = shift - 4 * segment_length;
        end

        scan_in[chain] = stream;
      end
      #(2 * HALF_PERIOD_NS);
    end

    // RESULTS
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      good = mismatches[chain] == 0 && zero_delay[chain] == CHAIN_LENGTH[chain]
             && one_delay[chain] == CHAIN_LENGTH[chain];
      if (!good) failed++;
      $display("chain %0d: %0d flip-flops, walking zero after %0d shifts, walking one after %0d, %0d of %0d bits wrong  %s",
               chain, CHAIN_LENGTH[chain], zero_delay[chain], one_delay[chain], mismatches[chain],
               compared[chain], good ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
