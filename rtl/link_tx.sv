// Sends each event record from the output FIFO to the serializer, byte 0 first.
module link_tx
  import ferrite_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                chip_rst_n,
  input  logic                scan_en,
  input  logic                hold,

  // OUTPUT FIFO
  input  logic                fifo_valid,
  input  logic [FRAME_W-1:0]  fifo_data,
  output logic                fifo_rd_en,

  // SERIALIZER
  output logic [7:0]          link_data,
  output logic                link_valid,
  input  logic                link_ready
);

  localparam int BYTES = FRAME_W / 8;

  logic       valid_q;
  logic [3:0] index;
  logic [7:0] data_q;
  logic       mid_record;

  // RECORD BYTES
  logic [7:0] record_byte [16];                // bytes past the record read as zero

  for (genvar k = 0; k < 16; k++) begin : g_byte
    if (k < BYTES) begin : g_data
      assign record_byte[k] = fifo_data[FRAME_W - 1 - 8 * k -: 8];
    end else begin : g_pad
      assign record_byte[k] = 8'd0;
    end
  end

  // TRANSFER
  logic taken;
  logic last;
  logic start;
  logic advance;

  assign taken = valid_q & link_ready & ~hold;
  assign last = (index == 4'(BYTES - 1));
  assign fifo_rd_en = taken & last;
  assign start = fifo_valid & ~hold & (~valid_q | (taken & last));
  assign advance = taken & ~last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      index <= 4'd0;
    end else if (start) begin
      valid_q <= 1'b1;
      index <= 4'd0;
    end else if (advance) begin
      index <= index + 4'd1;
    end else if (taken) begin
      valid_q <= 1'b0;
    end
  end

  logic byte_clk;

  clk_gate u_byte_gate (
    .clk     (clk),
    .en      (start | advance),
    .test_en (scan_en),
    .gclk    (byte_clk)
  );

  // A record that starts from idle while the flag is still set was cut by a link reset, so it
  // goes out again with bit 7 of byte 0 set.
  always_ff @(posedge byte_clk) begin
    if (start) begin
      data_q <= record_byte[0] | {~valid_q & mid_record, 7'd0};
    end else begin
      data_q <= record_byte[index + 4'd1];
    end
  end

  // MID-RECORD FLAG
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      mid_record <= 1'b0;
    end else if (taken && index == 4'd0) begin
      mid_record <= 1'b1;
    end else if (taken && last) begin
      mid_record <= 1'b0;
    end
  end

  assign link_data = data_q;
  assign link_valid = valid_q & ~hold;

endmodule
