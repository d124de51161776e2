`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;
  localparam real PERIOD_NS = 10.0;

  logic         mc_clk = 1'b0;
  logic         mc_rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         ref_req_valid;
  logic         ref_req_ready = 1'b0;
  logic [63:0]  ref_req_data;
  logic         ref_row_valid = 1'b0;
  logic         ref_row_ready;
  logic [255:0] ref_row_data = '0;
  logic         pred_valid;
  logic         pred_ready = 1'b0;
  logic [63:0]  pred_data;
  logic         pred_sched;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  banchory_mc dut (.*);

  // both clocks in phase at the shift rate
  always #(PERIOD_NS / 2) mc_clk = !mc_clk;
  always #(PERIOD_NS / 2) pclk = !pclk;

  int length [CHAINS];
  int longest;

  // chain lengths as the floorplan check traced them
  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    string clock;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    while ($fscanf(file, "chain %d clock %s length %d\n", chain, clock, chain_length) == 3) begin
      length[chain] = chain_length;
    end
    $fclose(file);
  end

  // random stream into every chain, sampled at the far end
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  logic [31:0] lfsr = 32'h1ACE_B00C;

  initial begin
    int errors;
    int polarity [CHAINS];
    #1;
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $fatal(1, "scan shift: chain %0d has no length", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    repeat (longest + EXTRA) begin
      @(negedge mc_clk);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0];
      sent.push_back(scan_in);
      @(posedge mc_clk);
      #1;
      seen.push_back(scan_out);
    end

    // bit t of scan_out is bit t - length of scan_in, once or always inverted
    errors = 0;
    foreach (length[chain]) begin
      polarity[chain] = -1;
      for (int t = length[chain]; t < sent.size(); t++) begin
        logic expected;
        logic actual;
        expected = sent[t - length[chain]][chain];
        actual = seen[t - 1][chain];
        if (actual !== 1'b0 && actual !== 1'b1) begin
          errors++;
          if (errors < 10) $display("scan shift: chain %0d cycle %0d reads %b", chain, t, actual);
          continue;
        end
        if (polarity[chain] < 0) begin
          polarity[chain] = int'(actual ^ expected);
        end else if ((actual ^ expected) != polarity[chain][0]) begin
          errors++;
          if (errors < 10) $display("scan shift: chain %0d cycle %0d reads %b, expected %b", chain, t, actual, expected ^ polarity[chain][0]);
        end
      end
      $display("scan shift: chain %0d, %0d flops, %s", chain, length[chain], polarity[chain] ? "inverted" : "not inverted");
    end

    if (errors == 0) begin
      $display("scan shift: PASS");
      $finish;
    end
    $error("scan shift: FAIL, %0d mismatches", errors);
    $finish;
  end

endmodule
