// Common right shift that brings a group of signed values into OUT_WIDTH bits.
module normalizer #(
  parameter int COUNT = 5,
  parameter int IN_WIDTH = 28,
  parameter int OUT_WIDTH = 16,
  parameter int MAX_SHIFT = 12                 // the inputs' range never needs more
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              find,     // register the shift for the present inputs
  input  logic                              apply,    // register the shifted inputs
  input  logic [COUNT-1:0][IN_WIDTH-1:0]    value,
  output logic [COUNT-1:0][OUT_WIDTH-1:0]   scaled
);

  localparam int SHIFT_WIDTH = $clog2(MAX_SHIFT + 1);

  // MAGNITUDE TESTS
  // fits[k] is set when every |value| < 2^(OUT_WIDTH-1+k). A negative value passes when the
  // bits above the limit are all ones and the bits below are not all zeros, so no negation
  // is needed.
  logic [COUNT-1:0][MAX_SHIFT-1:0] value_fits;
  logic [MAX_SHIFT-1:0]            fits;

  for (genvar c = 0; c < COUNT; c++) begin : test
    for (genvar k = 0; k < MAX_SHIFT; k++) begin : limit
      localparam int N = OUT_WIDTH - 1 + k;
      logic high_zero;
      logic high_ones;
      logic low_any;

      assign high_zero = ~|value[c][IN_WIDTH-1:N];
      assign high_ones = &value[c][IN_WIDTH-1:N];
      assign low_any = |value[c][N-1:0];
      assign value_fits[c][k] = high_zero | (high_ones & low_any);
    end
  end

  always_comb begin
    fits = '1;
    for (int c = 0; c < COUNT; c++) begin
      fits = fits & value_fits[c];
    end
  end

  // SHIFT COUNT
  logic [SHIFT_WIDTH-1:0] shift_next;
  logic [SHIFT_WIDTH-1:0] shift_q;

  always_comb begin
    shift_next = '0;
    for (int k = 0; k < MAX_SHIFT; k++) begin
      if (!fits[k]) begin
        shift_next = SHIFT_WIDTH'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (find) begin
      shift_q <= shift_next;
    end
  end

  // SHIFT
  logic scaled_clk;

  clk_gate u_scaled_gate (
    .clk     (clk),
    .en      (apply),
    .test_en (scan_en),
    .gclk    (scaled_clk)
  );

  for (genvar c = 0; c < COUNT; c++) begin : scale
    logic signed [IN_WIDTH-1:0] signed_value;
    logic [OUT_WIDTH-1:0]       shifted;

    assign signed_value = value[c];
    assign shifted = OUT_WIDTH'(signed_value >>> shift_q);

    always_ff @(posedge scaled_clk) begin
      scaled[c] <= shifted;
    end
  end

endmodule
