module mc_blend
  import mc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             sample_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  row_info_t                        sample_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][PRED_BITS-1:0]  sample_p0,
  input  logic [LANES-1:0][PRED_BITS-1:0]  sample_p1,
  input  logic [LANES-1:0][12:0]           sample_gx_diff,
  input  logic [LANES-1:0][12:0]           sample_gy_diff,

  input  logic                             flow_valid,
  input  logic signed [6:0]                flow_vx,
  input  logic signed [6:0]                flow_vy,

  output logic                             pred_valid,
  input  logic                             pred_ready,
  output logic [63:0]                      pred_data,
  output logic                             beat_credit,
  output logic                             piece_done,
  output logic                             busy
);

  localparam int BLOCKS = 3;
  localparam int BLOCK_ROWS = 4;

  // per-list samples, average and BGC correction
  logic signed [17:0] rounded_p0 [LANES];
  logic signed [17:0] rounded_p1 [LANES];
  logic [9:0]         sample_o0 [LANES];
  logic [9:0]         sample_o1 [LANES];
  logic [10:0]        average [LANES];
  logic signed [10:0] difference [LANES];
  logic signed [9:0]  shifted_difference [LANES];
  logic [LANES-1:0][18:0] entry_base;
  logic [LANES-1:0][9:0]  entry_correction;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rounded_p0[i] = (18'($signed(sample_p0[i])) + 18'sd8) >>> 4;
      rounded_p1[i] = (18'($signed(sample_p1[i])) + 18'sd8) >>> 4;
      if (rounded_p0[i] < 18'sd0) begin
        sample_o0[i] = '0;
      end else if (rounded_p0[i] > 18'sd1023) begin
        sample_o0[i] = 10'd1023;
      end else begin
        sample_o0[i] = rounded_p0[i][9:0];
      end
      if (rounded_p1[i] < 18'sd0) begin
        sample_o1[i] = '0;
      end else if (rounded_p1[i] > 18'sd1023) begin
        sample_o1[i] = 10'd1023;
      end else begin
        sample_o1[i] = rounded_p1[i][9:0];
      end

      average[i] = (11'(sample_o0[i]) + 11'(sample_o1[i]) + 11'd1) >> 1;
      if (sample_info.pass.bgc_idx) begin
        difference[i] = $signed(11'(sample_o0[i]) - 11'(sample_o1[i]));
      end else begin
        difference[i] = $signed(11'(sample_o1[i]) - 11'(sample_o0[i]));
      end
      shifted_difference[i] = 10'(difference[i] >>> (3'(sample_info.pass.bgc_shift) + 3'd1));

      // without BIO the flow is 0, so a base of 32 times the average comes out of the final sum unchanged
      if (sample_info.pass.bio_on) begin
        entry_base[i] = 19'($signed(sample_p0[i])) + 19'($signed(sample_p1[i])) + 19'sd16;
      end else begin
        entry_base[i] = 19'({average[i][9:0], 5'b00000});
      end
      if (sample_info.pass.bgc_on) begin
        entry_correction[i] = shifted_difference[i];
      end else begin
        entry_correction[i] = '0;
      end
    end
  end

  // beat fields of a block
  logic [1:0] entry_row_top;
  logic [1:0] entry_group;

  always_comb begin
    if (sample_info.pass.affine) begin
      entry_row_top = {sample_info.pass.subblock[1], sample_info.out_row[2]};
      entry_group = {sample_info.pass.subblock[0], sample_info.strip[0]};
    end else begin
      entry_row_top = sample_info.out_row[3:2];
      entry_group = sample_info.strip;
    end
  end

  // rows held until their block's flow is known
  logic [1:0] write_block;
  logic [1:0] write_row;
  logic [3:0] held_rows;

  assign write_row = sample_info.out_row[1:0];

  wire [BLOCK_ROWS-1:0][LANES-1:0][18:0] held_base [BLOCKS];
  wire [BLOCK_ROWS-1:0][LANES-1:0][9:0]  held_correction [BLOCKS];
  wire [BLOCK_ROWS-1:0][LANES-1:0][12:0] held_gx [BLOCKS];
  wire [BLOCK_ROWS-1:0][LANES-1:0][12:0] held_gy [BLOCKS];
  wire [18:0]                            held_fields [BLOCKS];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    for (genvar r = 0; r < BLOCK_ROWS; r++) begin : g_row
      logic                  hold_clk;
      logic [LANES-1:0][18:0] base;
      logic [LANES-1:0][9:0]  correction;
      logic [LANES-1:0][12:0] gx;
      logic [LANES-1:0][12:0] gy;

      mc_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (sample_valid && write_block == 2'(b) && write_row == 2'(r)),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        base <= entry_base;
        correction <= entry_correction;
        gx <= sample_gx_diff;
        gy <= sample_gy_diff;
      end

      assign held_base[b][r] = base;
      assign held_correction[b][r] = correction;
      assign held_gx[b][r] = gx;
      assign held_gy[b][r] = gy;

      if (r == BLOCK_ROWS - 1) begin : g_fields
        logic [18:0] fields;

        always_ff @(posedge hold_clk) begin
          fields <= {sample_info.pass_last && sample_info.pass.piece_last,
                     sample_info.pass_last && sample_info.pass.cu_last,
                     entry_group,
                     entry_row_top,
                     sample_info.pass.piece,
                     sample_info.pass.tag};
        end

        assign held_fields[b] = fields;
      end
    end
  end

  // one row of the released block per cycle
  logic              emit_active;
  logic [1:0]        emit_row;
  logic [1:0]        read_block;
  logic [1:0]        current_row;
  logic              emitting;
  logic [BLOCK_ROWS-1:0][LANES-1:0][18:0] read_base;
  logic [BLOCK_ROWS-1:0][LANES-1:0][9:0]  read_correction;
  logic [BLOCK_ROWS-1:0][LANES-1:0][12:0] read_gx;
  logic [BLOCK_ROWS-1:0][LANES-1:0][12:0] read_gy;
  logic [18:0]                            read_fields;
  logic signed [6:0] held_vx;
  logic signed [6:0] held_vy;
  logic signed [6:0] vx;
  logic signed [6:0] vy;

  assign current_row = flow_valid ? 2'd0 : emit_row;
  assign emitting = flow_valid || emit_active;

  always_comb begin
    case (read_block)
      2'd1: begin
        read_base = held_base[1];
        read_correction = held_correction[1];
        read_gx = held_gx[1];
        read_gy = held_gy[1];
        read_fields = held_fields[1];
      end
      2'd2: begin
        read_base = held_base[2];
        read_correction = held_correction[2];
        read_gx = held_gx[2];
        read_gy = held_gy[2];
        read_fields = held_fields[2];
      end
      default: begin
        read_base = held_base[0];
        read_correction = held_correction[0];
        read_gx = held_gx[0];
        read_gy = held_gy[0];
        read_fields = held_fields[0];
      end
    endcase
  end
  assign vx = flow_valid ? flow_vx : held_vx;
  assign vy = flow_valid ? flow_vy : held_vy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_block <= 2'd0;
      read_block <= 2'd0;
      emit_active <= 1'b0;
      emit_row <= 2'd0;
      held_rows <= 4'd0;
    end else begin
      if (sample_valid && write_row == 2'd3) begin
        write_block <= write_block == 2'(BLOCKS - 1) ? 2'd0 : write_block + 2'd1;
      end
      if (emitting) begin
        emit_row <= current_row + 2'd1;
        emit_active <= current_row != 2'd3;
      end
      if (emitting && current_row == 2'd3) begin
        read_block <= read_block == 2'(BLOCKS - 1) ? 2'd0 : read_block + 2'd1;
      end
      held_rows <= held_rows + 4'(sample_valid) - 4'(emitting);
    end
  end

  logic flow_clk;

  mc_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (flow_valid),
    .test_enable (scan_en),
    .gated_clk   (flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    held_vx <= flow_vx;
    held_vy <= flow_vy;
  end

  // BIO offset products
  logic offset_clk;

  mc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (emitting),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  logic signed [18:0] offset_x [LANES];
  logic signed [18:0] offset_y [LANES];
  logic signed [18:0] offset_base [LANES];
  logic [16:0]        offset_corrected_base [LANES];
  logic [8:0]         offset_low [LANES];
  logic [9:0]         offset_high [LANES];
  logic signed [9:0]  emit_correction [LANES];
  logic [18:0]        fields;
  logic               fields_end;
  logic [1:0]         offset_row;
  logic               offset_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      emit_correction[i] = $signed(read_correction[current_row][i]);
    end
  end

  always_ff @(posedge offset_clk) begin
    for (int i = 0; i < LANES; i++) begin
      offset_x[i] <= 19'(vx) * 19'($signed(read_gx[current_row][i]));
      offset_y[i] <= 19'(vy) * 19'($signed(read_gy[current_row][i]));
      offset_base[i] <= $signed(read_base[current_row][i]);
      offset_corrected_base[i] <= read_base[current_row][i][16:0] + {{2{emit_correction[i][9]}}, emit_correction[i], 5'b00000};
      offset_low[i] <= emit_correction[i] < 10'sd0 ? 9'd0 : emit_correction[i][8:0];
      offset_high[i] <= emit_correction[i] > 10'sd0 ? 10'd1023 : 10'(11'sd1023 + 11'(emit_correction[i]));
    end
    fields <= read_fields;
    fields_end <= current_row == 2'd3;
    offset_row <= current_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= emitting;
    end
  end

  // final sum and clip
  logic signed [22:0] total [LANES];
  logic signed [14:0] level [LANES];
  logic signed [19:0] corrected_total [LANES];
  logic signed [11:0] corrected_level [LANES];
  logic [LANES-1:0][SAMPLE_BITS-1:0] samples;
  logic [60:0] beat;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      total[i] = (23'(offset_base[i]) <<< 3) + 23'(offset_x[i]) + 23'(offset_y[i]);
      level[i] = total[i][22:8];

      // B + g is only used when B needs no clip, so its sum is kept to 20 bits and runs beside the one for B
      corrected_total[i] = (20'(offset_corrected_base[i]) <<< 3) + 20'(offset_x[i]) + 20'(offset_y[i]);
      corrected_level[i] = corrected_total[i][19:8];

      if (level[i] < 15'sd0) begin
        samples[i] = 10'(offset_low[i]);
      end else if (level[i] > 15'sd1023) begin
        samples[i] = offset_high[i];
      end else if (corrected_level[i] < 12'sd0) begin
        samples[i] = '0;
      end else if (corrected_level[i] > 12'sd1023) begin
        samples[i] = 10'd1023;
      end else begin
        samples[i] = corrected_level[i][SAMPLE_BITS-1:0];
      end
    end
    beat = {fields[18] && fields_end,
            fields[17] && fields_end,
            fields[16:13],
            offset_row,
            fields[12:0],
            samples};
  end

  logic fifo_occupied;

  mc_output_fifo u_output_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (offset_valid),
    .write_beat  (beat),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .beat_credit (beat_credit),
    .piece_done  (piece_done),
    .occupied    (fifo_occupied)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= sample_valid || held_rows != 4'd0 || emitting || offset_valid || fifo_occupied;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sample_valid && !emitting && held_rows == 4'(BLOCKS * BLOCK_ROWS)));

endmodule
