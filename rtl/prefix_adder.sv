// Sklansky parallel-prefix adder with carry in and carry out.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  // The last level's propagate terms are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  /* verilator lint_on UNUSEDSIGNAL */

  // BIT GENERATE AND PROPAGATE
  // The carry in is folded into bit 0, so group_generate[i] is the carry out of bit i.
  assign propagate = a ^ b;
  assign generate_bit = a & b;

  assign group_generate[0] = {generate_bit[WIDTH-1:1],
                              generate_bit[0] | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (((i >> level) & 1) == 1) begin : merge
        localparam int J = ((i >> level) << level) - 1;
        assign group_generate[level+1][i] =
            group_generate[level][i] | (group_propagate[level][i] & group_generate[level][J]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][J];
      end else begin : pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // SUM
  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
