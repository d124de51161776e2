package mc_reference_model;

  localparam int LATENCY = 33;
  localparam int LATENCY_EXACT_LIMIT = 56;
  localparam int LATENCY_LIMIT = 60;
  localparam int TRANSLATIONAL_BLOCK_CYCLES = 204;
  localparam int AFFINE_BLOCK_CYCLES = 244;
  localparam int BLOCK_CYCLES_LIMIT = 260;
  localparam int REQUESTS_IN_FLIGHT = 8;
  localparam logic [31:0] ID_VALUE = 32'h4D43_0100;

  // register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_PIECES = 12'h00C;
  localparam logic [11:0] ADDRESS_IGNORED = 12'h010;
  localparam logic [11:0] ADDRESS_CMD_ERRORS = 12'h014;
  localparam logic [11:0] ADDRESS_RESETS = 12'h018;

  // both command beats, second beat in the upper half
  typedef struct packed {
    logic [215:0] vectors;
    logic [6:0]   tag;
    logic [1:0]   bgc_shift;
    logic         bgc_idx;
    logic         bgc_sel;
    logic         bio_sel;
    logic [1:0]   affine;
    logic [3:0]   ref_idx1;
    logic [3:0]   ref_idx0;
    logic [1:0]   dir;
    logic [2:0]   log2h_m3;
    logic [2:0]   log2w_m3;
    logic [3:0]   y8;
    logic [3:0]   x8;
    logic [1:0]   kind;
  } command_t;

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] block;
    logic [1:0]  subblock;
    logic        subblock_first;
    logic        block_first;
    logic        piece_last;
    logic        bipred16;
    logic        affine;
    logic [1:0]  dir;
    logic [1:0]  affine_kind;
    logic        bio_on;
    logic        bgc_on;
    logic [2:0]  log2w_m3;
    logic [2:0]  log2h_m3;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] block;
    logic [5:0]  piece;
    logic [1:0]  subblock;
  } request_t;

  typedef struct packed {
    logic        dropped;
    logic [1:0]  ignored;
    logic [6:0]  pieces;
    logic [8:0]  subblocks;
  } summary_t;

  localparam int FILTER [16][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{ 0, 1,  -3, 63,  4,  -2, 1,  0},
    '{-1, 2,  -5, 62,  8,  -3, 1,  0},
    '{-1, 3,  -8, 60, 13,  -4, 1,  0},
    '{-1, 4, -10, 58, 17,  -5, 1,  0},
    '{-1, 4, -11, 52, 26,  -8, 3, -1},
    '{-1, 3,  -9, 47, 31, -10, 4, -1},
    '{-1, 4, -11, 45, 34, -10, 4, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{-1, 4, -10, 34, 45, -11, 4, -1},
    '{-1, 4, -10, 31, 47,  -9, 3, -1},
    '{-1, 3,  -8, 26, 52, -11, 4, -1},
    '{ 0, 1,  -5, 17, 58, -10, 4, -1},
    '{ 0, 1,  -4, 13, 60,  -8, 3, -1},
    '{ 0, 1,  -3,  8, 62,  -5, 2, -1},
    '{ 0, 1,  -2,  4, 63,  -3, 1,  0}
  };

  localparam int QUARTER_FILTER [4][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{-1, 4, -10, 57, 19,  -7, 3, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{-1, 3,  -7, 19, 57, -10, 4, -1}
  };

  // translational vectors use the quarter-sample table and drop their two low bits
  function automatic int tap(input bit quarter, input int phase, input int index);
    if (quarter) return QUARTER_FILTER[phase >> 2][index];
    return FILTER[phase][index];
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value >> 16);
    result = result * 32'h7FEB_352D;
    result = result ^ (result >> 15);
    result = result * 32'h846C_A68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  function automatic logic [31:0] random_next(input logic [31:0] state);
    logic [31:0] result;
    result = state ^ (state << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // picture tiles, repeated across the picture, replace the hashed samples of their list and reference index
  localparam int TILE_SIZE = 64;

  logic [9:0] tile_samples [2][16][TILE_SIZE * TILE_SIZE];
  bit         tile_loaded [2][16] = '{2{'{16{1'b0}}}};

  function automatic void load_tile(input int list, input int ref_idx, input logic [9:0] samples [TILE_SIZE * TILE_SIZE]);
    tile_samples[list][ref_idx] = samples;
    tile_loaded[list][ref_idx] = 1'b1;
  endfunction

  function automatic void clear_tiles();
    for (int list = 0; list < 2; list++) begin
      for (int ref_idx = 0; ref_idx < 16; ref_idx++) begin
        tile_loaded[list][ref_idx] = 1'b0;
      end
    end
  endfunction

  // committed test cases and the bench's tables for them
  localparam int CASE_COUNT = 4;
  localparam int CASE_COMMANDS = 64;
  localparam int CASE_REQUESTS = 1024;
  localparam int CASE_BEATS = 4096;

  function automatic string case_name(input int index);
    case (index)
      0:       return "translational_bio_bgc";
      1:       return "affine_extreme";
      2:       return "uni_edges";
      default: return "avs3";
    endcase
  endfunction

  // reference indices 10 to 15 give windows of 0 and 1023 only
  function automatic int sample(input int list, input int ref_idx, input int x, input int y);
    logic [31:0] hash;
    if (tile_loaded[list][ref_idx]) begin
      return int'(tile_samples[list][ref_idx][(y & (TILE_SIZE - 1)) * TILE_SIZE + (x & (TILE_SIZE - 1))]);
    end
    hash = mix(mix(x) ^ (y * 32'h9E37_79B9) ^ (ref_idx << 24) ^ (list << 30));
    case (ref_idx)
      10, 11:  return hash[0] ? 1023 : 0;
      12:      return (((x >>> 2) ^ (y >>> 2)) & 1) != 0 ? 1023 : 0;
      13:      return mix(x ^ (list << 20)) & 1 ? 1023 : 0;
      14:      return mix(y ^ (list << 20)) & 1 ? 1023 : 0;
      15:      return (((x >>> 5) ^ (y >>> 5)) & 1) != 0 ? 1023 : 0;
      default: return int'(hash[9:0]);
    endcase
  endfunction

  // AVS3's vector rounding, symmetric about zero
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    return value >= 0 ? (value + half) >>> shift : -((-value + half) >>> shift);
  endfunction

  function automatic longint clip3(input longint low, input longint high, input longint value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int floor_log2(input longint value);
    int result;
    result = 0;
    while (value > 1) begin
      value = value >>> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int vector(input command_t command, input int list, input int point, input int component);
    logic signed [17:0] value;
    value = command.vectors[18 * (6 * list + 2 * point + component) +: 18];
    return int'(value);
  endfunction

  function automatic logic [63:0] request_word(input int x, input int y, input int ref_idx, input int list, input int rows, input int width);
    logic [63:0] word;
    word = '0;
    word[15:0] = x[15:0];
    word[31:16] = y[15:0];
    word[35:32] = ref_idx[3:0];
    word[36] = list[0];
    word[41:37] = rows[4:0];
    word[46:42] = width[4:0];
    return word;
  endfunction

  // samples past the width and bits 255:250 carry filler, which the unit ignores
  function automatic logic [255:0] window_row(input logic [63:0] request, input int row, input logic [31:0] filler);
    logic [255:0] word;
    int x;
    int y;
    int ref_idx;
    int list;
    int width;
    x = int'(signed'(request[15:0]));
    y = int'(signed'(request[31:16])) + row;
    ref_idx = int'(request[35:32]);
    list = int'(request[36]);
    width = int'(request[46:42]);
    for (int j = 0; j < 25; j++) begin
      if (j < width) begin
        word[10 * j +: 10] = 10'(sample(list, ref_idx, x + j, y));
      end else begin
        word[10 * j +: 10] = 10'(mix(filler + j));
      end
    end
    word[255:250] = filler[5:0];
    return word;
  endfunction

  // the arrays start at column and row -border
  function automatic void predict(input int list, input int ref_idx, input int x0, input int y0,
                                  input int frac_x, input int frac_y, input int width, input int height,
                                  input int border, output int prediction [18][18]);
    int horizontal [25][18];
    int sum;
    bit vertical_fraction;

    // AVS3 rounds the first stage only where a vertical stage follows
    vertical_fraction = border != 0 ? (frac_y >> 2) != 0 : frac_y != 0;

    for (int j = 0; j < height + 7 + 2 * border; j++) begin
      for (int c = 0; c < width + 2 * border; c++) begin
        sum = 0;
        for (int t = 0; t < 8; t++) begin
          sum += tap(border != 0, frac_x, t) * sample(list, ref_idx, x0 + c + t, y0 + j);
        end
        horizontal[j][c] = (sum + (vertical_fraction ? 2 : 0)) >>> 2;
      end
    end

    for (int r = 0; r < 18; r++) begin
      for (int c = 0; c < 18; c++) begin
        prediction[r][c] = 0;
      end
    end

    for (int r = 0; r < height + 2 * border; r++) begin
      for (int c = 0; c < width + 2 * border; c++) begin
        sum = 0;
        for (int t = 0; t < 8; t++) begin
          sum += tap(border != 0, frac_y, t) * horizontal[r + t][c];
        end
        prediction[r][c] = sum >>> 6;
      end
    end
  endfunction

  // bio offsets, from column and row 0
  function automatic void bio_offsets(input int p0 [18][18], input int p1 [18][18], input int width, input int height,
                                      output int offset [16][16]);
    longint gx0 [16][16];
    longint gx1 [16][16];
    longint gy0 [16][16];
    longint gy1 [16][16];
    longint tx [16][16];
    longint ty [16][16];
    longint di [16][16];
    longint s1;
    longint s2;
    longint s3;
    longint s5;
    longint s6;
    longint vx;
    longint vy;

    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        gx0[r][c] = longint'(p0[r + 1][c + 2] >>> 6) - longint'(p0[r + 1][c] >>> 6);
        gx1[r][c] = longint'(p1[r + 1][c + 2] >>> 6) - longint'(p1[r + 1][c] >>> 6);
        gy0[r][c] = longint'(p0[r + 2][c + 1] >>> 6) - longint'(p0[r][c + 1] >>> 6);
        gy1[r][c] = longint'(p1[r + 2][c + 1] >>> 6) - longint'(p1[r][c + 1] >>> 6);
        tx[r][c] = (gx0[r][c] + gx1[r][c]) >>> 1;
        ty[r][c] = (gy0[r][c] + gy1[r][c]) >>> 1;
        di[r][c] = longint'(p1[r + 1][c + 1] >>> 4) - longint'(p0[r + 1][c + 1] >>> 4);
      end
    end

    for (int block_row = 0; block_row < height; block_row += 4) begin
      for (int block_column = 0; block_column < width; block_column += 4) begin
        s1 = 0;
        s2 = 0;
        s3 = 0;
        s5 = 0;
        s6 = 0;
        for (int r = block_row; r < block_row + 4; r++) begin
          for (int c = block_column; c < block_column + 4; c++) begin
            s1 += tx[r][c] * tx[r][c];
            s2 += tx[r][c] * ty[r][c];
            s3 += tx[r][c] * di[r][c];
            s5 += ty[r][c] * ty[r][c];
            s6 += ty[r][c] * di[r][c];
          end
        end

        vx = 0;
        if (s1 > 0) begin
          vx = clip3(-32, 32, (-(s3 <<< 3)) >>> floor_log2(s1));
        end
        vy = 0;
        if (s5 > 0) begin
          vy = clip3(-32, 32, (-(s6 <<< 3) - vx * s2) >>> floor_log2(s5));
        end

        for (int r = block_row; r < block_row + 4; r++) begin
          for (int c = block_column; c < block_column + 4; c++) begin
            offset[r][c] = int'((vx * (gx0[r][c] - gx1[r][c]) + vy * (gy0[r][c] - gy1[r][c])) >>> 3);
          end
        end
      end
    end
  endfunction

  function automatic bit command_dropped(input command_t command);
    if (command.kind == 2'd2 || command.kind == 2'd3) return 1'b1;
    if (command.dir == 2'd0) return 1'b1;
    if (command.affine == 2'd3) return 1'b1;
    if (command.log2w_m3 > 3'd4 || command.log2h_m3 > 3'd4) return 1'b1;
    if (command.affine != 2'd0 && (command.log2w_m3 == 3'd0 || command.log2h_m3 == 3'd0)) return 1'b1;
    return 1'b0;
  endfunction

  // ctrl is the mc_clk side's copy at the time the first beat was taken
  function automatic summary_t expand_command(input command_t command, input int ctu_x, input int ctu_y,
                                              input logic [1:0] ctrl, input int block_number,
                                              ref request_t requests [$], ref beat_t beats [$]);
    summary_t summary;
    int block_width;
    int block_height;
    int block_x;
    int block_y;
    int piece_width;
    int piece_height;
    int pieces_across;
    int piece_count;
    int subblock_count;
    int subblock_width;
    int subblock_height;
    int border;
    bit bipred;
    bit is_affine;
    bit bio_on;
    bit bgc_on;
    int first_list;
    int last_list;
    int piece_x;
    int piece_y;
    int sub_x;
    int position_x;
    int position_y;
    int sub_y;
    int mv [2][4][2];
    int x0 [2][4];
    int y0 [2][4];
    int p0 [18][18];
    int p1 [18][18];
    int offset [16][16];
    int value;
    int bgc_term;
    int rounded0;
    int rounded1;
    int column;
    int group_count;
    longint dhx;
    longint dhy;
    longint dvx;
    longint dvy;
    beat_t beat;
    request_t request;
    bit first_beat_of_block;

    summary = '0;
    if (command_dropped(command)) begin
      summary.dropped = 1'b1;
      return summary;
    end

    block_width = 8 << command.log2w_m3;
    block_height = 8 << command.log2h_m3;
    block_x = ctu_x + 8 * int'(command.x8);
    block_y = ctu_y + 8 * int'(command.y8);
    piece_width = block_width < 16 ? block_width : 16;
    piece_height = block_height < 16 ? block_height : 16;
    pieces_across = block_width / piece_width;
    piece_count = pieces_across * (block_height / piece_height);
    is_affine = command.affine != 2'd0;
    bipred = command.dir == 2'd3;
    first_list = command.dir == 2'd2 ? 1 : 0;
    last_list = command.dir == 2'd1 ? 0 : 1;
    subblock_count = is_affine ? 4 : 1;
    subblock_width = is_affine ? 8 : piece_width;
    subblock_height = is_affine ? 8 : piece_height;
    border = is_affine ? 0 : 1;

    // selects
    bio_on = 1'b0;
    bgc_on = 1'b0;
    if (command.bio_sel && ctrl[0]) begin
      if (bipred && !is_affine) bio_on = 1'b1;
      else summary.ignored++;
    end
    if (command.bgc_sel && ctrl[1]) begin
      if (bipred && block_width * block_height >= 256) bgc_on = 1'b1;
      else summary.ignored++;
    end

    dhx = 0;
    dhy = 0;
    dvx = 0;
    dvy = 0;

    summary.pieces = 7'(piece_count);
    summary.subblocks = 9'(piece_count * subblock_count);
    first_beat_of_block = 1'b1;

    for (int piece = 0; piece < piece_count; piece++) begin
      piece_x = (piece % pieces_across) * piece_width;
      piece_y = (piece / pieces_across) * piece_height;

      // subblock vectors and windows
      for (int list = first_list; list <= last_list; list++) begin
        for (int k = 0; k < subblock_count; k++) begin
          sub_x = piece_x + (is_affine ? 8 * (k % 2) : 0);
          sub_y = piece_y + (is_affine ? 8 * (k / 2) : 0);
          if (is_affine) begin
            dhx = longint'(vector(command, list, 1, 0) - vector(command, list, 0, 0)) <<< (7 - (command.log2w_m3 + 3));
            dhy = longint'(vector(command, list, 1, 1) - vector(command, list, 0, 1)) <<< (7 - (command.log2w_m3 + 3));
            if (command.affine == 2'd1) begin
              dvx = -dhy;
              dvy = dhx;
            end else begin
              dvx = longint'(vector(command, list, 2, 0) - vector(command, list, 0, 0)) <<< (7 - (command.log2h_m3 + 3));
              dvy = longint'(vector(command, list, 2, 1) - vector(command, list, 0, 1)) <<< (7 - (command.log2h_m3 + 3));
            end
            // the corner subblocks take the control points, the others their centre
            if (sub_x == 0 && sub_y == 0) begin
              position_x = 0;
              position_y = 0;
            end else if (sub_x + 8 == block_width && sub_y == 0) begin
              position_x = block_width;
              position_y = 0;
            end else if (command.affine == 2'd2 && sub_x == 0 && sub_y + 8 == block_height) begin
              position_x = 0;
              position_y = block_height;
            end else begin
              position_x = sub_x + 4;
              position_y = sub_y + 4;
            end
            mv[list][k][0] = int'(clip3(-131072, 131071,
              round_shift((longint'(vector(command, list, 0, 0)) <<< 7) + dhx * position_x + dvx * position_y, 7)));
            mv[list][k][1] = int'(clip3(-131072, 131071,
              round_shift((longint'(vector(command, list, 0, 1)) <<< 7) + dhy * position_x + dvy * position_y, 7)));
          end else begin
            mv[list][k][0] = vector(command, list, 0, 0);
            mv[list][k][1] = vector(command, list, 0, 1);
          end
          x0[list][k] = block_x + sub_x + (mv[list][k][0] >>> 4) - 3 - border;
          y0[list][k] = block_y + sub_y + (mv[list][k][1] >>> 4) - 3 - border;
          request.data = request_word(x0[list][k], y0[list][k],
                                      list == 0 ? int'(command.ref_idx0) : int'(command.ref_idx1), list,
                                      subblock_height + 7 + 2 * border, subblock_width + 7 + 2 * border);
          request.block = 16'(block_number);
          request.piece = 6'(piece);
          request.subblock = 2'(k);
          requests.push_back(request);
        end
      end

      // beats of each subblock
      for (int k = 0; k < subblock_count; k++) begin
        sub_x = piece_x + (is_affine ? 8 * (k % 2) : 0);
        sub_y = piece_y + (is_affine ? 8 * (k / 2) : 0);
        predict(last_list, last_list == 0 ? int'(command.ref_idx0) : int'(command.ref_idx1),
                x0[last_list][k], y0[last_list][k], mv[last_list][k][0] & 15, mv[last_list][k][1] & 15,
                subblock_width, subblock_height, border, p1);
        if (bipred) begin
          predict(0, int'(command.ref_idx0), x0[0][k], y0[0][k], mv[0][k][0] & 15, mv[0][k][1] & 15,
                  subblock_width, subblock_height, border, p0);
        end
        for (int r = 0; r < 16; r++) begin
          for (int c = 0; c < 16; c++) begin
            offset[r][c] = 0;
          end
        end
        if (bio_on) begin
          bio_offsets(p0, p1, subblock_width, subblock_height, offset);
        end

        group_count = subblock_width / 4;
        for (int g = 0; g < group_count; g++) begin
          for (int r = 0; r < subblock_height; r++) begin
            beat.data = '0;
            for (int i = 0; i < 4; i++) begin
              column = 4 * g + i;
              if (bipred) begin
                rounded0 = int'(clip3(0, 1023, (longint'(p0[r + border][column + border]) + 8) >>> 4));
                rounded1 = int'(clip3(0, 1023, (longint'(p1[r + border][column + border]) + 8) >>> 4));
                if (bio_on) begin
                  value = int'(clip3(0, 1023, (longint'(p0[r + border][column + border]) + p1[r + border][column + border]
                                               + offset[r][column] + 16) >>> 5));
                end else begin
                  value = (rounded0 + rounded1 + 1) >>> 1;
                end
                if (bgc_on) begin
                  bgc_term = command.bgc_idx ? rounded0 - rounded1 : rounded1 - rounded0;
                  value = int'(clip3(0, 1023, value + (bgc_term >>> (int'(command.bgc_shift) + 1))));
                end
              end else begin
                value = int'(clip3(0, 1023, (longint'(p1[r + border][column + border]) + 8) >>> 4));
              end
              beat.data[10 * i +: 10] = 10'(value);
            end
            beat.data[46:40] = command.tag;
            beat.data[52:47] = 6'(piece);
            beat.data[56:53] = 4'((sub_y - piece_y) + r);
            beat.data[58:57] = 2'((sub_x - piece_x) / 4 + g);
            beat.data[59] = (piece == piece_count - 1) && (k == subblock_count - 1)
                            && (g == group_count - 1) && (r == subblock_height - 1);
            beat.block = 16'(block_number);
            beat.subblock = 2'(k);
            beat.subblock_first = (g == 0) && (r == 0);
            beat.block_first = first_beat_of_block;
            beat.piece_last = (k == subblock_count - 1) && (g == group_count - 1) && (r == subblock_height - 1);
            beat.bipred16 = bipred && block_width == 16 && block_height == 16;
            beat.affine = is_affine;
            beat.dir = command.dir;
            beat.affine_kind = command.affine;
            beat.bio_on = bio_on;
            beat.bgc_on = bgc_on;
            beat.log2w_m3 = command.log2w_m3;
            beat.log2h_m3 = command.log2h_m3;
            beats.push_back(beat);
            first_beat_of_block = 1'b0;
          end
        end
      end
    end
    return summary;
  endfunction

endpackage
