module mc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // asynchronous assertion, two-stage release; flops stay off the scan chains
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan mode hands the pin straight to the logic
  assign rst_n_out = scan_mode ? rst_n_in : sync_stage2;

endmodule
