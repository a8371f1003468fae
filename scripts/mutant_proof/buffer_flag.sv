// Input buffer flag of the fit lane: buf_primed is set only while buf_full is set.
module buffer_flag_check (
  input logic clk,
  input logic rst_n,
  input logic buf_full,
  input logic buf_primed
);

  // RESET IN THE FIRST STEP
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  // INVARIANT
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
    assert (!buf_primed || buf_full);
  end

endmodule

bind fit_lane buffer_flag_check u_buffer_flag_check (.*);
