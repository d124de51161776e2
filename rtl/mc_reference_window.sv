module mc_reference_window
  import mc_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,
  input  logic                                                row_write_valid,
  input  logic                                                row_write_list,
  input  logic                                                row_write_bank,
  input  logic [5:0]                                          row_write_addr,
  input  logic [ROW_SAMPLES*SAMPLE_BITS-1:0]                  row_write_data,
  input  pass_t                                               pass,
  input  logic                                                pass_valid,
  output logic                                                pass_ready,
  output logic                                                bank_release_valid,
  output logic                                                bank_release_list,
  output logic                                                bank_release_bank,
  input  logic                                                beat_credit,
  output logic                                                pred_sched,
  output logic                                                row_valid,
  output row_info_t                                           row_info,
  output logic [FILTER_COLUMNS-1:0][7:0][SAMPLE_BITS-1:0]     taps,
  output logic                                                idle
);

  localparam int ROW_BITS      = ROW_SAMPLES * SAMPLE_BITS;
  localparam int STRIP_SAMPLES = FILTER_COLUMNS + 7;
  localparam int CREDIT_BITS   = $clog2(OUTPUT_DEPTH + 1);

  logic                   pass_accept;
  logic                   pending_valid;
  logic                   pending_next;
  pass_t                  pending_pass;
  logic                   active;
  pass_t                  current_pass;
  logic [1:0]             strip;
  logic [4:0]             row;
  logic [CREDIT_BITS-1:0] credits;
  logic [4:0]             last_row;
  logic [1:0]             last_strip;
  logic signed [5:0]      out_row;
  logic signed [5:0]      output_rows;
  logic                   needs_credit;
  logic                   issue;
  logic                   row_end;
  logic                   strip_end;
  logic                   pass_done;
  logic                   take_next;
  logic                   start;
  row_info_t              issue_info;

  logic                   pipeline_clk;
  logic [3:0]             read_select;
  logic [5:0]             read_address;
  row_info_t              read_info;
  logic [3:0]             write_select;
  logic [3:0]             macro_enable;
  logic [3:0][5:0]        macro_address;
  logic [255:0]           macro_write_data;
  logic [3:0][255:0]      read_data;
  logic [3:0]             data_select;
  row_info_t              data_info;
  logic [3:0]             register_clk;
  logic [3:0][ROW_BITS-1:0] masked_row;
  logic [3:0]             row_select;
  row_info_t              row_select_info;
  logic [ROW_BITS-1:0]    selected_row;
  logic [SAMPLE_BITS-1:0] extended [ROW_SAMPLES+1];
  logic [4:0]             strip_offset;
  logic [SAMPLE_BITS-1:0] strip_samples [STRIP_SAMPLES];

  // pass geometry
  assign last_row    = current_pass.affine ? 5'd14 : (current_pass.tall ? 5'd24 : 5'd16);
  assign last_strip  = (current_pass.wide && !current_pass.affine) ? 2'd3 : 2'd1;
  assign out_row     = $signed({1'b0, row}) - (current_pass.affine ? 6'sd7 : 6'sd8);
  assign output_rows = (current_pass.tall && !current_pass.affine) ? 6'sd16 : 6'sd8;

  // issue decision
  assign needs_credit = current_pass.last_list && out_row >= 6'sd0 && out_row < output_rows;
  assign issue        = active && (!needs_credit || credits != '0);
  assign row_end      = row == last_row;
  assign strip_end    = strip == last_strip;
  assign pass_done    = issue && row_end && strip_end;

  // next pass, straight from the port when none is waiting
  assign pass_accept  = pass_valid && pass_ready;
  assign take_next    = !active || pass_done;
  assign start        = take_next && (pending_valid || pass_accept);
  assign pending_next = (pending_valid || pass_accept) && !take_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pass_ready    <= 1'b0;
      active        <= 1'b0;
      strip         <= '0;
      row           <= '0;
    end else begin
      pending_valid <= pending_next;
      pass_ready    <= !pending_next;
      if (take_next) begin
        active <= start;
      end
      if (start) begin
        strip <= '0;
        row   <= '0;
      end else if (issue && row_end) begin
        strip <= strip + 2'd1;
        row   <= '0;
      end else if (issue) begin
        row <= row + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_accept && !take_next) begin
      pending_pass <= pass;
    end
    if (start) begin
      current_pass <= pending_valid ? pending_pass : pass;
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OUTPUT_DEPTH);
    end else if (issue && needs_credit && !beat_credit) begin
      credits <= credits - 1'b1;
    end else if (!(issue && needs_credit) && beat_credit) begin
      credits <= credits + 1'b1;
    end
  end

  // row info at issue
  always_comb begin
    issue_info             = '0;
    issue_info.pass        = current_pass;
    issue_info.strip       = strip;
    issue_info.out_row     = out_row;
    issue_info.strip_first = row == 5'd7;
    issue_info.strip_last  = row_end;
    issue_info.pass_last   = row_end && strip_end;
  end

  // read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select        <= '0;
      pred_sched         <= 1'b0;
      bank_release_valid <= 1'b0;
      bank_release_list  <= 1'b0;
      bank_release_bank  <= 1'b0;
    end else begin
      read_select        <= issue ? 4'b0001 << {current_pass.list_id, current_pass.bank} : 4'b0000;
      pred_sched         <= issue && current_pass.last_list && strip == '0 && row == '0;
      bank_release_valid <= |read_select && read_info.pass_last && read_info.pass.release_bank;
      bank_release_list  <= read_info.pass.list_id;
      bank_release_bank  <= read_info.pass.bank;
    end
  end

  mc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (issue || |read_select || |data_select || |row_select),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    read_address <= current_pass.base_addr + {1'b0, row};
    read_info    <= issue_info;
  end

  // macro pins
  assign macro_write_data = {{(256-ROW_BITS){1'b0}}, row_write_data};

  for (genvar m = 0; m < 4; m++) begin : g_pins
    assign write_select[m]  = row_write_valid && {row_write_list, row_write_bank} == 2'(m);
    assign macro_enable[m]  = read_select[m] || write_select[m];
    assign macro_address[m] = write_select[m] ? row_write_addr : read_address;
  end

  mc_sram_64x256 u_window_l0a (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (write_select[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .read_data  (read_data[0])
  );

  mc_sram_64x256 u_window_l0b (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (write_select[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .read_data  (read_data[1])
  );

  mc_sram_64x256 u_window_l1a (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (write_select[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data),
    .read_data  (read_data[2])
  );

  mc_sram_64x256 u_window_l1b (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (write_select[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data),
    .read_data  (read_data[3])
  );

  // read data registered at each macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select <= '0;
      row_select  <= '0;
      row_valid   <= 1'b0;
    end else begin
      data_select <= read_select;
      row_select  <= data_select;
      row_valid   <= |row_select;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    data_info       <= read_info;
    row_select_info <= data_info;
    row_info        <= row_select_info;
  end

  for (genvar m = 0; m < 4; m++) begin : g_read
    logic [ROW_BITS-1:0] read_row;

    mc_clock_gate u_register_gate (
      .clk         (clk),
      .enable      (data_select[m]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[m])
    );

    always_ff @(posedge register_clk[m]) begin
      read_row <= read_data[m][ROW_BITS-1:0];
    end

    assign masked_row[m] = read_row & {ROW_BITS{row_select[m]}};
  end

  // select the macro, then rotate the strip to the filter columns
  always_comb begin
    selected_row = '0;
    for (int m = 0; m < 4; m++) begin
      selected_row = selected_row | masked_row[m];
    end
  end

  // entry 0 is the zero sample left of the window
  always_comb begin
    extended[0] = '0;
    for (int j = 0; j < ROW_SAMPLES; j++) begin
      extended[j+1] = selected_row[j*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  assign strip_offset = {1'b0, row_select_info.strip, 2'b00} + {4'b0000, !row_select_info.pass.affine};

  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < STRIP_SAMPLES; k++) begin
      strip_samples[k] <= extended[strip_offset + 5'(k)];
    end
  end

  for (genvar n = 0; n < FILTER_COLUMNS; n++) begin : g_column
    for (genvar t = 0; t < 8; t++) begin : g_tap
      assign taps[n][t] = strip_samples[n+t];
    end
  end

  assign idle = !active && !pending_valid && !(|read_select) && !(|data_select) && !(|row_select) && !row_valid;

`ifndef SYNTHESIS
  for (genvar m = 0; m < 4; m++) begin : g_check
    read_write_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_select[m] && write_select[m]));
  end

  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_BITS'(OUTPUT_DEPTH));
`endif

endmodule
