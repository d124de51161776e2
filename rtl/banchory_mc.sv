module banchory_mc
  import mc_pkg::*;
(
  input  logic         mc_clk,
  input  logic         mc_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [63:0]  ref_req_data,

  input  logic         ref_row_valid,
  output logic         ref_row_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] ref_row_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [63:0]  pred_data,
  output logic         pred_sched,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // resets
  logic mc_reset_n;
  logic apb_reset_n;
  logic mc_port_enable;
  logic apb_port_enable;

  mc_reset_sync u_reset_mc (
    .clk         (mc_clk),
    .rst_n_in    (mc_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (mc_reset_n),
    .port_enable (mc_port_enable)
  );

  mc_reset_sync u_reset_apb (
    .clk         (pclk),
    .rst_n_in    (presetn),
    .scan_mode   (scan_mode),
    .rst_n_out   (apb_reset_n),
    .port_enable (apb_port_enable)
  );

  // command intake
  logic         intake_cmd_ready;
  logic         ctrl_bio_enable;
  logic         ctrl_bgc_enable;
  logic         ctrl_ready;
  logic         block_valid;
  logic         block_take;
  logic [13:0]  block_x;
  logic [13:0]  block_y;
  logic [2:0]   block_log2w;
  logic [2:0]   block_log2h;
  logic         block_list0;
  logic         block_list1;
  logic [3:0]   block_ref_idx0;
  logic [3:0]   block_ref_idx1;
  logic [1:0]   block_affine;
  logic         block_bio_on;
  logic         block_bgc_on;
  logic         block_bgc_idx;
  logic [1:0]   block_bgc_shift;
  logic [6:0]   block_tag;
  logic [215:0] block_vectors;
  logic         error_count;
  logic [1:0]   ignored_count;
  logic         intake_busy;

  mc_command_intake u_intake (
    .clk             (mc_clk),
    .rst_n           (mc_reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (intake_cmd_ready),
    .cmd_data        (cmd_data),
    .ctrl_bio_enable (ctrl_bio_enable),
    .ctrl_bgc_enable (ctrl_bgc_enable),
    .ctrl_ready      (ctrl_ready),
    .block_valid     (block_valid),
    .block_take      (block_take),
    .block_x         (block_x),
    .block_y         (block_y),
    .block_log2w     (block_log2w),
    .block_log2h     (block_log2h),
    .block_list0     (block_list0),
    .block_list1     (block_list1),
    .block_ref_idx0  (block_ref_idx0),
    .block_ref_idx1  (block_ref_idx1),
    .block_affine    (block_affine),
    .block_bio_on    (block_bio_on),
    .block_bgc_on    (block_bgc_on),
    .block_bgc_idx   (block_bgc_idx),
    .block_bgc_shift (block_bgc_shift),
    .block_tag       (block_tag),
    .block_vectors   (block_vectors),
    .error_count     (error_count),
    .ignored_count   (ignored_count),
    .busy            (intake_busy)
  );

  // scheduler and affine motion
  logic               affine_start;
  logic [2:0]         affine_log2w;
  logic [2:0]         affine_log2h;
  logic               affine_six_param;
  logic signed [MV_BITS-1:0] affine_v0x;
  logic signed [MV_BITS-1:0] affine_v0y;
  logic signed [MV_BITS-1:0] affine_v1x;
  logic signed [MV_BITS-1:0] affine_v1y;
  logic signed [MV_BITS-1:0] affine_v2x;
  logic signed [MV_BITS-1:0] affine_v2y;
  logic [6:0]         affine_sub_x;
  logic [6:0]         affine_sub_y;
  logic               affine_done;
  logic signed [MV_BITS-1:0] affine_mvx;
  logic signed [MV_BITS-1:0] affine_mvy;
  logic               scheduler_ref_req_valid;
  logic               scheduler_ref_row_ready;
  logic               row_write_valid;
  logic               row_write_list;
  logic               row_write_bank;
  logic [5:0]         row_write_addr;
  logic [249:0]       row_write_data;
  pass_t              pass;
  logic               pass_valid;
  logic               pass_ready;
  logic               bank_release_valid;
  logic               bank_release_list;
  logic               bank_release_bank;
  logic               piece_done;
  logic               scheduler_busy;

  mc_scheduler u_scheduler (
    .clk                (mc_clk),
    .rst_n              (mc_reset_n),
    .scan_en            (scan_en),
    .block_valid        (block_valid),
    .block_take         (block_take),
    .block_x            (block_x),
    .block_y            (block_y),
    .block_log2w        (block_log2w),
    .block_log2h        (block_log2h),
    .block_list0        (block_list0),
    .block_list1        (block_list1),
    .block_ref_idx0     (block_ref_idx0),
    .block_ref_idx1     (block_ref_idx1),
    .block_affine       (block_affine),
    .block_bio_on       (block_bio_on),
    .block_bgc_on       (block_bgc_on),
    .block_bgc_idx      (block_bgc_idx),
    .block_bgc_shift    (block_bgc_shift),
    .block_tag          (block_tag),
    .block_vectors      (block_vectors),
    .affine_start       (affine_start),
    .affine_log2w       (affine_log2w),
    .affine_log2h       (affine_log2h),
    .affine_six_param   (affine_six_param),
    .affine_v0x         (affine_v0x),
    .affine_v0y         (affine_v0y),
    .affine_v1x         (affine_v1x),
    .affine_v1y         (affine_v1y),
    .affine_v2x         (affine_v2x),
    .affine_v2y         (affine_v2y),
    .affine_sub_x       (affine_sub_x),
    .affine_sub_y       (affine_sub_y),
    .affine_done        (affine_done),
    .affine_mvx         (affine_mvx),
    .affine_mvy         (affine_mvy),
    .ref_req_valid      (scheduler_ref_req_valid),
    .ref_req_ready      (ref_req_ready),
    .ref_req_data       (ref_req_data),
    .ref_row_valid      (ref_row_valid),
    .ref_row_ready      (scheduler_ref_row_ready),
    .ref_row_data       (ref_row_data[249:0]),
    .row_write_valid    (row_write_valid),
    .row_write_list     (row_write_list),
    .row_write_bank     (row_write_bank),
    .row_write_addr     (row_write_addr),
    .row_write_data     (row_write_data),
    .pass               (pass),
    .pass_valid         (pass_valid),
    .pass_ready         (pass_ready),
    .bank_release_valid (bank_release_valid),
    .bank_release_list  (bank_release_list),
    .bank_release_bank  (bank_release_bank),
    .piece_done         (piece_done),
    .busy               (scheduler_busy)
  );

  mc_affine_motion u_affine (
    .clk         (mc_clk),
    .rst_n     (mc_reset_n),
    .scan_en   (scan_en),
    .start     (affine_start),
    .log2w     (affine_log2w),
    .log2h     (affine_log2h),
    .six_param (affine_six_param),
    .v0x       (affine_v0x),
    .v0y       (affine_v0y),
    .v1x       (affine_v1x),
    .v1y       (affine_v1y),
    .v2x       (affine_v2x),
    .v2y       (affine_v2y),
    .sub_x     (affine_sub_x),
    .sub_y     (affine_sub_y),
    .done      (affine_done),
    .mvx       (affine_mvx),
    .mvy       (affine_mvy)
  );

  // reference windows and read sequencer
  logic                                            beat_credit;
  logic                                            window_row_valid;
  row_info_t                                       window_row_info;
  logic [FILTER_COLUMNS-1:0][7:0][SAMPLE_BITS-1:0] taps;
  logic                                            window_idle;

  mc_reference_window u_window (
    .clk                (mc_clk),
    .rst_n              (mc_reset_n),
    .scan_en            (scan_en),
    .row_write_valid    (row_write_valid),
    .row_write_list     (row_write_list),
    .row_write_bank     (row_write_bank),
    .row_write_addr     (row_write_addr),
    .row_write_data     (row_write_data),
    .pass               (pass),
    .pass_valid         (pass_valid),
    .pass_ready         (pass_ready),
    .bank_release_valid (bank_release_valid),
    .bank_release_list  (bank_release_list),
    .bank_release_bank  (bank_release_bank),
    .beat_credit        (beat_credit),
    .pred_sched         (pred_sched),
    .row_valid          (window_row_valid),
    .row_info           (window_row_info),
    .taps               (taps),
    .idle               (window_idle)
  );

  // interpolation array
  logic                                     filter_row_valid;
  row_info_t                                filter_row_info;
  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] predictions;

  mc_interpolator u_interpolator (
    .clk         (mc_clk),
    .rst_n       (mc_reset_n),
    .scan_en     (scan_en),
    .taps_valid  (window_row_valid),
    .taps_info   (window_row_info),
    .taps        (taps),
    .row_valid   (filter_row_valid),
    .row_info    (filter_row_info),
    .predictions (predictions)
  );

  // gradients, refinement and blend
  logic                            sample_valid;
  row_info_t                      sample_info;
  logic [LANES-1:0][PRED_BITS-1:0] sample_p0;
  logic [LANES-1:0][PRED_BITS-1:0] sample_p1;
  logic [LANES-1:0][12:0]         sample_gx_diff;
  logic [LANES-1:0][12:0]         sample_gy_diff;
  logic                           flow_valid;
  logic signed [6:0]              flow_vx;
  logic signed [6:0]              flow_vy;
  logic                           gradient_busy;
  logic                           blend_pred_valid;
  logic                           blend_busy;

  mc_gradient_bio u_gradient_bio (
    .clk            (mc_clk),
    .rst_n          (mc_reset_n),
    .scan_en        (scan_en),
    .row_valid      (filter_row_valid),
    .row_info       (filter_row_info),
    .predictions    (predictions),
    .sample_valid   (sample_valid),
    .sample_info    (sample_info),
    .sample_p0      (sample_p0),
    .sample_p1      (sample_p1),
    .sample_gx_diff (sample_gx_diff),
    .sample_gy_diff (sample_gy_diff),
    .flow_valid     (flow_valid),
    .flow_vx        (flow_vx),
    .flow_vy        (flow_vy),
    .busy           (gradient_busy)
  );

  mc_blend u_blend (
    .clk            (mc_clk),
    .rst_n          (mc_reset_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_info    (sample_info),
    .sample_p0      (sample_p0),
    .sample_p1      (sample_p1),
    .sample_gx_diff (sample_gx_diff),
    .sample_gy_diff (sample_gy_diff),
    .flow_valid     (flow_valid),
    .flow_vx        (flow_vx),
    .flow_vy        (flow_vy),
    .pred_valid     (blend_pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .beat_credit    (beat_credit),
    .piece_done     (piece_done),
    .busy           (blend_busy)
  );

  // registers
  logic apb_pready_flop;

  mc_registers u_registers (
    .pclk            (pclk),
    .apb_rst_n       (apb_reset_n),
    .apb_up          (apb_port_enable),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready_flop),
    .apb_pslverr     (apb_pslverr),
    .clk             (mc_clk),
    .rst_n           (mc_reset_n),
    .scan_en         (scan_en),
    .ctrl_bio_enable (ctrl_bio_enable),
    .ctrl_bgc_enable (ctrl_bgc_enable),
    .ctrl_ready      (ctrl_ready),
    .busy            (intake_busy | scheduler_busy | !window_idle | gradient_busy | blend_busy),
    .piece_done      (piece_done),
    .error_count     (error_count),
    .ignored_count   (ignored_count)
  );

  // valid and ready outputs are forced low while their domain is in reset
  assign cmd_ready = intake_cmd_ready & mc_port_enable;
  assign ref_req_valid = scheduler_ref_req_valid & mc_port_enable;
  assign ref_row_ready = scheduler_ref_row_ready & mc_port_enable;
  assign pred_valid = blend_pred_valid & mc_port_enable;
  assign apb_pready = apb_pready_flop & apb_port_enable;

  // chains are stitched in layout
  assign scan_out = 8'd0;

endmodule
