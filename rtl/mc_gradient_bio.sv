module mc_gradient_bio
  import mc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        row_valid,
  input  row_info_t                                   row_info,
  input  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0]    predictions,

  output logic                                        sample_valid,
  output row_info_t                                   sample_info,
  output logic [LANES-1:0][PRED_BITS-1:0]             sample_p0,
  output logic [LANES-1:0][PRED_BITS-1:0]             sample_p1,
  output logic [LANES-1:0][12:0]                      sample_gx_diff,
  output logic [LANES-1:0][12:0]                      sample_gy_diff,

  output logic                                        flow_valid,
  output logic signed [6:0]                           flow_vx,
  output logic signed [6:0]                           flow_vy,

  output logic                                        busy
);

  localparam int ROW_BITS = FILTER_COLUMNS * PRED_BITS;

  // store address and parity
  logic [4:0]        entry_row;
  logic [5:0]        strip_offset;
  logic [5:0]        store_address;
  logic              row_even;
  logic              store_write;
  logic              store_read;
  logic [255:0]      store_write_data;
  // the upper 52 bits of a word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]      store_read_a;
  logic [255:0]      store_read_b;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                     in_valid;
  row_info_t                                in_info;
  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] in_predictions;

  always_comb begin
    entry_row = row_info.out_row[4:0] + 5'd1;
    if (row_info.pass.tall) begin
      strip_offset = {1'b0, row_info.strip, 3'b000} + {4'b0000, row_info.strip};
    end else begin
      strip_offset = {2'b00, row_info.strip, 2'b00} + {4'b0000, row_info.strip};
    end
    if (row_info.pass.affine) begin
      store_address = {1'b0, row_info.pass.subblock, row_info.strip[0], row_info.out_row[2:1]};
      row_even = !row_info.out_row[0];
    end else begin
      store_address = strip_offset + {2'b00, entry_row[4:1]};
      row_even = !entry_row[0];
    end
  end

  // list 0 is written two rows per word, list 1 reads it back at the even row
  assign store_write = row_valid && !row_info.pass.last_list && !row_even;
  assign store_read = row_valid && row_info.pass.last_list && row_info.pass.bipred && row_even;
  assign store_write_data = {{(256 - 2 * ROW_BITS){1'b0}}, predictions, in_predictions};

  mc_sram_64x256 u_list0_store_a (
    .clk        (clk),
    .enable     ((store_write || store_read) && !row_info.pass.bank),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_a)
  );

  mc_sram_64x256 u_list0_store_b (
    .clk        (clk),
    .enable     ((store_write || store_read) && row_info.pass.bank),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_b)
  );

  // input register
  logic input_clk;

  mc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= row_valid;
    end
  end

  // holds the last row, which is also the even row that a list-0 write pairs with
  always_ff @(posedge input_clk) begin
    in_info <= row_info;
    in_predictions <= predictions;
  end

  // list-0 alignment
  logic                                     in_even;
  logic                                     accept;
  logic                                     accept_affine;
  logic [2*ROW_BITS-1:0]                    store_word;
  logic [ROW_BITS-1:0]                      store_row;
  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] list0_row;

  assign in_even = in_info.pass.affine ? !in_info.out_row[0] : in_info.out_row[0];
  assign store_word = in_info.pass.bank ? store_read_b[2*ROW_BITS-1:0] : store_read_a[2*ROW_BITS-1:0];
  assign store_row = in_even ? store_word[ROW_BITS-1:0] : store_word[2*ROW_BITS-1:ROW_BITS];
  assign list0_row = in_info.pass.bipred ? store_row : in_predictions;
  assign accept = in_valid && in_info.pass.last_list;
  assign accept_affine = accept && in_info.pass.affine;

  // row window: newest, middle and oldest row of a strip
  logic window_new_clk;
  logic window_mid_clk;

  mc_clock_gate u_window_new_gate (
    .clk         (clk),
    .enable      (accept && !in_info.pass.affine),
    .test_enable (scan_en),
    .gated_clk   (window_new_clk)
  );

  mc_clock_gate u_window_mid_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (window_mid_clk)
  );

  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] new_p0;
  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] new_p1;
  row_info_t                                new_info;
  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] mid_p0;
  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] mid_p1;
  row_info_t                                mid_info;
  logic                                     mid_trigger_last;
  logic [LANES-1:0][10:0]                   old_p0;
  logic [LANES-1:0][10:0]                   old_p1;

  always_ff @(posedge window_new_clk) begin
    new_p0 <= list0_row;
    new_p1 <= in_predictions;
    new_info <= in_info;
    for (int i = 0; i < LANES; i++) begin
      old_p0[i] <= mid_p0[i+1][PRED_BITS-1:6];
      old_p1[i] <= mid_p1[i+1][PRED_BITS-1:6];
    end
  end

  // an affine row needs no vertical neighbours, so it goes straight to the middle
  always_ff @(posedge window_mid_clk) begin
    if (in_info.pass.affine) begin
      mid_p0 <= list0_row;
      mid_p1 <= in_predictions;
      mid_info <= in_info;
    end else begin
      mid_p0 <= new_p0;
      mid_p1 <= new_p1;
      mid_info <= new_info;
    end
    mid_trigger_last <= in_info.pass_last;
  end

  logic process_valid;
  logic pass_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      process_valid <= 1'b0;
      pass_open <= 1'b0;
    end else begin
      process_valid <= accept_affine || (accept && in_info.out_row > 6'sd0);
      if (in_valid) begin
        pass_open <= !in_info.pass_last;
      end
    end
  end

  // gradients of the middle row
  logic signed [11:0] gx0 [LANES];
  logic signed [11:0] gx1 [LANES];
  logic signed [11:0] gy0 [LANES];
  logic signed [11:0] gy1 [LANES];
  logic signed [12:0] gx_sum [LANES];
  logic signed [12:0] gy_sum [LANES];
  logic signed [13:0] intensity_diff [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      gx0[i] = $signed(mid_p0[i+2][PRED_BITS-1:6]) - $signed(mid_p0[i][PRED_BITS-1:6]);
      gx1[i] = $signed(mid_p1[i+2][PRED_BITS-1:6]) - $signed(mid_p1[i][PRED_BITS-1:6]);
      gy0[i] = $signed(new_p0[i+1][PRED_BITS-1:6]) - $signed(old_p0[i]);
      gy1[i] = $signed(new_p1[i+1][PRED_BITS-1:6]) - $signed(old_p1[i]);
      gx_sum[i] = gx0[i] + gx1[i];
      gy_sum[i] = gy0[i] + gy1[i];
      intensity_diff[i] = $signed(mid_p1[i+1][PRED_BITS-1:4]) - $signed(mid_p0[i+1][PRED_BITS-1:4]);
    end
  end

  logic sample_clk;

  mc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (process_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  logic signed [11:0] tx [LANES];
  logic signed [11:0] ty [LANES];
  logic signed [13:0] sample_di [LANES];

  always_ff @(posedge sample_clk) begin
    sample_info <= mid_info;
    sample_info.pass_last <= mid_trigger_last;
    for (int i = 0; i < LANES; i++) begin
      sample_p0[i] <= mid_p0[i+1];
      sample_p1[i] <= mid_p1[i+1];
      // zero while BIO is off: affine strips have no border row, and the offset multiply must not see it
      sample_gx_diff[i] <= mid_info.pass.bio_on ? 13'(gx0[i] - gx1[i]) : '0;
      sample_gy_diff[i] <= mid_info.pass.bio_on ? 13'(gy0[i] - gy1[i]) : '0;
      tx[i] <= gx_sum[i][12:1];
      ty[i] <= gy_sum[i][12:1];
      sample_di[i] <= intensity_diff[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= process_valid;
    end
  end

  // products, split at bit 6 (bit 7 for dI)
  logic product_clk;

  mc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  logic signed [17:0] xx_low [LANES];
  logic signed [17:0] xx_high [LANES];
  logic signed [17:0] xy_low [LANES];
  logic signed [17:0] xy_high [LANES];
  logic signed [17:0] yy_low [LANES];
  logic signed [17:0] yy_high [LANES];
  logic signed [18:0] xd_low [LANES];
  logic signed [18:0] xd_high [LANES];
  logic signed [18:0] yd_low [LANES];
  logic signed [18:0] yd_high [LANES];
  logic [1:0]         product_row;
  logic               product_bio;
  logic               product_affine;
  logic               product_valid;

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < LANES; i++) begin
      xx_low[i] <= 18'(tx[i]) * 18'($signed({1'b0, tx[i][5:0]}));
      xx_high[i] <= 18'(tx[i]) * 18'($signed(tx[i][11:6]));
      xy_low[i] <= 18'(tx[i]) * 18'($signed({1'b0, ty[i][5:0]}));
      xy_high[i] <= 18'(tx[i]) * 18'($signed(ty[i][11:6]));
      yy_low[i] <= 18'(ty[i]) * 18'($signed({1'b0, ty[i][5:0]}));
      yy_high[i] <= 18'(ty[i]) * 18'($signed(ty[i][11:6]));
      xd_low[i] <= 19'(tx[i]) * 19'($signed({1'b0, sample_di[i][6:0]}));
      xd_high[i] <= 19'(tx[i]) * 19'($signed(sample_di[i][13:7]));
      yd_low[i] <= 19'(ty[i]) * 19'($signed({1'b0, sample_di[i][6:0]}));
      yd_high[i] <= 19'(ty[i]) * 19'($signed(sample_di[i][13:7]));
    end
    product_row <= sample_info.out_row[1:0];
    product_bio <= sample_info.pass.bio_on;
    product_affine <= sample_info.pass.affine;
  end

  // row sums over the four columns
  logic row_clk;

  mc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  logic signed [26:0] row_xx;
  logic signed [26:0] row_xy;
  logic signed [26:0] row_yy;
  logic signed [28:0] row_xd;
  logic signed [28:0] row_yd;
  logic [1:0]         row_index;
  logic               row_bio;
  logic               row_affine;
  logic               row_sum_valid;

  always_ff @(posedge row_clk) begin
    row_xx <= (27'(xx_high[0]) <<< 6) + 27'(xx_low[0]) + (27'(xx_high[1]) <<< 6) + 27'(xx_low[1])
              + (27'(xx_high[2]) <<< 6) + 27'(xx_low[2]) + (27'(xx_high[3]) <<< 6) + 27'(xx_low[3]);
    row_xy <= (27'(xy_high[0]) <<< 6) + 27'(xy_low[0]) + (27'(xy_high[1]) <<< 6) + 27'(xy_low[1])
              + (27'(xy_high[2]) <<< 6) + 27'(xy_low[2]) + (27'(xy_high[3]) <<< 6) + 27'(xy_low[3]);
    row_yy <= (27'(yy_high[0]) <<< 6) + 27'(yy_low[0]) + (27'(yy_high[1]) <<< 6) + 27'(yy_low[1])
              + (27'(yy_high[2]) <<< 6) + 27'(yy_low[2]) + (27'(yy_high[3]) <<< 6) + 27'(yy_low[3]);
    row_xd <= (29'(xd_high[0]) <<< 7) + 29'(xd_low[0]) + (29'(xd_high[1]) <<< 7) + 29'(xd_low[1])
              + (29'(xd_high[2]) <<< 7) + 29'(xd_low[2]) + (29'(xd_high[3]) <<< 7) + 29'(xd_low[3]);
    row_yd <= (29'(yd_high[0]) <<< 7) + 29'(yd_low[0]) + (29'(yd_high[1]) <<< 7) + 29'(yd_low[1])
              + (29'(yd_high[2]) <<< 7) + 29'(yd_low[2]) + (29'(yd_high[3]) <<< 7) + 29'(yd_low[3]);
    row_index <= product_row;
    row_bio <= product_bio;
    row_affine <= product_affine;
  end

  // 4x4 block sums
  logic block_clk;

  mc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (row_sum_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  logic signed [26:0] s1;
  logic signed [26:0] s2;
  logic signed [28:0] s3;
  logic signed [26:0] s5;
  logic signed [28:0] s6;
  logic               block_bio;
  logic               block_affine;
  logic               block_valid;

  always_ff @(posedge block_clk) begin
    if (row_index == 2'd0) begin
      s1 <= row_xx;
      s2 <= row_xy;
      s3 <= row_xd;
      s5 <= row_yy;
      s6 <= row_yd;
    end else begin
      s1 <= s1 + row_xx;
      s2 <= s2 + row_xy;
      s3 <= s3 + row_xd;
      s5 <= s5 + row_yy;
      s6 <= s6 + row_yd;
    end
    block_bio <= row_bio;
    block_affine <= row_affine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      row_sum_valid <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      row_sum_valid <= product_valid;
      block_valid <= row_sum_valid && row_index == 2'd3;
    end
  end

  // refinement, step 1: leading ones and negated correlations
  // the lowest bit of a value never changes its floor(log2)
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] floor_log2(input logic [31:0] value);
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    floor_log2[4] = |value[31:16];
    half = floor_log2[4] ? value[31:16] : value[15:0];
    floor_log2[3] = |half[15:8];
    quarter = floor_log2[3] ? half[15:8] : half[7:0];
    floor_log2[2] = |quarter[7:4];
    eighth = floor_log2[2] ? quarter[7:4] : quarter[3:0];
    floor_log2[1] = |eighth[3:2];
    floor_log2[0] = floor_log2[1] ? eighth[3] : eighth[1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic signed [6:0] clip_flow(input logic signed [32:0] value);
    if (value > 33'sd32) begin
      clip_flow = 7'sd32;
    end else if (value < -33'sd32) begin
      clip_flow = -7'sd32;
    end else begin
      clip_flow = value[6:0];
    end
  endfunction

  logic refine1_clk;

  mc_clock_gate u_refine1_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gated_clk   (refine1_clk)
  );

  logic [4:0]         shift_x;
  logic [4:0]         shift_y;
  logic               positive_x;
  logic               positive_y;
  logic signed [31:0] target_x;
  logic signed [31:0] target_y;
  logic signed [26:0] refine1_s2;
  logic               refine1_bio;
  logic               refine1_affine;
  logic               refine1_valid;

  always_ff @(posedge refine1_clk) begin
    shift_x <= floor_log2({5'b00000, s1});
    shift_y <= floor_log2({5'b00000, s5});
    positive_x <= s1 != 27'sd0;
    positive_y <= s5 != 27'sd0;
    target_x <= -($signed(32'(s3)) <<< 3);
    target_y <= -($signed(32'(s6)) <<< 3);
    refine1_s2 <= s2;
    refine1_bio <= block_bio;
    refine1_affine <= block_affine;
  end

  // step 2: vx
  logic refine2_clk;

  mc_clock_gate u_refine2_gate (
    .clk         (clk),
    .enable      (refine1_valid),
    .test_enable (scan_en),
    .gated_clk   (refine2_clk)
  );

  logic signed [6:0]  refine2_vx;
  logic [4:0]         refine2_shift_y;
  logic               refine2_positive_y;
  logic signed [31:0] refine2_target_y;
  logic signed [26:0] refine2_s2;
  logic               refine2_bio;
  logic               refine2_affine;
  logic               refine2_valid;

  always_ff @(posedge refine2_clk) begin
    if (refine1_bio && positive_x) begin
      refine2_vx <= clip_flow(33'(target_x >>> shift_x));
    end else begin
      refine2_vx <= 7'sd0;
    end
    refine2_shift_y <= shift_y;
    refine2_positive_y <= positive_y;
    refine2_target_y <= target_y;
    refine2_s2 <= refine1_s2;
    refine2_bio <= refine1_bio;
    refine2_affine <= refine1_affine;
  end

  // step 3: vy numerator
  logic refine3_clk;

  mc_clock_gate u_refine3_gate (
    .clk         (clk),
    .enable      (refine2_valid),
    .test_enable (scan_en),
    .gated_clk   (refine3_clk)
  );

  logic signed [6:0]  refine3_vx;
  logic [4:0]         refine3_shift_y;
  logic               refine3_positive_y;
  logic signed [32:0] refine3_target_y;
  logic               refine3_bio;
  logic               refine3_affine;
  logic               refine3_valid;

  always_ff @(posedge refine3_clk) begin
    refine3_vx <= refine2_vx;
    refine3_shift_y <= refine2_shift_y;
    refine3_positive_y <= refine2_positive_y;
    refine3_target_y <= 33'(refine2_target_y) - 33'(refine2_vx) * 33'(refine2_s2);
    refine3_bio <= refine2_bio;
    refine3_affine <= refine2_affine;
  end

  // step 4: vy
  logic flow_clk;

  mc_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (refine3_valid),
    .test_enable (scan_en),
    .gated_clk   (flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    flow_vx <= refine3_vx;
    if (refine3_bio && refine3_positive_y) begin
      flow_vy <= clip_flow(refine3_target_y >>> refine3_shift_y);
    end else begin
      flow_vy <= 7'sd0;
    end
  end

  // affine blocks are released two cycles late so that every subblock has one latency
  logic [1:0] affine_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine1_valid <= 1'b0;
      refine2_valid <= 1'b0;
      refine3_valid <= 1'b0;
      affine_delay <= 2'b00;
      flow_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      refine1_valid <= block_valid;
      refine2_valid <= refine1_valid;
      refine3_valid <= refine2_valid;
      affine_delay <= {affine_delay[0], refine3_valid && refine3_affine};
      flow_valid <= (refine3_valid && !refine3_affine) || affine_delay[1];
      busy <= row_valid || in_valid || pass_open || process_valid || sample_valid || product_valid
           || row_sum_valid || block_valid || refine1_valid || refine2_valid || refine3_valid
           || affine_delay != 2'b00;
    end
  end

  // a translational and an affine release never meet, since blocks complete at least six cycles apart
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(refine3_valid && !refine3_affine && affine_delay[1]));

endmodule
