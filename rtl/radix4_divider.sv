// Iterative radix-4 restoring divider: two chained compare-subtract steps a cycle.
module radix4_divider #(
  parameter int WIDTH = 30,                    // divisor and partial remainder
  parameter int LOW_WIDTH = 16                 // dividend bits below the first remainder, even
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 step,
  input  logic [WIDTH-1:0]     remainder_in,   // dividend >> LOW_WIDTH
  input  logic [LOW_WIDTH-1:0] low_in,         // the rest of the dividend, taken from the top
  input  logic [WIDTH-1:0]     divisor_in,
  output logic [LOW_WIDTH-1:0] quotient,
  output logic                 overflow        // remainder_in >= divisor_in: quotient too long
);

  // Adders whose carry out is not needed leave it open
  /* verilator lint_off PINCONNECTEMPTY */

  logic [WIDTH-1:0]     remainder_q;
  logic [LOW_WIDTH-1:0] low_q;
  logic [WIDTH-1:0]     divisor_q;

  // OVERFLOW TEST AT LOAD
  logic overflow_next;

  prefix_adder #(.WIDTH(WIDTH)) u_overflow (
    .a         (remainder_in),
    .b         (~divisor_in),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (overflow_next)
  );

  // TWO QUOTIENT BITS
  // Each partial remainder is below the divisor, so its difference fits WIDTH bits.
  logic [WIDTH:0]   first_partial;
  logic             first_bit;
  logic [WIDTH-1:0] first_remainder;
  logic [WIDTH:0]   second_partial;
  logic             second_bit;
  logic [WIDTH-1:0] second_remainder;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH:0]   first_difference;
  logic [WIDTH:0]   second_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_partial = {remainder_q, low_q[LOW_WIDTH-1]};

  prefix_adder #(.WIDTH(WIDTH + 1)) u_first (
    .a         (first_partial),
    .b         (~{1'b0, divisor_q}),
    .carry_in  (1'b1),
    .sum       (first_difference),
    .carry_out (first_bit)
  );

  assign first_remainder = first_bit ? first_difference[WIDTH-1:0] : first_partial[WIDTH-1:0];
  assign second_partial = {first_remainder, low_q[LOW_WIDTH-2]};

  prefix_adder #(.WIDTH(WIDTH + 1)) u_second (
    .a         (second_partial),
    .b         (~{1'b0, divisor_q}),
    .carry_in  (1'b1),
    .sum       (second_difference),
    .carry_out (second_bit)
  );

  assign second_remainder = second_bit ? second_difference[WIDTH-1:0] : second_partial[WIDTH-1:0];

  // DIVISOR
  logic divisor_clk;

  clk_gate u_divisor_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_q <= divisor_in;
    overflow <= overflow_next;
  end

  // REMAINDER AND QUOTIENT
  logic remainder_clk;

  clk_gate u_remainder_gate (
    .clk     (clk),
    .en      (load | step),
    .test_en (scan_en),
    .gclk    (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (load) begin
      remainder_q <= remainder_in;
      low_q <= low_in;
      quotient <= '0;
    end else begin
      remainder_q <= second_remainder;
      low_q <= low_q << 2;
      quotient <= {quotient[LOW_WIDTH-3:0], first_bit, second_bit};
    end
  end

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
