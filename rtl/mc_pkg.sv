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

  // AVS3 luma filter, 1/16 sample phases
  function automatic logic signed [6:0] filter_tap(input logic [3:0] phase, input int tap);
    logic signed [6:0] table_row [8];
    case (phase)
      4'd0:  table_row = '{ 7'sd0,  7'sd0,  7'sd0,   7'sd64, 7'sd0,   7'sd0,   7'sd0,  7'sd0  };
      4'd1:  table_row = '{ 7'sd0,  7'sd1, -7'sd3,   7'sd63, 7'sd4,  -7'sd2,   7'sd1,  7'sd0  };
      4'd2:  table_row = '{-7'sd1,  7'sd2, -7'sd5,   7'sd62, 7'sd8,  -7'sd3,   7'sd1,  7'sd0  };
      4'd3:  table_row = '{-7'sd1,  7'sd3, -7'sd8,   7'sd60, 7'sd13, -7'sd4,   7'sd1,  7'sd0  };
      4'd4:  table_row = '{-7'sd1,  7'sd4, -7'sd10,  7'sd58, 7'sd17, -7'sd5,   7'sd1,  7'sd0  };
      4'd5:  table_row = '{-7'sd1,  7'sd4, -7'sd11,  7'sd52, 7'sd26, -7'sd8,   7'sd3, -7'sd1  };
      4'd6:  table_row = '{-7'sd1,  7'sd3, -7'sd9,   7'sd47, 7'sd31, -7'sd10,  7'sd4, -7'sd1  };
      4'd7:  table_row = '{-7'sd1,  7'sd4, -7'sd11,  7'sd45, 7'sd34, -7'sd10,  7'sd4, -7'sd1  };
      4'd8:  table_row = '{-7'sd1,  7'sd4, -7'sd11,  7'sd40, 7'sd40, -7'sd11,  7'sd4, -7'sd1  };
      4'd9:  table_row = '{-7'sd1,  7'sd4, -7'sd10,  7'sd34, 7'sd45, -7'sd11,  7'sd4, -7'sd1  };
      4'd10: table_row = '{-7'sd1,  7'sd4, -7'sd10,  7'sd31, 7'sd47, -7'sd9,   7'sd3, -7'sd1  };
      4'd11: table_row = '{-7'sd1,  7'sd3, -7'sd8,   7'sd26, 7'sd52, -7'sd11,  7'sd4, -7'sd1  };
      4'd12: table_row = '{ 7'sd0,  7'sd1, -7'sd5,   7'sd17, 7'sd58, -7'sd10,  7'sd4, -7'sd1  };
      4'd13: table_row = '{ 7'sd0,  7'sd1, -7'sd4,   7'sd13, 7'sd60, -7'sd8,   7'sd3, -7'sd1  };
      4'd14: table_row = '{ 7'sd0,  7'sd1, -7'sd3,   7'sd8,  7'sd62, -7'sd5,   7'sd2, -7'sd1  };
      default: table_row = '{ 7'sd0, 7'sd1, -7'sd2,  7'sd4,  7'sd63, -7'sd3,   7'sd1,  7'sd0  };
    endcase
    return table_row[tap];
  endfunction

endpackage
