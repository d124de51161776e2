module mc_scheduler
  import mc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               block_valid,
  output logic               block_take,
  input  logic [13:0]        block_x,
  input  logic [13:0]        block_y,
  input  logic [2:0]         block_log2w,
  input  logic [2:0]         block_log2h,
  input  logic               block_list0,
  input  logic               block_list1,
  input  logic [3:0]         block_ref_idx0,
  input  logic [3:0]         block_ref_idx1,
  input  logic [1:0]         block_affine,
  input  logic               block_bio_on,
  input  logic               block_bgc_on,
  input  logic               block_bgc_idx,
  input  logic [1:0]         block_bgc_shift,
  input  logic [6:0]         block_tag,
  input  logic [215:0]       block_vectors,

  output logic               affine_start,
  output logic [2:0]         affine_log2w,
  output logic [2:0]         affine_log2h,
  output logic               affine_six_param,
  output logic signed [MV_BITS-1:0] affine_v0x,
  output logic signed [MV_BITS-1:0] affine_v0y,
  output logic signed [MV_BITS-1:0] affine_v1x,
  output logic signed [MV_BITS-1:0] affine_v1y,
  output logic signed [MV_BITS-1:0] affine_v2x,
  output logic signed [MV_BITS-1:0] affine_v2y,
  output logic [6:0]         affine_sub_x,
  output logic [6:0]         affine_sub_y,
  input  logic               affine_done,
  input  logic signed [MV_BITS-1:0] affine_mvx,
  input  logic signed [MV_BITS-1:0] affine_mvy,

  output logic               ref_req_valid,
  input  logic               ref_req_ready,
  output logic [63:0]        ref_req_data,

  input  logic               ref_row_valid,
  output logic               ref_row_ready,
  input  logic [249:0]       ref_row_data,

  output logic               row_write_valid,
  output logic               row_write_list,
  output logic               row_write_bank,
  output logic [5:0]         row_write_addr,
  output logic [249:0]       row_write_data,

  output pass_t              pass,
  output logic               pass_valid,
  input  logic               pass_ready,

  input  logic               bank_release_valid,
  input  logic               bank_release_list,
  input  logic               bank_release_bank,

  input  logic               piece_done,
  output logic               busy
);

  typedef enum logic [2:0] {
    IDLE,
    BANK,
    VECTOR,
    MOTION,
    ISSUE
  } state_t;

  typedef struct packed {
    logic       list_id;
    logic       bank;
    logic [5:0] base_addr;
    logic [4:0] rows;
    logic       group_last;
  } window_t;

  state_t             state;
  logic [2:0]         piece_col;
  logic [2:0]         piece_row;
  logic [5:0]         piece_index;
  logic               piece_parity;
  logic               list_id;
  logic [1:0]         subblock;
  logic [13:0]        position_x;
  logic [13:0]        position_y;
  logic signed [MV_BITS-1:0] mv_x;
  logic signed [MV_BITS-1:0] mv_y;
  logic [1:0]         bank_busy [2];
  logic [1:0]         bank_written [2];
  logic [3:0]         inflight_count;
  logic [3:0]         pass_count;
  logic [3:0]         pieces_open;

  // block shape
  logic       affine;
  logic       wide;
  logic       tall;
  logic [2:0] last_col;
  logic [2:0] last_row;
  logic       last_subblock;
  logic       last_list;
  logic       last_piece;
  logic       first_list;

  assign affine = block_affine != 2'd0;
  assign wide = block_log2w != 3'd0;
  assign tall = block_log2h != 3'd0;
  assign last_col = wide ? 3'((4'd1 << (block_log2w - 3'd1)) - 4'd1) : 3'd0;
  assign last_row = tall ? 3'((4'd1 << (block_log2h - 3'd1)) - 4'd1) : 3'd0;
  assign last_subblock = !affine | (subblock == 2'd3);
  assign last_list = list_id | !block_list1;
  assign last_piece = (piece_col == last_col) & (piece_row == last_row);
  assign first_list = !block_list0;

  // vectors of the current list
  function automatic logic signed [MV_BITS-1:0] vector(input logic [215:0] field, input int index);
    return field[18 * index +: 18];
  endfunction

  logic signed [MV_BITS-1:0] list_v0x;
  logic signed [MV_BITS-1:0] list_v0y;

  assign list_v0x = list_id ? vector(block_vectors, 6) : vector(block_vectors, 0);
  assign list_v0y = list_id ? vector(block_vectors, 7) : vector(block_vectors, 1);
  assign affine_v0x = list_v0x;
  assign affine_v0y = list_v0y;
  assign affine_v1x = list_id ? vector(block_vectors, 8) : vector(block_vectors, 2);
  assign affine_v1y = list_id ? vector(block_vectors, 9) : vector(block_vectors, 3);
  assign affine_v2x = list_id ? vector(block_vectors, 10) : vector(block_vectors, 4);
  assign affine_v2y = list_id ? vector(block_vectors, 11) : vector(block_vectors, 5);
  assign affine_log2w = block_log2w;
  assign affine_log2h = block_log2h;
  assign affine_six_param = block_affine == 2'd2;

  // subblock position inside the block
  logic [6:0] offset_x;
  logic [6:0] offset_y;

  assign offset_x = {piece_col, affine & subblock[0], 3'd0};
  assign offset_y = {piece_row, affine & subblock[1], 3'd0};
  assign affine_sub_x = offset_x;
  assign affine_sub_y = offset_y;
  assign affine_start = (state == VECTOR) & affine;

  // issue conditions
  logic issue;
  logic piece_end;
  logic request_accepted;

  assign issue = (state == ISSUE) & !ref_req_valid & (inflight_count != 4'd8) & (pass_count != 4'd8);
  assign piece_end = issue & last_subblock & last_list;
  assign block_take = piece_end & last_piece;

  // walk of pieces, lists and subblocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      piece_col <= 3'd0;
      piece_row <= 3'd0;
      piece_index <= 6'd0;
      piece_parity <= 1'b0;
      list_id <= 1'b0;
      subblock <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (block_valid) begin
            piece_col <= 3'd0;
            piece_row <= 3'd0;
            piece_index <= 6'd0;
            list_id <= first_list;
            subblock <= 2'd0;
            state <= BANK;
          end
        end
        BANK: begin
          if (!bank_busy[list_id][piece_parity]) begin
            state <= VECTOR;
          end
        end
        VECTOR: begin
          state <= affine ? MOTION : ISSUE;
        end
        MOTION: begin
          if (affine_done) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (issue) begin
            if (!last_subblock) begin
              subblock <= subblock + 2'd1;
              state <= VECTOR;
            end else if (!last_list) begin
              list_id <= 1'b1;
              subblock <= 2'd0;
              state <= BANK;
            end else begin
              piece_parity <= !piece_parity;
              piece_index <= piece_index + 6'd1;
              list_id <= first_list;
              subblock <= 2'd0;
              if (piece_col == last_col) begin
                piece_col <= 3'd0;
                piece_row <= piece_row + 3'd1;
              end else begin
                piece_col <= piece_col + 3'd1;
              end
              state <= last_piece ? IDLE : BANK;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // subblock position and vector
  always_ff @(posedge clk) begin
    if (state == VECTOR) begin
      position_x <= block_x + {7'd0, offset_x};
      position_y <= block_y + {7'd0, offset_y};
      mv_x <= list_v0x;
      mv_y <= list_v0y;
    end else if ((state == MOTION) & affine_done) begin
      mv_x <= affine_mvx;
      mv_y <= affine_mvy;
    end
  end

  // window request
  logic              issue_clk;
  logic signed [15:0] window_x;
  logic signed [15:0] window_y;
  logic [4:0]        window_rows;
  logic [4:0]        window_width;
  logic [5:0]        window_base;
  window_t           request_window;

  assign window_x = $signed({2'b00, position_x}) + 16'(mv_x >>> 4) - (affine ? 16'sd3 : 16'sd4);
  assign window_y = $signed({2'b00, position_y}) + 16'(mv_y >>> 4) - (affine ? 16'sd3 : 16'sd4);
  assign window_rows = affine ? 5'd15 : (tall ? 5'd25 : 5'd17);
  assign window_width = affine ? 5'd15 : (wide ? 5'd25 : 5'd17);
  assign window_base = affine ? 6'd15 * {4'd0, subblock} : 6'd0;

  mc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    ref_req_data <= {17'd0, window_width, window_rows, list_id, list_id ? block_ref_idx1 : block_ref_idx0, window_y, window_x};
    request_window <= '{list_id: list_id, bank: piece_parity, base_addr: window_base, rows: window_rows, group_last: last_subblock};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_req_valid <= 1'b0;
      request_accepted <= 1'b0;
    end else begin
      ref_req_valid <= issue | (ref_req_valid & !ref_req_ready);
      request_accepted <= ref_req_valid & ref_req_ready;
    end
  end

  // requests waiting for rows
  window_t    window_queue [8];
  logic [2:0] window_write;
  logic [2:0] window_read;
  logic [3:0] window_count;
  logic       window_pop;
  logic       window_clk;

  mc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (request_accepted),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_queue[window_write] <= request_window;
  end

  // row intake
  logic [249:0] row_data;
  logic         row_taken;
  logic         current_valid;
  logic [4:0]   current_left;
  logic         current_group_last;
  logic         current_end;
  logic [7:0]   rows_outstanding;
  logic [7:0]   rows_next;

  always_ff @(posedge clk) begin
    row_data <= ref_row_data;
  end

  assign current_end = row_taken & (current_left == 5'd1);
  assign window_pop = (window_count != 4'd0) & (!current_valid | current_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_taken <= 1'b0;
      window_write <= 3'd0;
      window_read <= 3'd0;
      window_count <= 4'd0;
      current_valid <= 1'b0;
      rows_outstanding <= 8'd0;
      ref_row_ready <= 1'b0;
    end else begin
      row_taken <= ref_row_valid & ref_row_ready;
      if (request_accepted) begin
        window_write <= window_write + 3'd1;
      end
      if (window_pop) begin
        window_read <= window_read + 3'd1;
      end
      window_count <= window_count + {3'd0, request_accepted} - {3'd0, window_pop};
      if (window_pop) begin
        current_valid <= 1'b1;
      end else if (current_end) begin
        current_valid <= 1'b0;
      end
      rows_outstanding <= rows_next;
      ref_row_ready <= (rows_next > {7'd0, ref_row_ready});
    end
  end

  // a row may be on the wire while ready is high, so the last expected row is offered alone
  assign rows_next = rows_outstanding + (request_accepted ? {3'd0, request_window.rows} : 8'd0) - {7'd0, row_taken};

  always_ff @(posedge clk) begin
    if (window_pop) begin
      row_write_list <= window_queue[window_read].list_id;
      row_write_bank <= window_queue[window_read].bank;
      row_write_addr <= window_queue[window_read].base_addr;
      current_left <= window_queue[window_read].rows;
      current_group_last <= window_queue[window_read].group_last;
    end else if (row_taken) begin
      row_write_addr <= row_write_addr + 6'd1;
      current_left <= current_left - 5'd1;
    end
  end

  assign row_write_valid = row_taken;
  assign row_write_data = row_data;

  // bank state per list: busy from allocation to release, written once all rows of the group are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '{2'b00, 2'b00};
      bank_written <= '{2'b00, 2'b00};
    end else begin
      if ((state == BANK) & !bank_busy[list_id][piece_parity]) begin
        bank_busy[list_id][piece_parity] <= 1'b1;
      end
      if (current_end & current_group_last) begin
        bank_written[row_write_list][row_write_bank] <= 1'b1;
      end
      if (bank_release_valid) begin
        bank_busy[bank_release_list][bank_release_bank] <= 1'b0;
        bank_written[bank_release_list][bank_release_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_count <= 4'd0;
    end else begin
      inflight_count <= inflight_count + {3'd0, issue} - {3'd0, current_end};
    end
  end

  // read passes in request order
  pass_t      pass_queue [8];
  pass_t      issue_pass;
  logic [2:0] pass_write;
  logic [2:0] pass_read;
  logic       pass_pop;
  logic       pass_clk;

  assign issue_pass = '{
    affine:       affine,
    wide:         !affine & wide,
    tall:         !affine & tall,
    list_id:      list_id,
    bank:         piece_parity,
    base_addr:    window_base,
    frac_x:       mv_x[3:0],
    frac_y:       mv_y[3:0],
    last_list:    last_list,
    bipred:       block_list0 & block_list1,
    release_bank: last_subblock,
    bio_on:       block_bio_on,
    bgc_on:       block_bgc_on,
    bgc_idx:      block_bgc_idx,
    bgc_shift:    block_bgc_shift,
    tag:          block_tag,
    piece:        piece_index,
    subblock:     affine ? subblock : 2'd0,
    piece_last:   last_subblock & last_list,
    cu_last:      last_subblock & last_list & last_piece
  };

  mc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_queue[pass_write] <= issue_pass;
  end

  assign pass = pass_queue[pass_read];
  assign pass_valid = (pass_count != 4'd0) & bank_written[pass.list_id][pass.bank];
  assign pass_pop = pass_valid & pass_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_write <= 3'd0;
      pass_read <= 3'd0;
      pass_count <= 4'd0;
    end else begin
      if (issue) begin
        pass_write <= pass_write + 3'd1;
      end
      if (pass_pop) begin
        pass_read <= pass_read + 3'd1;
      end
      pass_count <= pass_count + {3'd0, issue} - {3'd0, pass_pop};
    end
  end

  // pieces between their last request and their last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pieces_open <= 4'd0;
    end else begin
      pieces_open <= pieces_open + {3'd0, piece_end} - {3'd0, piece_done};
    end
  end

  assign busy = (state != IDLE) | ref_req_valid | (inflight_count != 4'd0) | (pass_count != 4'd0) | (pieces_open != 4'd0);

endmodule
