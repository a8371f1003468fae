// Multiplier cut after its carry-save tree, feeding an accumulator that adds one product a cycle.
module multiply_accumulate #(
  parameter int A_WIDTH = 13,
  parameter int B_WIDTH = 14,
  parameter int WIDTH = 27
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               multiply,     // register the product of a and b
  input  logic               negate,       // with multiply: register -a*b
  input  logic               accumulate,   // add the registered product
  input  logic               restart,      // with accumulate: the sum starts from the product
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   total
);

  // Adders whose carry out is not needed leave it open
  /* verilator lint_off PINCONNECTEMPTY */

  // PRODUCT TREE
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] product_sum_q;
  logic [WIDTH-1:0] product_carry_q;

  booth_tree #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .P_WIDTH (WIDTH)
  ) u_tree (
    .a      (a),
    .b      (b),
    .negate (negate),
    .addend ('0),
    .sum    (tree_sum),
    .carry  (tree_carry)
  );

  logic product_clk;

  clk_gate u_product_gate (
    .clk     (clk),
    .en      (multiply),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_q <= tree_sum;
    product_carry_q <= tree_carry;
  end

  // ACCUMULATOR
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [WIDTH-1:0] next_total;

  assign previous = restart ? '0 : total;
  assign merged_sum = previous ^ product_sum_q ^ product_carry_q;
  assign merged_carry = {(previous[WIDTH-2:0] & product_sum_q[WIDTH-2:0])
                         | (previous[WIDTH-2:0] & product_carry_q[WIDTH-2:0])
                         | (product_sum_q[WIDTH-2:0] & product_carry_q[WIDTH-2:0]), 1'b0};

  prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a         (merged_sum),
    .b         (merged_carry),
    .carry_in  (1'b0),
    .sum       (next_total),
    .carry_out ()
  );

  logic total_clk;

  clk_gate u_total_gate (
    .clk     (clk),
    .en      (accumulate),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= next_total;
  end

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
