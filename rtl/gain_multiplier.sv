// Shift-and-add product of the energy sum and a crystal gain, scaled by 2^-14 and saturated.
module gain_multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [19:0] energy_sum,
  input  logic [15:0] gain,
  output logic [15:0] energy
);

  logic [19:0] multiplicand;
  logic [15:0] gain_bits;
  logic [19:0] high;                         // product bits above those shifted out
  logic [1:0]  low;                          // product bits 15:14 after the last step
  logic [19:0] addend;
  logic [19:0] sum;
  logic        carry;

  // PARTIAL PRODUCT
  assign addend = gain_bits[0] ? multiplicand : 20'd0;

  prefix_adder #(.WIDTH(20)) u_add (
    .a         (high),
    .b         (addend),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out (carry)
  );

  // STEPS
  logic multiplicand_clk;

  clk_gate u_multiplicand_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    multiplicand <= energy_sum;
  end

  logic product_clk;

  clk_gate u_product_gate (
    .clk     (clk),
    .en      (load | step),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (load) begin
      gain_bits <= gain;
      high <= 20'd0;
      low <= 2'd0;
    end else begin
      gain_bits <= {1'b0, gain_bits[15:1]};
      high <= {carry, sum[19:1]};
      low <= {sum[0], low[1]};
    end
  end

  // SCALE AND SATURATE
  assign energy = (|high[19:14]) ? 16'hFFFF : {high[13:0], low};

endmodule
