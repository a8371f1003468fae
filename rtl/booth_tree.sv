// Radix-4 Booth partial products reduced to a carry-save pair by 3:2 compressors.
module booth_tree #(
  parameter int A_WIDTH = 13,                  // signed multiplicand
  parameter int B_WIDTH = 14,                  // signed multiplier, even, at most A_WIDTH + 1
  parameter int P_WIDTH = 27,                  // product width, results are modulo 2^P_WIDTH
  parameter bit ADDEND = 1'b0                  // add the addend input as one more row
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic               negate,           // give -a*b
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [P_WIDTH-1:0] addend,           // used only with ADDEND
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1 + (ADDEND ? 1 : 0);

  // Each row's sign extension is replaced by its inverted sign bit plus this constant.
  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (ROW_WIDTH - 1 + 2 * i < P_WIDTH) begin
        total = total - (P_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * i));
      end
    end
    return total;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int l = 0; l < 16; l++) begin
      if (count > 2) begin
        count = (count / 3) * 2 + count % 3;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [P_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // BOOTH ROWS
  logic [B_WIDTH:0]         b_extended;
  logic [ROW_WIDTH-1:0]     a_single;
  logic [ROW_WIDTH-1:0]     a_double;
  logic [DIGITS-1:0]        negative_bits;
  logic [P_WIDTH-1:0]       negate_row;
  logic [ROWS-1:0][P_WIDTH-1:0] first_rows;

  assign b_extended = {b, 1'b0};
  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0]           triple;
    logic                 negative;
    logic                 single;
    logic                 double;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;

    assign triple = b_extended[2*i+2:2*i];
    assign negative = triple[2] ^ negate;
    assign single = triple[1] ^ triple[0];
    assign double = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign magnitude = ({ROW_WIDTH{single}} & a_single) | ({ROW_WIDTH{double}} & a_double);
    assign row = magnitude ^ {ROW_WIDTH{negative}};
    assign negative_bits[i] = negative;
    assign first_rows[i] = P_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * i);
  end

  // The +1 of each negated row sits at bit 2i, below every bit of the sign constant.
  always_comb begin
    negate_row = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      negate_row[2*i] = negative_bits[i];
    end
  end

  assign first_rows[DIGITS] = negate_row;

  if (ADDEND) begin : extra
    assign first_rows[DIGITS+1] = addend;
  end

  // CARRY-SAVE REDUCTION
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_at(level);
    logic [COUNT-1:0][P_WIDTH-1:0] rows;

    if (level == 0) begin : inputs
      assign rows = first_rows;
    end else begin : compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [P_WIDTH-1:0] x;
        logic [P_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;
        logic [P_WIDTH-2:0] majority;

        assign x = stage[level-1].rows[3*g];
        assign y = stage[level-1].rows[3*g+1];
        assign z = stage[level-1].rows[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign majority = (x[P_WIDTH-2:0] & y[P_WIDTH-2:0]) | (x[P_WIDTH-2:0] & z[P_WIDTH-2:0])
                        | (y[P_WIDTH-2:0] & z[P_WIDTH-2:0]);
        assign rows[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : pass
        assign rows[2*GROUPS+r] = stage[level-1].rows[3*GROUPS+r];
      end
    end
  end

  assign sum = stage[LEVELS].rows[0];
  assign carry = stage[LEVELS].rows[1];

endmodule
