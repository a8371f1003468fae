// Restoring divider for one centroid coordinate, one quotient bit a cycle.
module centroid_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [25:0] dividend,
  input  logic [19:0] divisor,
  output logic [5:0]  quotient
);

  logic [25:0] remainder;
  logic [24:0] aligned;                      // divisor at the current quotient bit
  logic        divisor_zero;
  logic [5:0]  bits;
  logic [25:0] difference;
  logic        fits;

  // TRIAL SUBTRACT
  prefix_adder #(.WIDTH(26)) u_subtract (
    .a         (remainder),
    .b         (~{1'b0, aligned}),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (fits)
  );

  // STEPS
  // The dividend is below 64 times the divisor, so six steps give the whole quotient.
  always_ff @(posedge clk) begin
    if (load) begin
      divisor_zero <= (divisor == 20'd0);
    end
  end

  logic aligned_clk;

  clk_gate u_aligned_gate (
    .clk     (clk),
    .en      (load | step),
    .test_en (scan_en),
    .gclk    (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    if (load) begin
      aligned <= {divisor, 5'd0};
      bits <= 6'd0;
    end else begin
      aligned <= {1'b0, aligned[24:1]};
      bits <= {bits[4:0], fits};
    end
  end

  logic remainder_clk;

  clk_gate u_remainder_gate (
    .clk     (clk),
    .en      (load | (step & fits)),
    .test_en (scan_en),
    .gclk    (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (load) begin
      remainder <= dividend;
    end else begin
      remainder <= difference;
    end
  end

  assign quotient = divisor_zero ? 6'd0 : bits;

endmodule
