module mc_affine_motion
  import mc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [2:0]         log2w,
  input  logic [2:0]         log2h,
  input  logic               six_param,
  input  logic signed [MV_BITS-1:0] v0x,
  input  logic signed [MV_BITS-1:0] v0y,
  input  logic signed [MV_BITS-1:0] v1x,
  input  logic signed [MV_BITS-1:0] v1y,
  input  logic signed [MV_BITS-1:0] v2x,
  input  logic signed [MV_BITS-1:0] v2y,
  input  logic [6:0]         sub_x,
  input  logic [6:0]         sub_y,

  output logic               done,
  output logic signed [MV_BITS-1:0] mvx,
  output logic signed [MV_BITS-1:0] mvy
);

  logic [4:0] stage_valid;
  logic       gated_clk;

  mc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | (|stage_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], start};
    end
  end

  assign done = stage_valid[4];

  // control point differences
  logic signed [18:0] diff_hx;
  logic signed [18:0] diff_hy;
  logic signed [18:0] diff_vx;
  logic signed [18:0] diff_vy;
  logic [1:0]         shift_w;
  logic [1:0]         shift_h;
  logic               six_1;
  logic signed [MV_BITS-1:0] base_x_1;
  logic signed [MV_BITS-1:0] base_y_1;
  logic [7:0]         centre_x_1;
  logic [7:0]         centre_y_1;
  logic [7:0]         block_width;
  logic [7:0]         block_height;
  logic               top_left;
  logic               top_right;
  logic               bottom_left;

  // the corner subblocks take the control points themselves, as AVS3 does
  assign block_width  = 8'd8 << log2w;
  assign block_height = 8'd8 << log2h;
  assign top_left     = sub_x == 7'd0 && sub_y == 7'd0;
  assign top_right    = {1'b0, sub_x} == block_width - 8'd8 && sub_y == 7'd0;
  assign bottom_left  = six_param && sub_x == 7'd0 && {1'b0, sub_y} == block_height - 8'd8;

  // size codes 1 to 4 give shifts 7 - w = 3 to 0
  always_ff @(posedge gated_clk) begin
    if (start) begin
      diff_hx <= v1x - v0x;
      diff_hy <= v1y - v0y;
      diff_vx <= v2x - v0x;
      diff_vy <= v2y - v0y;
      shift_w <= 2'(3'd4 - log2w);
      shift_h <= 2'(3'd4 - log2h);
      six_1 <= six_param;
      base_x_1 <= v0x;
      base_y_1 <= v0y;
      if (top_left) begin
        centre_x_1 <= 8'd0;
        centre_y_1 <= 8'd0;
      end else if (top_right) begin
        centre_x_1 <= block_width;
        centre_y_1 <= 8'd0;
      end else if (bottom_left) begin
        centre_x_1 <= 8'd0;
        centre_y_1 <= block_height;
      end else begin
        centre_x_1 <= {1'b0, sub_x} + 8'd4;
        centre_y_1 <= {1'b0, sub_y} + 8'd4;
      end
    end
  end

  // gradients per sample
  logic signed [21:0] dhx;
  logic signed [21:0] dhy;
  logic signed [21:0] dvx;
  logic signed [21:0] dvy;
  logic signed [21:0] scaled_hx;
  logic signed [21:0] scaled_hy;
  logic signed [MV_BITS-1:0] base_x_2;
  logic signed [MV_BITS-1:0] base_y_2;
  logic [7:0]         centre_x_2;
  logic [7:0]         centre_y_2;

  assign scaled_hx = 22'(diff_hx) <<< shift_w;
  assign scaled_hy = 22'(diff_hy) <<< shift_w;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[0]) begin
      dhx <= scaled_hx;
      dhy <= scaled_hy;
      if (six_1) begin
        dvx <= 22'(diff_vx) <<< shift_h;
        dvy <= 22'(diff_vy) <<< shift_h;
      end else begin
        dvx <= -scaled_hy;
        dvy <= scaled_hx;
      end
      base_x_2 <= base_x_1;
      base_y_2 <= base_y_1;
      centre_x_2 <= centre_x_1;
      centre_y_2 <= centre_y_1;
    end
  end

  // products
  logic signed [29:0] product_hx;
  logic signed [29:0] product_vx;
  logic signed [29:0] product_hy;
  logic signed [29:0] product_vy;
  logic signed [MV_BITS-1:0] base_x_3;
  logic signed [MV_BITS-1:0] base_y_3;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      product_hx <= dhx * $signed({1'b0, centre_x_2});
      product_vx <= dvx * $signed({1'b0, centre_y_2});
      product_hy <= dhy * $signed({1'b0, centre_x_2});
      product_vy <= dvy * $signed({1'b0, centre_y_2});
      base_x_3 <= base_x_2;
      base_y_3 <= base_y_2;
    end
  end

  // sums
  logic signed [31:0] sum_x;
  logic signed [31:0] sum_y;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      sum_x <= (32'(base_x_3) <<< 7) + 32'(product_hx) + 32'(product_vx);
      sum_y <= (32'(base_y_3) <<< 7) + 32'(product_hy) + 32'(product_vy);
    end
  end

  // rounding symmetric about zero: a negative sum adds 63, so its halves round away from zero too
  logic signed [24:0] shifted_x;
  logic signed [24:0] shifted_y;

  assign shifted_x = 25'((sum_x + (sum_x[31] ? 32'sd63 : 32'sd64)) >>> 7);
  assign shifted_y = 25'((sum_y + (sum_y[31] ? 32'sd63 : 32'sd64)) >>> 7);

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      if (shifted_x > 25'sd131071) begin
        mvx <= 18'sd131071;
      end else if (shifted_x < -25'sd131072) begin
        mvx <= -18'sd131072;
      end else begin
        mvx <= 18'(shifted_x);
      end
      if (shifted_y > 25'sd131071) begin
        mvy <= 18'sd131071;
      end else if (shifted_y < -25'sd131072) begin
        mvy <= -18'sd131072;
      end else begin
        mvy <= 18'(shifted_y);
      end
    end
  end

endmodule
