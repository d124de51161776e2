module mc_command_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         ctrl_bio_enable,
  input  logic         ctrl_bgc_enable,
  input  logic         ctrl_ready,

  output logic         block_valid,
  input  logic         block_take,
  output logic [13:0]  block_x,
  output logic [13:0]  block_y,
  output logic [2:0]   block_log2w,
  output logic [2:0]   block_log2h,
  output logic         block_list0,
  output logic         block_list1,
  output logic [3:0]   block_ref_idx0,
  output logic [3:0]   block_ref_idx1,
  output logic [1:0]   block_affine,
  output logic         block_bio_on,
  output logic         block_bgc_on,
  output logic         block_bgc_idx,
  output logic [1:0]   block_bgc_shift,
  output logic [6:0]   block_tag,
  output logic [215:0] block_vectors,

  output logic         error_count,
  output logic [1:0]   ignored_count,
  output logic         busy
);

  logic [127:0] beat_data;
  logic         beat_taken;
  logic         second_beat;
  logic         first_ok;
  logic [12:0]  ctu_x;
  logic [12:0]  ctu_y;
  logic         gated_clk;

  // pin registers
  always_ff @(posedge clk) begin
    beat_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= cmd_valid & cmd_ready;
    end
  end

  // first beat fields
  logic [1:0] kind;
  logic [3:0] x8;
  logic [3:0] y8;
  logic [2:0] log2w;
  logic [2:0] log2h;
  logic [1:0] direction;
  logic [1:0] affine;
  logic       bio_sel;
  logic       bgc_sel;
  logic       bipred;
  logic       size_ok;
  logic       affine_size_ok;
  logic       block_ok;
  logic       bio_fits;
  logic       bgc_fits;
  logic       first_beat;
  logic       last_beat;

  assign kind = beat_data[1:0];
  assign x8 = beat_data[5:2];
  assign y8 = beat_data[9:6];
  assign log2w = beat_data[12:10];
  assign log2h = beat_data[15:13];
  assign direction = beat_data[17:16];
  assign affine = beat_data[27:26];
  assign bio_sel = beat_data[28];
  assign bgc_sel = beat_data[29];

  assign first_beat = beat_taken & !second_beat;
  assign last_beat = beat_taken & second_beat;

  // validity checks
  assign size_ok = (log2w <= 3'd4) & (log2h <= 3'd4);
  assign affine_size_ok = (affine == 2'd0) | ((log2w != 3'd0) & (log2h != 3'd0));
  assign block_ok = (kind == 2'd1) & (direction != 2'd0) & (affine != 2'd3) & size_ok & affine_size_ok;

  // apply rules, 256 samples or more means log2w + log2h >= 2 in size codes
  assign bipred = direction == 2'd3;
  assign bio_fits = bipred & (affine == 2'd0);
  assign bgc_fits = bipred & ({1'b0, log2w} + {1'b0, log2h} >= 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      error_count <= 1'b0;
      ignored_count <= 2'd0;
    end else begin
      if (beat_taken) begin
        second_beat <= !second_beat;
      end
      error_count <= first_beat & (kind != 2'd0) & !block_ok;
      ignored_count <= {1'b0, first_beat & block_ok & bio_sel & ctrl_bio_enable & !bio_fits}
                     + {1'b0, first_beat & block_ok & bgc_sel & ctrl_bgc_enable & !bgc_fits};
    end
  end

  // command registers
  mc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_taken | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ctu_x <= 13'd0;
      ctu_y <= 13'd0;
      first_ok <= 1'b0;
    end else if (first_beat) begin
      if (kind == 2'd0) begin
        ctu_x <= beat_data[14:2];
        ctu_y <= beat_data[27:15];
      end
      first_ok <= block_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (first_beat) begin
      block_x <= {1'b0, ctu_x} + {7'd0, x8, 3'd0};
      block_y <= {1'b0, ctu_y} + {7'd0, y8, 3'd0};
      block_log2w <= log2w;
      block_log2h <= log2h;
      block_list0 <= direction[0];
      block_list1 <= direction[1];
      block_ref_idx0 <= beat_data[21:18];
      block_ref_idx1 <= beat_data[25:22];
      block_affine <= affine;
      block_bio_on <= bio_sel & ctrl_bio_enable & bio_fits;
      block_bgc_on <= bgc_sel & ctrl_bgc_enable & bgc_fits;
      block_bgc_idx <= beat_data[30];
      block_bgc_shift <= beat_data[32:31];
      block_tag <= beat_data[39:33];
      block_vectors[87:0] <= beat_data[127:40];
    end
    if (last_beat) begin
      block_vectors[215:88] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else if (last_beat & first_ok) begin
      block_valid <= 1'b1;
    end else if (block_take) begin
      block_valid <= 1'b0;
    end
  end

  // ready one cycle ahead; a beat on the wire or in the pin register may still fill the block registers
  logic next_second;

  assign next_second = second_beat ^ beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ctrl_ready & !block_valid & !last_beat & !(cmd_ready & next_second);
    end
  end

  assign busy = beat_taken | second_beat | block_valid;

endmodule
