module mc_interpolator
  import mc_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,
  input  logic                                                taps_valid,
  input  row_info_t                                           taps_info,
  input  logic [FILTER_COLUMNS-1:0][7:0][SAMPLE_BITS-1:0]     taps,
  output logic                                                row_valid,
  output row_info_t                                           row_info,
  output logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0]            predictions
);

  logic      pipeline_clk;
  logic      busy;
  logic      valid_coefficients;
  logic      valid_products;
  logic      valid_column;
  logic      valid_vertical;
  logic      produced;
  row_info_t info_coefficients;
  row_info_t info_products;
  row_info_t info_column;
  row_info_t info_vertical;

  // row valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_coefficients <= 1'b0;
      valid_products     <= 1'b0;
      valid_column       <= 1'b0;
      valid_vertical     <= 1'b0;
      row_valid          <= 1'b0;
    end else begin
      valid_coefficients <= taps_valid;
      valid_products     <= valid_coefficients;
      valid_column       <= valid_products;
      valid_vertical     <= valid_column;
      row_valid          <= valid_vertical && produced;
    end
  end

  assign busy = taps_valid || valid_coefficients || valid_products || valid_column || valid_vertical;

  mc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // row info follows the filters
  always_ff @(posedge pipeline_clk) begin
    info_coefficients <= taps_info;
    info_products     <= info_coefficients;
    info_column       <= info_products;
    info_vertical     <= info_column;
    row_info          <= info_vertical;
  end

  // the first seven window rows only fill the columns
  assign produced = info_vertical.out_row >= (info_vertical.pass.affine ? 6'sd0 : -6'sd1);

  // filter columns
  for (genvar n = 0; n < FILTER_COLUMNS; n++) begin : g_lane
    mc_filter_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .enable           (busy),
      .shift            (valid_products),
      .taps             (taps[n]),
      .horizontal_phase ({!taps_info.pass.affine, taps_info.pass.frac_x}),
      .vertical_phase   ({!taps_info.pass.affine, taps_info.pass.frac_y}),
      .prediction       (predictions[n])
    );
  end

endmodule
