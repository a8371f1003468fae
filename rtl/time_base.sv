// Acquisition timestamp and its stale flag.
module time_base
  import ferrite_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            time_sync,
  input  logic            stopped,
  output logic [TS_W-1:0] timestamp,
  output logic            stale
);

  // TIMESTAMP
  // The reset value is all ones, which gives the first edge out of reset timestamp 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '1;
    end else if (time_sync) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + TS_W'(1);
    end
  end

  // STALE FLAG
  logic stopped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
      stale <= 1'b1;
    end else begin
      stopped_q <= stopped;
      if (time_sync) begin
        stale <= 1'b0;
      end else if (stopped & ~stopped_q) begin
        stale <= 1'b1;
      end
    end
  end

endmodule
