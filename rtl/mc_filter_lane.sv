module mc_filter_lane
  import mc_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               enable,
  input  logic                               shift,
  input  logic [7:0][SAMPLE_BITS-1:0]        taps,
  input  logic [4:0]                         horizontal_phase,
  input  logic [4:0]                         vertical_phase,
  output logic signed [PRED_BITS-1:0]        prediction
);

  localparam int HORIZONTAL_SUM_BITS = 20;
  localparam int VERTICAL_SUM_BITS   = 23;
  localparam int LOW_BITS            = 3;

  // taps 0, 2, 5 and 7 of the table are never positive and the others never negative, so each tap keeps only its magnitude
  localparam int MAGNITUDE_MAX [8] = '{1, 4, 11, 64, 63, 11, 4, 1};
  localparam bit NEGATIVE [8]      = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
  localparam int SAMPLE_MAX        = (1 << SAMPLE_BITS) - 1;

  logic                                  pipeline_clk;
  logic                                  column_clk;
  logic [7:0][SAMPLE_BITS-1:0]           samples;
  logic [4:0]                            vertical_phase_1;
  logic [4:0]                            vertical_phase_2;
  logic signed [HORIZONTAL_SUM_BITS-1:0] horizontal_term [8];
  logic signed [HORIZONTAL_SUM_BITS-1:0] horizontal_sum;
  logic signed [HOR_BITS-1:0]            column [8];
  logic signed [VERTICAL_SUM_BITS-1:0]   vertical_term [8];
  logic signed [VERTICAL_SUM_BITS-1:0]   vertical_sum;

  // clock gates
  mc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  mc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // samples and the vertical phase travel with the row
  always_ff @(posedge pipeline_clk) begin
    samples          <= taps;
    vertical_phase_1 <= vertical_phase;
    vertical_phase_2 <= vertical_phase_1;
  end

  for (genvar t = 0; t < 8; t++) begin : g_tap
    localparam int WIDTH              = $clog2(MAGNITUDE_MAX[t] + 1);
    localparam int HORIZONTAL_PRODUCT = $clog2(SAMPLE_MAX * MAGNITUDE_MAX[t] + 1);
    localparam int VERTICAL_PRODUCT   = HOR_BITS + $clog2(MAGNITUDE_MAX[t]);
    localparam int LOW_MAX            = (1 << LOW_BITS) - 1;
    localparam int HIGH_MAX           = MAGNITUDE_MAX[t] >> LOW_BITS;

    logic [WIDTH-1:0] horizontal_magnitude;
    logic [WIDTH-1:0] vertical_magnitude;

    always_ff @(posedge pipeline_clk) begin
      horizontal_magnitude <= WIDTH'(NEGATIVE[t] ? -filter_tap(horizontal_phase, t) : filter_tap(horizontal_phase, t));
      vertical_magnitude   <= WIDTH'(NEGATIVE[t] ? -filter_tap(vertical_phase_2, t) : filter_tap(vertical_phase_2, t));
    end

    // products of the two largest taps are split at bit 3 and joined in the adder tree
    if (WIDTH > 4) begin : g_split
      logic [$clog2(SAMPLE_MAX*LOW_MAX+1)-1:0]     horizontal_low;
      logic [$clog2(SAMPLE_MAX*HIGH_MAX+1)-1:0]    horizontal_high;
      logic signed [HOR_BITS+$clog2(LOW_MAX)-1:0]  vertical_low;
      logic signed [HOR_BITS+$clog2(HIGH_MAX)-1:0] vertical_high;
      logic [HORIZONTAL_PRODUCT-1:0]               horizontal_product;
      logic signed [VERTICAL_PRODUCT-1:0]          vertical_product;

      always_ff @(posedge pipeline_clk) begin
        horizontal_low  <= samples[t] * horizontal_magnitude[LOW_BITS-1:0];
        horizontal_high <= samples[t] * horizontal_magnitude[WIDTH-1:LOW_BITS];
        vertical_low    <= column[t] * $signed({1'b0, vertical_magnitude[LOW_BITS-1:0]});
        vertical_high   <= column[t] * $signed({1'b0, vertical_magnitude[WIDTH-1:LOW_BITS]});
      end

      assign horizontal_product = HORIZONTAL_PRODUCT'({horizontal_high, {LOW_BITS{1'b0}}}) + HORIZONTAL_PRODUCT'(horizontal_low);
      assign vertical_product   = VERTICAL_PRODUCT'({vertical_high, {LOW_BITS{1'b0}}}) + VERTICAL_PRODUCT'(vertical_low);
      assign horizontal_term[t] = NEGATIVE[t] ? -HORIZONTAL_SUM_BITS'(horizontal_product) : HORIZONTAL_SUM_BITS'(horizontal_product);
      assign vertical_term[t]   = NEGATIVE[t] ? -VERTICAL_SUM_BITS'(vertical_product) : VERTICAL_SUM_BITS'(vertical_product);
    end else begin : g_whole
      logic [HORIZONTAL_PRODUCT-1:0]      horizontal_product;
      logic signed [VERTICAL_PRODUCT-1:0] vertical_product;

      always_ff @(posedge pipeline_clk) begin
        horizontal_product <= samples[t] * horizontal_magnitude;
        vertical_product   <= column[t] * $signed({1'b0, vertical_magnitude});
      end

      assign horizontal_term[t] = NEGATIVE[t] ? -HORIZONTAL_SUM_BITS'(horizontal_product) : HORIZONTAL_SUM_BITS'(horizontal_product);
      assign vertical_term[t]   = NEGATIVE[t] ? -VERTICAL_SUM_BITS'(vertical_product) : VERTICAL_SUM_BITS'(vertical_product);
    end
  end

  // horizontal sum into the column
  always_comb begin
    horizontal_sum = '0;
    for (int t = 0; t < 8; t++) begin
      horizontal_sum = horizontal_sum + horizontal_term[t];
    end
  end

  // the first stage rounds only ahead of a fractional vertical phase, as AVS3 does, because a 1-D
  // position reaches the sample in one rounding that the later shifts match by truncation
  logic signed [HORIZONTAL_SUM_BITS-1:0] rounded_sum;

  assign rounded_sum = horizontal_sum + (fractional_phase(vertical_phase_2) ? HORIZONTAL_SUM_BITS'(2) : '0);

  always_ff @(posedge column_clk) begin
    for (int t = 0; t < 7; t++) begin
      column[t] <= column[t+1];
    end
    column[7] <= rounded_sum[HOR_BITS+1:2];
  end

  // vertical sum
  always_comb begin
    vertical_sum = '0;
    for (int t = 0; t < 8; t++) begin
      vertical_sum = vertical_sum + vertical_term[t];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    prediction <= vertical_sum[PRED_BITS+5:6];
  end

endmodule
