--- a/tb/banchory_mc_tb.sv
+++ b/tb/banchory_mc_tb.sv
@@ -668,6 +668,80 @@
     end
   end
 
+  // metal revision registers
+  localparam logic [31:0] METAL_ID_VALUE = 32'h4D43_0101;
+  localparam logic [2:0]  STATUS_BUSY = 3'b001;
+  localparam logic [2:0]  STATUS_ROWS_WAIT = 3'b010;
+  localparam logic [2:0]  STATUS_OUTPUT_WAIT = 3'b100;
+  localparam realtime     STATUS_LAG_NS = 32 * 5.0;
+
+  // last times the ports showed each value of the wait bits
+  // the bits come from registers up to two mc_clk cycles behind the ports, so four cycles are added to the handshake lag
+  realtime rows_wait_low_time = 0.0;
+  realtime rows_wait_high_time = -1.0e9;
+  realtime output_wait_low_time = 0.0;
+  realtime output_wait_high_time = -1.0e9;
+  realtime status_clear_until = 0.0;
+
+  always @(posedge mc_clk) begin
+    if (pending_requests > 0) begin
+      rows_wait_high_time = $realtime;
+    end else begin
+      rows_wait_low_time = $realtime;
+    end
+    if (mc_rst_n && pred_valid && !pred_ready) begin
+      output_wait_high_time = $realtime;
+    end else begin
+      output_wait_low_time = $realtime;
+    end
+  end
+
+  // after either reset the copies read 0 until the first transfer, and STATUS can end with pslverr until the pclk
+  // side sees the mc_clk side up, so both are accepted for the lag and the 64-cycle replay bound after a release
+  always @(posedge mc_rst_n or posedge presetn) begin
+    status_clear_until = $realtime + STATUS_LAG_NS + 64 * period_ns;
+  end
+
+  function automatic realtime status_window_start();
+    return $realtime - STATUS_LAG_NS - 4 * period_ns;
+  endfunction
+
+  function automatic bit wait_bit_seen(input logic value, input realtime low_time, input realtime high_time);
+    if (value === 1'b1) begin
+      return high_time >= status_window_start();
+    end
+    return value === 1'b0 && low_time >= status_window_start();
+  endfunction
+
+  function automatic void check_status_read(input logic [31:0] data, input bit error);
+    if (error) begin
+      if (data !== 32'd0) begin
+        fail($sformatf("STATUS read ends with pslverr and data %h", data));
+      end
+      if (mc_rst_n && $realtime > status_clear_until) begin
+        fail("STATUS read ends with pslverr outside a reset of the mc_clk domain");
+      end
+      return;
+    end
+    if (data === 32'd0 && $realtime <= status_clear_until) begin
+      return;
+    end
+    if (data[31:3] !== '0) begin
+      fail($sformatf("STATUS reads %h, bits 31:3 set", data));
+    end
+    if (!wait_bit_seen(data[1], rows_wait_low_time, rows_wait_high_time)) begin
+      fail($sformatf("STATUS reads %h: rows_wait %b, but the rows of accepted requests were %0s in the last 32 pclk cycles",
+                     data, data[1], data[1] === 1'b1 ? "never outstanding" : "outstanding throughout"));
+    end
+    if (!wait_bit_seen(data[2], output_wait_low_time, output_wait_high_time)) begin
+      fail($sformatf("STATUS reads %h: output_wait %b, but a beat was %0s in the last 32 pclk cycles",
+                     data, data[2], data[2] === 1'b1 ? "never left waiting" : "waiting throughout"));
+    end
+    if ((data[1] === 1'b1 || data[2] === 1'b1) && data[0] !== 1'b1) begin
+      fail($sformatf("STATUS reads %h: a wait bit without busy", data));
+    end
+  endfunction
+
   // apb master
   logic [31:0] apb_random = 32'h1;
 
@@ -711,6 +785,9 @@
       if (!aborted && wait_cycles > 0 && pclk_since_release > 6) begin
         fail($sformatf("apb access to %h took %0d wait states", address, wait_cycles));
       end
+      if (!aborted && !write && address == ADDRESS_STATUS) begin
+        check_status_read(read_data, error);
+      end
     end
     apb_random = random_next(apb_random);
     @(negedge pclk);
@@ -939,7 +1016,7 @@
     check_error_read_data();
     apb_write_check(ADDRESS_CTRL, {30'd0, ctrl_value}, 1'b0);
     apb_read_check(ADDRESS_CTRL, {30'd0, ctrl_value}, 1'b0);
-    apb_read_check(ADDRESS_ID, ID_VALUE, 1'b0);
+    apb_read_check(ADDRESS_ID, METAL_ID_VALUE, 1'b0);
     replay_ctrl = ctrl_value;
     replay_pending = 1'b1;
   endtask
@@ -1161,7 +1238,7 @@
     logic [31:0] data;
 
     // read-only and unmapped addresses
-    apb_read_check(ADDRESS_ID, ID_VALUE, 1'b0);
+    apb_read_check(ADDRESS_ID, METAL_ID_VALUE, 1'b0);
     apb_read_check(ADDRESS_CTRL, 32'd3, 1'b0);
     apb_read_check(ADDRESS_RESETS, 32'd0, 1'b0);
     apb_write_check(ADDRESS_ID, 32'hFFFF_FFFF, 1'b1);
@@ -1177,7 +1254,7 @@
     apb_read_check(12'hFFC, 32'd0, 1'b1);
     apb_read_check(12'h002, 32'd0, 1'b1);
     apb_read_check(12'h104, 32'd0, 1'b1);
-    apb_read_check(ADDRESS_ID, ID_VALUE, 1'b0);
+    apb_read_check(ADDRESS_ID, METAL_ID_VALUE, 1'b0);
     apb_read_check(ADDRESS_CTRL, 32'd3, 1'b0);
     apb_read_check(ADDRESS_PIECES, 32'd0, 1'b0);
     apb_read_check(ADDRESS_CMD_ERRORS, 32'd0, 1'b0);
@@ -1202,11 +1279,13 @@
     command_queue.push_back(block_command(4, 4, 3, 0, 1'b1, 1'b0));
     wait_pclk_cycles(200);
     apb_read(ADDRESS_STATUS, data);
-    if (data !== 32'd1) begin
-      fail($sformatf("STATUS reads %h while a 128x128 block is in flight", data));
+    if (data[0] !== 1'b1 || data[2] !== 1'b0) begin
+      fail($sformatf("STATUS reads %h while a 128x128 block is in flight with pred_ready high", data));
     end
     wait_for_drain();
     check_counters();
+
+    run_metal_status();
   endtask
 
   task automatic run_reset_mc();
@@ -1339,6 +1418,8 @@
     end
     wait_for_drain();
     check_counters();
+
+    run_metal_mc_reset();
   endtask
 
   // full: a beat has waited at the port for a long time, nothing moves behind it and commands still wait
@@ -1465,7 +1546,7 @@
     fork
       begin
         apb_read_check(ADDRESS_CTRL, 32'd3, 1'b0);
-        apb_read_check(ADDRESS_ID, ID_VALUE, 1'b0);
+        apb_read_check(ADDRESS_ID, METAL_ID_VALUE, 1'b0);
       end
       while (replay_pending && cycle - release_cycle < 200) begin
         @(posedge mc_clk);
@@ -1534,6 +1615,432 @@
     end
     wait_for_drain();
     check_counters();
+
+    run_metal_apb_reset();
+  endtask
+
+  // a read that starts later than the lag after the condition began must show the value
+  task automatic wait_status(input logic [2:0] mask, input logic [2:0] value, input realtime since, input string condition);
+    logic [31:0] data;
+    realtime     started;
+    realtime     deadline;
+    int          reads;
+    bit          error;
+    bit          aborted;
+    deadline = since + STATUS_LAG_NS + 4 * period_ns;
+    reads = 0;
+    do begin
+      started = $realtime;
+      apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, aborted);
+      reads++;
+    end while (!(!error && !aborted && (data[2:0] & mask) === value) && started <= deadline);
+    if (error || aborted || (data[2:0] & mask) !== value) begin
+      fail($sformatf("STATUS reads %h (pslverr %b) %0.1f ns after %s, expected %b in bits %b",
+                     data, error, $realtime - since, condition, value, mask));
+    end else begin
+      $display("STATUS %h %0.1f ns after %s, read %0d times", data, $realtime - since, condition, reads);
+    end
+  endtask
+
+  task automatic hold_status(input logic [2:0] mask, input logic [2:0] value, input int count, input string condition);
+    logic [31:0] data;
+    int          misses;
+    misses = 0;
+    for (int n = 0; n < count; n++) begin
+      apb_read(ADDRESS_STATUS, data);
+      if ((data[2:0] & mask) !== value) begin
+        misses++;
+        fail($sformatf("STATUS reads %h while %s, expected %b in bits %b", data, condition, value, mask));
+      end
+    end
+    $display("STATUS held %b in bits %b for %0d of %0d reads while %s", value, mask, count - misses, count, condition);
+  endtask
+
+  task automatic wait_beat_waiting(output realtime since);
+    longint start;
+    start = cycle;
+    while (!(pred_valid && !pred_ready) && cycle - start < 5000) begin
+      @(posedge mc_clk);
+    end
+    if (!(pred_valid && !pred_ready)) begin
+      fail("no beat offered while pred_ready was held low");
+    end
+    since = $realtime;
+  endtask
+
+  // STATUS reads in one burst, each access phase followed at once by the next setup phase
+  task automatic status_read_burst(input int count, inout int reads, inout int rows_wait_reads);
+    int wait_cycles;
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDRESS_STATUS;
+    for (int n = 0; n < count; n++) begin
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      wait_cycles = 0;
+      do begin
+        @(posedge pclk);
+        wait_cycles++;
+      end while (!apb_pready && wait_cycles <= 16);
+      if (wait_cycles > 1) begin
+        fail($sformatf("STATUS read in a burst took %0d wait states", wait_cycles - 1));
+      end
+      check_status_read(apb_prdata, apb_pslverr);
+      if (apb_pslverr) begin
+        fail("STATUS read in a burst ends with pslverr");
+      end
+      reads++;
+      rows_wait_reads += int'(apb_prdata[1] === 1'b1);
+      @(negedge pclk);
+      apb_penable = 1'b0;
+    end
+    apb_psel = 1'b0;
+  endtask
+
+  localparam int IDLE_STARTS = 12;
+
+  task automatic run_metal_status();
+    logic [31:0] data;
+    bit          reading;
+    int          reads;
+    int          rows_wait_reads;
+    int          beats_before;
+    int          blocks_before;
+    longint      start;
+    realtime     since;
+
+    apb_read_check(ADDRESS_ID, METAL_ID_VALUE, 1'b0);
+    apb_read_check(ADDRESS_STATUS, 32'd0, 1'b0);
+
+    // rows of an accepted request withheld, then sent
+    row_gap_percent = 100;
+    command_queue.push_back(block_command(1, 1, 3, 0, 1'b1, 1'b0));
+    start = cycle;
+    while (pending_requests == 0 && cycle - start < 5000) begin
+      @(posedge mc_clk);
+    end
+    if (pending_requests == 0) begin
+      fail("no window request accepted while rows were withheld");
+    end
+    since = $realtime;
+    wait_status(3'b111, STATUS_ROWS_WAIT | STATUS_BUSY, since, "a window request was accepted and its rows withheld");
+    hold_status(3'b111, STATUS_ROWS_WAIT | STATUS_BUSY, 12, "window rows are withheld");
+    row_gap_percent = 0;
+    wait_for_drain();
+    wait_status(3'b111, 3'b000, $realtime, "the rows arrived and no request was outstanding");
+    check_counters();
+
+    // starts from idle with rows withheld and STATUS read throughout, each five mc_clk cycles later against the
+    // status transfer, so that busy and rows_wait often rise between the same two samples of it
+    reads = 0;
+    rows_wait_reads = 0;
+    reading = 1'b1;
+    fork
+      begin
+        for (int n = 0; n < IDLE_STARTS; n++) begin
+          wait_mc_cycles(5 * n);
+          row_gap_percent = 100;
+          command_queue.push_back(block_command(1, 1, 3, 0, 1'b0, 1'b0));
+          start = cycle;
+          while (pending_requests == 0 && cycle - start < 5000) begin
+            @(posedge mc_clk);
+          end
+          wait_mc_cycles(60);
+          row_gap_percent = 0;
+          wait_for_drain();
+        end
+        reading = 1'b0;
+      end
+      // back-to-back reads sample every other pclk edge, so they cannot miss a value that stands for two
+      while (reading) begin
+        status_read_burst(8, reads, rows_wait_reads);
+      end
+    join
+    if (rows_wait_reads < IDLE_STARTS) begin
+      fail($sformatf("rows_wait read 1 in %0d STATUS reads over %0d starts from idle with rows withheld", rows_wait_reads,
+                     IDLE_STARTS));
+    end
+    $display("%0d starts from idle: %0d STATUS reads, rows_wait 1 in %0d", IDLE_STARTS, reads, rows_wait_reads);
+    check_counters();
+
+    // pred_ready held low with a beat offered, then released
+    for (int n = 0; n < 8; n++) begin
+      command_queue.push_back(block_command(1, 1, 3, n % 3, 1'b1, 1'b1));
+    end
+    beats_before = beats_seen;
+    while (beats_seen - beats_before < 40) begin
+      @(posedge mc_clk);
+    end
+    force_ready_low = 1'b1;
+    wait_beat_waiting(since);
+    wait_status(STATUS_OUTPUT_WAIT | STATUS_BUSY, STATUS_OUTPUT_WAIT | STATUS_BUSY, since,
+                "a beat was offered with pred_ready held low");
+    hold_status(STATUS_OUTPUT_WAIT | STATUS_BUSY, STATUS_OUTPUT_WAIT | STATUS_BUSY, 12, "pred_ready is held low");
+    force_ready_low = 1'b0;
+    wait_for_drain();
+    wait_status(3'b111, 3'b000, $realtime, "pred_ready returned high and the stream drained");
+    check_counters();
+
+    // sustained stream with pred_ready high and STATUS read throughout
+    blocks_before = block_number;
+    previous_block_valid = 1'b0;
+    measure_throughput = 1'b1;
+    for (int n = 0; n < 40; n++) begin
+      case (n % 5)
+        0:       command_queue.push_back(block_command(1, 1, 3, 0, 1'b0, 1'b0));
+        1:       command_queue.push_back(block_command(1, 1, 3, 0, 1'b1, 1'b0));
+        2:       command_queue.push_back(block_command(1, 1, 3, 0, 1'b0, 1'b1));
+        3:       command_queue.push_back(block_command(2, 2, 3, 0, 1'b1, 1'b1));
+        default: command_queue.push_back(block_command(1, 1, 3, 1 + n % 2, 1'b0, 1'b1));
+      endcase
+    end
+    start = cycle;
+    reads = 0;
+    rows_wait_reads = 0;
+    reading = 1'b1;
+    fork
+      begin
+        wait_for_drain();
+        reading = 1'b0;
+      end
+      while (reading) begin
+        apb_read(ADDRESS_STATUS, data);
+        reads++;
+        if (data[2] !== 1'b0) begin
+          fail($sformatf("STATUS reads %h: output_wait set with pred_ready held high", data));
+        end
+        rows_wait_reads += int'(data[1] === 1'b1);
+      end
+    join
+    measure_throughput = 1'b0;
+    if (rows_wait_reads == 0) begin
+      fail($sformatf("rows_wait read 0 in all %0d STATUS reads of the sustained run", reads));
+    end
+    $display("sustained run: %0d blocks in %0d cycles, %0d STATUS reads, output_wait 0 in all, rows_wait 1 in %0d",
+             block_number - blocks_before, cycle - start, reads, rows_wait_reads);
+    check_counters();
+  endtask
+
+  // pred_ready low with a beat offered, and the rows of an accepted request withheld
+  task automatic hold_both_waits(input string condition);
+    longint  start;
+    realtime since;
+    force_ready_low = 1'b1;
+    row_gap_percent = 50;
+    for (int n = 0; n < 6; n++) begin
+      command_queue.push_back(block_command(1, 1, 3, n % 3, 1'b1, 1'b1));
+    end
+    start = cycle;
+    while (!(pred_valid && !pred_ready && (pending_requests > 1 || (pending_requests == 1 && head_rows_sent < 10)))
+           && cycle - start < 5000) begin
+      @(posedge mc_clk);
+    end
+    row_gap_percent = 100;
+    if (!(pred_valid && !pred_ready && pending_requests > 0)) begin
+      fail("no cycle with a beat waiting and the rows of a request outstanding");
+    end
+    since = $realtime;
+    $display("both waits from %0.3f ns: %0d requests in flight, %0d rows of the oldest sent, %0d beats expected",
+             since, pending_requests, head_rows_sent, expected_beats.size());
+    wait_status(3'b111, 3'b111, since, condition);
+    hold_status(3'b111, 3'b111, 4, condition);
+  endtask
+
+  task automatic end_both_waits();
+    force_ready_low = 1'b0;
+    row_gap_percent = 0;
+    wait_for_drain();
+    check_counters();
+  endtask
+
+  // copies that a reset fails to clear show only in a read set up in the pclk cycle after the pclk side sees the
+  // mc_clk side go down or come up, and only when no status transfer began just before mc_rst_n fell. So
+  // mc_rst_n falls in each of the six pclk cycles that a transfer repeats in, counted from the last release, and
+  // the reads start in each of three cycles, or five after presetn, whose first read has a wait state.
+  localparam int STATUS_TRANSFER_CYCLES = 6;
+  localparam int MC_READ_PHASES = 3;
+  localparam int APB_READ_PHASES = 5;
+
+  int pclk_since_mc_release;
+
+  always @(posedge pclk) begin
+    pclk_since_mc_release++;
+  end
+
+  always @(posedge mc_rst_n) begin
+    pclk_since_mc_release = 0;
+  end
+
+  task automatic run_metal_mc_reset();
+    hold_both_waits("a beat waited and window rows were withheld");
+    for (int phase = 0; phase < MC_READ_PHASES; phase++) begin
+      for (int offset = 0; offset < STATUS_TRANSFER_CYCLES; offset++) begin
+        metal_mc_reset(offset, phase);
+        hold_both_waits("a beat waited and window rows were withheld after mc_rst_n");
+      end
+    end
+    end_both_waits();
+  endtask
+
+  // mc_rst_n alone, with both wait bits set
+  task automatic metal_mc_reset(input int offset, input int phase);
+    logic [31:0] data;
+    bit          error;
+    bit          aborted;
+    bit          first_error;
+    logic [31:0] first_data;
+    realtime     release_time;
+    int          ready_cycles;
+    int          error_reads;
+
+    do begin
+      @(posedge pclk);
+    end while (pclk_since_mc_release % STATUS_TRANSFER_CYCLES != offset);
+    #0.3;
+    $display("mc_rst_n falls at %0.3f ns, pclk cycle %0d after the last release, with both waits held; reads from pclk cycle %0d",
+             $realtime, offset, phase + 1);
+    mc_rst_n = 1'b0;
+    reset_seen = 1'b1;
+    clear_model();
+
+    // reads across the assertion: one that starts within four pclk cycles may still succeed
+    wait_pclk_cycles(phase);
+    for (int n = 0; n < 4; n++) begin
+      apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, aborted);
+      if (aborted || (n > 0 && (!error || data !== 32'd0))) begin
+        fail($sformatf("STATUS read in mc_clk reset: pslverr %b data %h, expected pslverr 1 and data 0", error, data));
+      end
+    end
+    apb_read_check(ADDRESS_RESETS, 32'd1, 1'b0);
+    $display("STATUS in mc_clk reset: pslverr 1, data 0 from the second read on");
+
+    // release 0.3 ns after a pclk edge, the partners still stalled and no command sent
+    @(posedge pclk);
+    #0.3;
+    mc_rst_n = 1'b1;
+    release_time = $realtime;
+    replay_ctrl = mc_ctrl;
+    replay_pending = 1'b1;
+    ready_cycles = 0;
+    error_reads = 0;
+    fork
+      begin
+        while (!cmd_ready && ready_cycles < 200) begin
+          @(posedge mc_clk);
+          ready_cycles++;
+        end
+        if (ready_cycles > 64) begin
+          fail($sformatf("cmd_ready rose %0d cycles after mc_rst_n was released", ready_cycles));
+        end
+      end
+      begin
+        wait_pclk_cycles(phase);
+        apb_transfer(1'b0, ADDRESS_STATUS, '0, first_data, first_error, aborted);
+        if (aborted || first_data !== 32'd0) begin
+          fail($sformatf("first STATUS read after mc_rst_n: pslverr %b data %h, expected data 0", first_error, first_data));
+        end
+        $display("first STATUS read after mc_rst_n, setup in pclk cycle %0d: pslverr %b, data %h",
+                 phase + 1, first_error, first_data);
+        for (int n = 0; n < 12; n++) begin
+          apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, aborted);
+          error_reads += int'(error);
+          if (aborted || data !== 32'd0) begin
+            fail($sformatf("STATUS read %0.1f ns after mc_rst_n: pslverr %b data %h, expected data 0 with nothing in flight",
+                           $realtime - release_time, error, data));
+          end
+        end
+      end
+    join
+    $display("STATUS 0 in 13 reads after mc_rst_n, %0d of them with pslverr; cmd_ready %0d cycles after release",
+             error_reads + int'(first_error), ready_cycles);
+    apb_read_check(ADDRESS_RESETS, 32'd0, 1'b0);
+  endtask
+
+  // presetn alone, with both wait bits set and the stall kept through each reset
+  task automatic run_metal_apb_reset();
+    hold_both_waits("a beat waited and window rows were withheld");
+    for (int phase = 0; phase < APB_READ_PHASES; phase++) begin
+      metal_apb_reset(phase);
+    end
+    end_both_waits();
+  endtask
+
+  task automatic metal_apb_reset(input int phase);
+    logic [31:0] data;
+    bit          error;
+    bit          aborted;
+    bit          first_error;
+    logic [31:0] first_data;
+    realtime     release_time;
+    int          held_requests;
+    int          held_rows;
+    int          held_beats;
+
+    held_requests = pending_requests;
+    held_rows = head_rows_sent;
+    held_beats = expected_beats.size();
+    fork
+      while (presetn) begin
+        apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, aborted);
+      end
+      begin
+        wait_pclk_cycles(9);
+        #1.3;
+        presetn = 1'b0;
+        reset_seen = 1'b1;
+      end
+    join
+    wait_pclk_cycles(2);
+
+    // a STATUS access driven through presetn must not complete
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDRESS_STATUS;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    repeat (4) begin
+      @(posedge pclk);
+      if (apb_pready !== 1'b0) begin
+        fail($sformatf("STATUS access completed while presetn was low: pslverr %b data %h", apb_pslverr, apb_prdata));
+      end
+    end
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    wait_pclk_cycles(8);
+    if (!(pred_valid && !pred_ready) || pending_requests != held_requests || head_rows_sent != held_rows
+        || expected_beats.size() != held_beats) begin
+      fail($sformatf("the stall did not hold through presetn: beat waiting %b, %0d requests and %0d rows sent, were %0d and %0d",
+                     pred_valid && !pred_ready, pending_requests, head_rows_sent, held_requests, held_rows));
+    end
+
+    // release 1.1 ns after a pclk edge
+    @(posedge pclk);
+    #1.1;
+    presetn = 1'b1;
+    release_time = $realtime;
+    replay_ctrl = 2'b11;
+    replay_pending = 1'b1;
+    wait_pclk_cycles(phase);
+    apb_transfer(1'b0, ADDRESS_STATUS, '0, first_data, first_error, aborted);
+    if (aborted || !(first_data === 32'd0 || (!first_error && first_data === 32'd7))) begin
+      fail($sformatf("first STATUS read after presetn: pslverr %b data %h, expected data 0, or 7 without pslverr",
+                     first_error, first_data));
+    end
+    $display("first STATUS read after presetn, setup in pclk cycle %0d: pslverr %b, data %h", phase + 1, first_error,
+             first_data);
+    wait_status(3'b111, 3'b111, release_time, "presetn was released with both waits held");
+    hold_status(3'b111, 3'b111, 4, "both waits are held after presetn");
+  endtask
+
+  task automatic run_metal_reset();
+    apb_read_check(ADDRESS_ID, METAL_ID_VALUE, 1'b0);
+    run_metal_mc_reset();
+    run_metal_apb_reset();
   endtask
 
   // committed cases, each a set of files written by tests/generate_cases.sv
@@ -1708,6 +2215,8 @@
       "reset_mc": run_reset_mc();
       "reset_apb": run_reset_apb();
       "cases": run_cases();
+      "metal_status": run_metal_status();
+      "metal_reset": run_metal_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
