module mc_register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_up,
  input  logic        mc_alive,
  output logic        mc_up,

  input  logic        ctrl_req,
  input  logic [1:0]  ctrl_hold,
  output logic        ctrl_ack,
  output logic        status_req,
  output logic [96:0] status_hold,
  input  logic        status_ack,

  output logic        ctrl_bio_enable,
  output logic        ctrl_bgc_enable,
  output logic        ctrl_ready,

  input  logic        busy,
  input  logic        piece_done,
  input  logic        error_count,
  input  logic [1:0]  ignored_count
);

  logic apb_alive;
  logic mc_alive_sync;
  logic ctrl_req_sync;
  logic status_ack_sync;

  mc_sync_bit #(.RESET_VALUE(1'b0)) u_apb_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apb_up),
    .data_out (apb_alive)
  );

  // the apb side must see the reset before the domain counts as up, however short the reset was
  mc_sync_bit #(.RESET_VALUE(1'b1)) u_mc_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mc_alive),
    .data_out (mc_alive_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_up <= 1'b0;
    end else if (!mc_alive_sync) begin
      mc_up <= 1'b1;
    end
  end

  // reset values 1 drop a transfer that was under way before a reset, the replay follows it
  mc_sync_bit #(.RESET_VALUE(1'b1)) u_ctrl_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ctrl_req),
    .data_out (ctrl_req_sync)
  );

  // reset value 1 makes the loop wait for the true acknowledge after a reset
  mc_sync_bit #(.RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  // control receive; a transfer seen while the apb side is in reset is acknowledged and dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_ack <= 1'b1;
      ctrl_ready <= 1'b0;
      ctrl_bio_enable <= 1'b1;
      ctrl_bgc_enable <= 1'b1;
    end else begin
      ctrl_ack <= ctrl_req_sync;
      if (!apb_alive) begin
        ctrl_ready <= 1'b0;
      end else if (ctrl_req_sync & !ctrl_ack) begin
        ctrl_ready <= 1'b1;
        ctrl_bio_enable <= ctrl_hold[0];
        ctrl_bgc_enable <= ctrl_hold[1];
      end
    end
  end

  // counters
  logic [31:0] pieces;
  logic [31:0] ignored;
  logic [31:0] errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pieces <= 32'd0;
      ignored <= 32'd0;
      errors <= 32'd0;
    end else begin
      pieces <= pieces + {31'd0, piece_done};
      ignored <= ignored + {30'd0, ignored_count};
      errors <= errors + {31'd0, error_count};
    end
  end

  // status send, repeated without pause
  logic status_load;
  logic hold_clk;

  assign status_load = !status_req & !status_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  mc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // no reset: the pclk side may still be capturing when mc_rst_n falls, so the copy changes only at a load
  always_ff @(posedge hold_clk) begin
    status_hold <= {busy, errors, ignored, pieces};
  end

`ifndef SYNTHESIS
  // checked in reset too, once a load has given the copy a value
  status_hold_at_load: assert property (@(posedge clk) !$past(status_load) && !$isunknown($past(status_hold))
                                        |-> status_hold === $past(status_hold));
`endif

endmodule
