// Input register of one hit port, which drops hits of masked channels.
module hit_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,
  input  logic [3:0] chan_mask,              // synchronized, one bit a channel of the quad
  input  logic       hit_valid,
  input  logic [1:0] hit_chan,
  input  logic [1:0] hit_thr,
  input  logic       hit_edge,
  input  logic [4:0] hit_fine,
  output logic       cap_valid,
  output logic [1:0] cap_chan,
  output logic [2:0] cap_slot,
  output logic [4:0] cap_fine
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= hit_valid & accept & ~chan_mask[hit_chan];
    end
  end

  always_ff @(posedge clk) begin
    cap_chan <= hit_chan;
    cap_slot <= {hit_thr, hit_edge};
    cap_fine <= hit_fine;
  end

endmodule
