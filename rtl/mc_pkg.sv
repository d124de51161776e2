package mc_pkg;

  // sizes
  localparam int SAMPLE_BITS    = 10;
  localparam int ROW_SAMPLES    = 25;
  localparam int LANES          = 4;
  localparam int FILTER_COLUMNS = LANES + 2;
  localparam int HOR_BITS       = 16;
  localparam int PRED_BITS      = 17;
  localparam int MV_BITS        = 18;
  localparam int OUTPUT_DEPTH   = 32;

  // one window read pass, from the scheduler to the read sequencer
  typedef struct packed {
    logic       affine;
    logic       wide;
    logic       tall;
    logic       list_id;
    logic       bank;
    logic [5:0] base_addr;
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic       last_list;
    logic       bipred;
    logic       release_bank;
    logic       bio_on;
    logic       bgc_on;
    logic       bgc_idx;
    logic [1:0] bgc_shift;
    logic [6:0] tag;
    logic [5:0] piece;
    logic [1:0] subblock;
    logic       piece_last;
    logic       cu_last;
  } pass_t;

  // one row of predictions, from the interpolator to the gradient and BIO unit
  typedef struct packed {
    pass_t             pass;
    logic [1:0]        strip;
    logic signed [5:0] out_row;
    logic              strip_first;
    logic              strip_last;
    logic              pass_last;
  } row_info_t;

  // a select whose phase is not the integer position
  function automatic logic fractional_phase(input logic [4:0] select);
    return select[4] ? |select[3:2] : |select[3:0];
  endfunction

  // AVS3 luma filters: select bit 4 picks the quarter-sample table of translational blocks,
  // whose phase is the top two bits of the 1/16 fraction
  function automatic logic signed [7:0] filter_tap(input logic [4:0] select, input int unsigned tap);
    logic signed [7:0] table_row [8];
    if (select[4]) begin
      case (select[3:2])
        2'd0:    table_row = '{ 8'sd0,  8'sd0,  8'sd0,   8'sd64, 8'sd0,   8'sd0,   8'sd0,  8'sd0  };
        2'd1:    table_row = '{-8'sd1,  8'sd4, -8'sd10,  8'sd57, 8'sd19, -8'sd7,   8'sd3, -8'sd1  };
        2'd2:    table_row = '{-8'sd1,  8'sd4, -8'sd11,  8'sd40, 8'sd40, -8'sd11,  8'sd4, -8'sd1  };
        default: table_row = '{-8'sd1,  8'sd3, -8'sd7,   8'sd19, 8'sd57, -8'sd10,  8'sd4, -8'sd1  };
      endcase
    end else begin
      case (select[3:0])
        4'd0:    table_row = '{ 8'sd0,  8'sd0,  8'sd0,   8'sd64, 8'sd0,   8'sd0,   8'sd0,  8'sd0  };
        4'd1:    table_row = '{ 8'sd0,  8'sd1, -8'sd3,   8'sd63, 8'sd4,  -8'sd2,   8'sd1,  8'sd0  };
        4'd2:    table_row = '{-8'sd1,  8'sd2, -8'sd5,   8'sd62, 8'sd8,  -8'sd3,   8'sd1,  8'sd0  };
        4'd3:    table_row = '{-8'sd1,  8'sd3, -8'sd8,   8'sd60, 8'sd13, -8'sd4,   8'sd1,  8'sd0  };
        4'd4:    table_row = '{-8'sd1,  8'sd4, -8'sd10,  8'sd58, 8'sd17, -8'sd5,   8'sd1,  8'sd0  };
        4'd5:    table_row = '{-8'sd1,  8'sd4, -8'sd11,  8'sd52, 8'sd26, -8'sd8,   8'sd3, -8'sd1  };
        4'd6:    table_row = '{-8'sd1,  8'sd3, -8'sd9,   8'sd47, 8'sd31, -8'sd10,  8'sd4, -8'sd1  };
        4'd7:    table_row = '{-8'sd1,  8'sd4, -8'sd11,  8'sd45, 8'sd34, -8'sd10,  8'sd4, -8'sd1  };
        4'd8:    table_row = '{-8'sd1,  8'sd4, -8'sd11,  8'sd40, 8'sd40, -8'sd11,  8'sd4, -8'sd1  };
        4'd9:    table_row = '{-8'sd1,  8'sd4, -8'sd10,  8'sd34, 8'sd45, -8'sd11,  8'sd4, -8'sd1  };
        4'd10:   table_row = '{-8'sd1,  8'sd4, -8'sd10,  8'sd31, 8'sd47, -8'sd9,   8'sd3, -8'sd1  };
        4'd11:   table_row = '{-8'sd1,  8'sd3, -8'sd8,   8'sd26, 8'sd52, -8'sd11,  8'sd4, -8'sd1  };
        4'd12:   table_row = '{ 8'sd0,  8'sd1, -8'sd5,   8'sd17, 8'sd58, -8'sd10,  8'sd4, -8'sd1  };
        4'd13:   table_row = '{ 8'sd0,  8'sd1, -8'sd4,   8'sd13, 8'sd60, -8'sd8,   8'sd3, -8'sd1  };
        4'd14:   table_row = '{ 8'sd0,  8'sd1, -8'sd3,   8'sd8,  8'sd62, -8'sd5,   8'sd2, -8'sd1  };
        default: table_row = '{ 8'sd0,  8'sd1, -8'sd2,   8'sd4,  8'sd63, -8'sd3,   8'sd1,  8'sd0  };
      endcase
    end
    return table_row[tap[2:0]];
  endfunction

endpackage
