--- a/rtl/banchory_mc.sv
+++ b/rtl/banchory_mc.sv
@@ -153,6 +153,7 @@
   logic               bank_release_bank;
   logic               piece_done;
   logic               scheduler_busy;
+  logic               rows_wait;
 
   mc_scheduler u_scheduler (
     .clk                (mc_clk),
@@ -208,7 +209,8 @@
     .bank_release_list  (bank_release_list),
     .bank_release_bank  (bank_release_bank),
     .piece_done         (piece_done),
-    .busy               (scheduler_busy)
+    .busy               (scheduler_busy),
+    .rows_wait          (rows_wait)
   );
 
   mc_affine_motion u_affine (
@@ -292,6 +294,7 @@
   logic                           gradient_busy;
   logic                           blend_pred_valid;
   logic                           blend_busy;
+  logic                           output_wait;
 
   mc_gradient_bio u_gradient_bio (
     .clk            (mc_clk),
@@ -330,11 +333,14 @@
     .pred_data      (pred_data),
     .beat_credit    (beat_credit),
     .piece_done     (piece_done),
-    .busy           (blend_busy)
+    .busy           (blend_busy),
+    .output_wait    (output_wait)
   );
 
   // registers
-  logic apb_pready_flop;
+  logic        apb_pready_flop;
+  logic [31:0] apb_prdata_flop;
+  logic [2:0]  revision_prdata;
 
   mc_registers u_registers (
     .pclk            (pclk),
@@ -345,7 +351,8 @@
     .apb_pwrite      (apb_pwrite),
     .apb_paddr       (apb_paddr),
     .apb_pwdata      (apb_pwdata),
-    .apb_prdata      (apb_prdata),
+    .apb_prdata      (apb_prdata_flop),
+    .revision_prdata (revision_prdata),
     .apb_pready      (apb_pready_flop),
     .apb_pslverr     (apb_pslverr),
     .clk             (mc_clk),
@@ -357,7 +364,9 @@
     .busy            (intake_busy | scheduler_busy | !window_idle | gradient_busy | blend_busy),
     .piece_done      (piece_done),
     .error_count     (error_count),
-    .ignored_count   (ignored_count)
+    .ignored_count   (ignored_count),
+    .rows_wait       (rows_wait),
+    .output_wait     (output_wait)
   );
 
   // valid and ready outputs are forced low while their domain is in reset
@@ -367,6 +376,9 @@
   assign pred_valid = blend_pred_valid & mc_port_enable;
   assign apb_pready = apb_pready_flop & apb_port_enable;
 
+  // the read data bits of metal revision 1 join the registered read data
+  assign apb_prdata = apb_prdata_flop | {29'd0, revision_prdata};
+
   // chains are stitched in layout
   assign scan_out = 8'd0;
 
--- a/rtl/mc_blend.sv
+++ b/rtl/mc_blend.sv
@@ -23,7 +23,8 @@
   output logic [63:0]                      pred_data,
   output logic                             beat_credit,
   output logic                             piece_done,
-  output logic                             busy
+  output logic                             busy,
+  output logic                             output_wait
 );
 
   localparam int BLOCKS = 3;
@@ -335,7 +336,8 @@
     .pred_data   (pred_data),
     .beat_credit (beat_credit),
     .piece_done  (piece_done),
-    .occupied    (fifo_occupied)
+    .occupied    (fifo_occupied),
+    .output_wait (output_wait)
   );
 
   always_ff @(posedge clk) begin
--- a/rtl/mc_output_fifo.sv
+++ b/rtl/mc_output_fifo.sv
@@ -13,7 +13,8 @@
   output logic [63:0] pred_data,
   output logic        beat_credit,
   output logic        piece_done,
-  output logic        occupied
+  output logic        occupied,
+  output logic        output_wait
 );
 
   localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);
@@ -80,6 +81,16 @@
     end
   end
 
+  // beat offered last cycle and not taken
+  logic pred_valid_last;
+
+  // no reset: the holding bit first samples output_wait two cycles after a reset ends, when this copy is clear
+  always_ff @(posedge clk) begin
+    pred_valid_last <= pred_valid;
+  end
+
+  assign output_wait = pred_valid_last & !beat_credit;
+
   // port register
 
   mc_clock_gate u_port_gate (
--- a/rtl/mc_register_bridge.sv
+++ b/rtl/mc_register_bridge.sv
@@ -11,6 +11,7 @@
   output logic        ctrl_ack,
   output logic        status_req,
   output logic [96:0] status_hold,
+  output logic [1:0]  wait_hold,
   input  logic        status_ack,
 
   output logic        ctrl_bio_enable,
@@ -20,7 +21,9 @@
   input  logic        busy,
   input  logic        piece_done,
   input  logic        error_count,
-  input  logic [1:0]  ignored_count
+  input  logic [1:0]  ignored_count,
+  input  logic        rows_wait,
+  input  logic        output_wait
 );
 
   logic apb_alive;
@@ -131,10 +134,20 @@
     status_hold <= {busy, errors, ignored, pieces};
   end
 
+  // stall levels, loaded with status_hold and like it without a reset, through an enable on the ungated
+  // clock, because the metal revision builds them from spare flops on the clock root
+  always_ff @(posedge clk) begin
+    if (status_load) begin
+      wait_hold <= {output_wait, rows_wait};
+    end
+  end
+
 `ifndef SYNTHESIS
   // checked in reset too, once a load has given the copy a value
   status_hold_at_load: assert property (@(posedge clk) !$past(status_load) && !$isunknown($past(status_hold))
                                         |-> status_hold === $past(status_hold));
+  wait_hold_at_load: assert property (@(posedge clk) !$past(status_load) && !$isunknown($past(wait_hold))
+                                      |-> wait_hold === $past(wait_hold));
 `endif
 
 endmodule
--- a/rtl/mc_registers.sv
+++ b/rtl/mc_registers.sv
@@ -10,6 +10,7 @@
   input  logic [31:0] apb_pwdata,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0] apb_prdata,
+  output logic [2:0]  revision_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
 
@@ -22,7 +23,9 @@
   input  logic        busy,
   input  logic        piece_done,
   input  logic        error_count,
-  input  logic [1:0]  ignored_count
+  input  logic [1:0]  ignored_count,
+  input  logic        rows_wait,
+  input  logic        output_wait
 );
 
   localparam logic [11:0] ADDR_ID         = 12'h000;
@@ -38,6 +41,7 @@
   logic        ctrl_ack;
   logic        status_req;
   logic [96:0] status_hold;
+  logic [1:0]  wait_hold;
   logic        status_ack;
   logic        mc_alive;
   logic        mc_up;
@@ -54,6 +58,7 @@
     .ctrl_ack        (ctrl_ack),
     .status_req      (status_req),
     .status_hold     (status_hold),
+    .wait_hold       (wait_hold),
     .status_ack      (status_ack),
     .ctrl_bio_enable (ctrl_bio_enable),
     .ctrl_bgc_enable (ctrl_bgc_enable),
@@ -61,7 +66,9 @@
     .busy            (busy),
     .piece_done      (piece_done),
     .error_count     (error_count),
-    .ignored_count   (ignored_count)
+    .ignored_count   (ignored_count),
+    .rows_wait       (rows_wait),
+    .output_wait     (output_wait)
   );
 
   // crossings into pclk
@@ -135,6 +142,7 @@
   logic [31:0] copy_pieces;
   logic [31:0] copy_ignored;
   logic [31:0] copy_errors;
+  logic [1:0]  copy_wait;
 
   assign status_capture = status_req_sync & !status_ack;
 
@@ -161,6 +169,15 @@
     end
   end
 
+  // stall level copies, loaded with copy_busy through an enable on the ungated pclk
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n | !mc_alive) begin
+      copy_wait <= 2'd0;
+    end else if (status_capture) begin
+      copy_wait <= wait_hold;
+    end
+  end
+
   // apb decode in the setup phase, response registered for the access phase
   logic        respond;
   logic        known;
@@ -223,4 +240,30 @@
     end
   end
 
+  // metal revision 1 adds ID bit 0 and STATUS bits 2:1 on flops of their own, because the apb_prdata
+  // flops keep their inputs, and the top joins the two at the port
+  logic [2:0] revision_data;
+
+  always_comb begin
+    revision_data = 3'd0;
+    case (apb_paddr)
+      ADDR_ID: begin
+        revision_data = 3'b001;
+      end
+      ADDR_STATUS: begin
+        revision_data = {copy_wait, 1'b0};
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n) begin
+      revision_prdata <= 3'd0;
+    end else begin
+      revision_prdata <= (respond & !apb_pwrite & !error) ? revision_data : 3'd0;
+    end
+  end
+
 endmodule
--- a/rtl/mc_scheduler.sv
+++ b/rtl/mc_scheduler.sv
@@ -62,7 +62,8 @@
   input  logic               bank_release_bank,
 
   input  logic               piece_done,
-  output logic               busy
+  output logic               busy,
+  output logic               rows_wait
 );
 
   typedef enum logic [2:0] {
@@ -356,6 +357,7 @@
 
   assign row_write_valid = row_taken;
   assign row_write_data = row_data;
+  assign rows_wait = rows_outstanding != 8'd0;
 
   // bank state per list: busy from allocation to release, written once all rows of the group are in
   always_ff @(posedge clk) begin
