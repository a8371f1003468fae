// Acquisition stop handshake with the TDC bank.
module acq_stop_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic stop_req,
  input  logic builder_busy,
  output logic stop_close,
  output logic accept,
  output logic stopped,
  output logic stop_ack
);

  logic stop_req_q;
  logic waiting;

  // PORT REGISTER
  // Reset high, because the acknowledge may fall only after the request has been sampled low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_req_q <= 1'b1;
    end else begin
      stop_req_q <= stop_req;
    end
  end

  // HANDSHAKE
  assign stop_close = ~stop_ack & ~waiting & stop_req_q;
  assign accept = ~stop_ack & ~waiting & ~stop_req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      stop_ack <= 1'b1;
      stopped <= 1'b0;
    end else if (stop_close) begin
      waiting <= 1'b1;
    end else if (waiting & ~builder_busy) begin
      waiting <= 1'b0;
      stop_ack <= 1'b1;
      stopped <= 1'b1;
    end else if (stop_ack & ~stop_req_q) begin
      stop_ack <= 1'b0;
      stopped <= 1'b0;
    end
  end

endmodule
