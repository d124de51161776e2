module mc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic port_enable
);

  logic sync_stage1;
  logic sync_stage2;

  // assertion and release both pass the two stages, so the logic sees the
  // reset only on clock edges; flops stay off the scan chains
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // scan mode hands the pin straight to the logic
  assign rst_n_out = scan_mode ? rst_n_in : sync_stage2;

  // ports close at once on the pin and open only with the logic
  assign port_enable = rst_n_in & rst_n_out;

endmodule
