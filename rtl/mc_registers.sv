module mc_registers (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_up,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ctrl_bio_enable,
  output logic        ctrl_bgc_enable,
  output logic        ctrl_ready,
  input  logic        busy,
  input  logic        piece_done,
  input  logic        error_count,
  input  logic [1:0]  ignored_count
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_PIECES     = 12'h00C;
  localparam logic [11:0] ADDR_IGNORED    = 12'h010;
  localparam logic [11:0] ADDR_CMD_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_RESETS     = 12'h018;

  logic        ctrl_req;
  logic [1:0]  ctrl_hold;
  logic        ctrl_ack;
  logic        status_req;
  logic [96:0] status_hold;
  logic        status_ack;
  logic        mc_alive;
  logic        mc_up;

  mc_register_bridge u_bridge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .apb_up          (apb_up),
    .mc_alive        (mc_alive),
    .mc_up           (mc_up),
    .ctrl_req        (ctrl_req),
    .ctrl_hold       (ctrl_hold),
    .ctrl_ack        (ctrl_ack),
    .status_req      (status_req),
    .status_hold     (status_hold),
    .status_ack      (status_ack),
    .ctrl_bio_enable (ctrl_bio_enable),
    .ctrl_bgc_enable (ctrl_bgc_enable),
    .ctrl_ready      (ctrl_ready),
    .busy            (busy),
    .piece_done      (piece_done),
    .error_count     (error_count),
    .ignored_count   (ignored_count)
  );

  // crossings into pclk
  logic ctrl_ack_sync;
  logic status_req_sync;

  mc_sync_bit #(.RESET_VALUE(1'b0)) u_mc_alive_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (mc_up),
    .data_out (mc_alive)
  );

  // reset value 1 makes the sender wait for the true acknowledge after a reset
  mc_sync_bit #(.RESET_VALUE(1'b1)) u_ctrl_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (ctrl_ack),
    .data_out (ctrl_ack_sync)
  );

  mc_sync_bit #(.RESET_VALUE(1'b0)) u_status_req_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (status_req),
    .data_out (status_req_sync)
  );

  // control register
  logic [1:0] ctrl;
  logic       write_ctrl;
  logic       write_pending;
  logic       mc_alive_last;
  logic       ctrl_pending;
  logic       ctrl_load;

  assign write_ctrl = apb_psel & apb_penable & apb_pready & write_pending;
  assign ctrl_load = ctrl_pending & !ctrl_req & !ctrl_ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ctrl <= 2'b11;
    end else if (write_ctrl) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  // control send; a reset of either side ends in a replay
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      mc_alive_last <= 1'b0;
      ctrl_pending <= 1'b1;
      ctrl_req <= 1'b0;
      ctrl_hold <= 2'b11;
    end else begin
      mc_alive_last <= mc_alive;
      ctrl_pending <= (ctrl_pending & !ctrl_load) | write_ctrl | (mc_alive & !mc_alive_last);
      if (ctrl_load) begin
        ctrl_req <= 1'b1;
        ctrl_hold <= ctrl;
      end else if (ctrl_ack_sync) begin
        ctrl_req <= 1'b0;
      end
    end
  end

  // status receive; copies read 0 while the mc_clk side is in reset
  logic        status_capture;
  logic        status_clk;
  logic        copy_busy;
  logic [31:0] copy_pieces;
  logic [31:0] copy_ignored;
  logic [31:0] copy_errors;

  assign status_capture = status_req_sync & !status_ack;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  mc_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_capture | !mc_alive | !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!apb_rst_n | !mc_alive) begin
      {copy_busy, copy_errors, copy_ignored, copy_pieces} <= 97'd0;
    end else begin
      {copy_busy, copy_errors, copy_ignored, copy_pieces} <= status_hold;
    end
  end

  // apb decode in the setup phase, response registered for the access phase
  logic        respond;
  logic        known;
  logic        mc_side;
  logic        error;
  logic [31:0] read_data;

  // an access that starts in the first two pclk cycles after presetn is released gets up to two wait states
  assign respond = apb_psel & !(apb_penable & apb_pready);

  always_comb begin
    known = 1'b1;
    mc_side = 1'b0;
    read_data = 32'd0;
    case (apb_paddr)
      ADDR_ID: begin
        read_data = 32'h4D43_0100;
      end
      ADDR_CTRL: begin
        read_data = {30'd0, ctrl};
      end
      ADDR_STATUS: begin
        mc_side = 1'b1;
        read_data = {31'd0, copy_busy};
      end
      ADDR_PIECES: begin
        mc_side = 1'b1;
        read_data = copy_pieces;
      end
      ADDR_IGNORED: begin
        mc_side = 1'b1;
        read_data = copy_ignored;
      end
      ADDR_CMD_ERRORS: begin
        mc_side = 1'b1;
        read_data = copy_errors;
      end
      ADDR_RESETS: begin
        read_data = {31'd0, !mc_alive};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign error = !known | (apb_pwrite & (apb_paddr != ADDR_CTRL)) | (!apb_pwrite & mc_side & !mc_alive);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      write_pending <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond & error;
      apb_prdata <= (respond & !apb_pwrite & !error) ? read_data : 32'd0;
      write_pending <= respond & apb_pwrite & !error;
    end
  end

endmodule
