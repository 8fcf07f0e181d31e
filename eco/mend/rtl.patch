diff -ruN a/rtl/apiary_mce.sv b/rtl/apiary_mce.sv
--- a/rtl/apiary_mce.sv
+++ b/rtl/apiary_mce.sv
@@ -74,6 +74,7 @@
   logic reset;
   logic port_reset;
   logic reg_reset;
+  logic reg_reset_on_clk;
 
   // sequencer to datapath
   mce_icfg_t icfg;
@@ -275,6 +276,12 @@
     .reset (reg_reset)
   );
 
+  mce_reset_sync u_reg_rst_clk_sync (
+    .clk   (clk),
+    .rst_n (reg_rst_n),
+    .reset (reg_reset_on_clk)
+  );
+
   // valids held low in core reset
   // The reset synchroniser asserts asynchronously, so these drop as soon as
   // rst_n falls, before the synchronous resets of the units take effect.
diff -ruN a/rtl/mce_regport.sv b/rtl/mce_regport.sv
--- a/rtl/mce_regport.sv
+++ b/rtl/mce_regport.sv
@@ -4,9 +4,10 @@
 // and waits for the synchronised acknowledge, then returns the read data with
 // a one-cycle reg_ack and drops request. The clk side performs the access on
 // mce_regs while its synchronised request is high, raises acknowledge when the
-// access is done and drops it once request has fallen. Only the handshake
-// flops and their synchronisers are reset, so a reset on either side never
-// disturbs the address, data or read data that the other side may be sampling.
+// access is done and drops it once request has fallen. Both sides of the
+// handshake are reset by the register-port reset alone, so the core reset can
+// never break its order. The core reset only stops the access in flight, which
+// then starts again, and repeats a write whose acknowledge was already up.
 
 module mce_regport (
   // register port, reg_clk
@@ -22,6 +23,7 @@
   // register block, clk
   input  logic        clk,
   input  logic        reset,
+  input  logic        reg_reset_on_clk,
   output logic        acc_valid,
   output logic        acc_we,
   output logic [9:0]  acc_addr,
@@ -43,6 +45,9 @@
   logic        in_flight;
   logic        dropped;
   logic        core_start;
+  logic        repeat_start;
+  logic        repeat_pending;
+  logic        repeating;
   logic [31:0] read_data;
 
   // reg_clk side
@@ -96,45 +101,71 @@
 
   mce_sync u_request_sync (
     .clk   (clk),
-    .reset (reset),
+    .reset (reg_reset_on_clk),
     .d     (request),
     .q     (request_seen)
   );
 
-  assign core_start = request_seen && !acknowledge && !in_flight;
+  // Nothing starts in the core reset. The repeat of a cut write goes first, so
+  // that a later access on the port lands after it.
+  assign core_start   = request_seen && !acknowledge && !in_flight && !repeat_pending && !reset;
+  assign repeat_start = repeat_pending && !in_flight && !reset;
 
   // An access whose request fell before it finished is marked dropped, so
   // that its late acc_done is never taken for the next request.
   always_ff @(posedge clk) begin
     if (reset) begin
-      acc_valid   <= 1'b0;
-      in_flight   <= 1'b0;
-      dropped     <= 1'b0;
-      acknowledge <= 1'b0;
+      acc_valid <= 1'b0;
+      in_flight <= 1'b0;
+      dropped   <= 1'b0;
+      repeating <= 1'b0;
     end else begin
-      acc_valid <= core_start;
+      acc_valid <= core_start || repeat_start;
 
-      if (core_start) begin
+      if (core_start || repeat_start) begin
         in_flight <= 1'b1;
       end else if (acc_done) begin
         in_flight <= 1'b0;
       end
 
+      if (repeat_start) begin
+        repeating <= 1'b1;
+      end else if (acc_done) begin
+        repeating <= 1'b0;
+      end
+
       if (acc_done) begin
         dropped <= 1'b0;
-      end else if (in_flight && !request_seen) begin
+      end else if (in_flight && !repeating && !request_seen) begin
         dropped <= 1'b1;
       end
+    end
+  end
 
-      if (!request_seen) begin
-        acknowledge <= 1'b0;
-      end else if (acc_done && !dropped) begin
-        acknowledge <= 1'b1;
+  // A write performed before the core reset, whose request is still up, may
+  // be acknowledged on reg_clk after the reset has cleared its register, so it
+  // is performed once more after the reset.
+  always_ff @(posedge clk) begin
+    if (reg_reset_on_clk) begin
+      repeat_pending <= 1'b0;
+    end else if (reset) begin
+      if ((acknowledge && request_seen && acc_we) || repeating) begin
+        repeat_pending <= 1'b1;
       end
+    end else if (repeat_start) begin
+      repeat_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reg_reset_on_clk || !request_seen) begin
+      acknowledge <= 1'b0;
+    end else if (acc_done && !dropped && !repeating && !reset) begin
+      acknowledge <= 1'b1;
     end
   end
 
-  assign acc_abort = dropped || !request_seen;
+  assign acc_abort = (dropped || !request_seen) && !repeating;
 
   // access fields, taken while the holding registers are stable
   always_ff @(posedge clk) begin
@@ -146,7 +177,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (acc_done) begin
+    if (acc_done && !repeating) begin
       read_data <= acc_rdata;
     end
   end
diff -ruN a/rtl/mce_seq.sv b/rtl/mce_seq.sv
--- a/rtl/mce_seq.sv
+++ b/rtl/mce_seq.sv
@@ -326,6 +326,7 @@
   logic [4:0]  back_slot;
   logic [2:0]  gap_count;
   logic        first_fault2;
+  logic        zero_shift;
   logic [5:0]  credits;
   logic        irq;
 
@@ -358,14 +359,15 @@
   assign history_next = history_index + 6'd1;
 
   // op2 fault inside the line that this step would read
-  // With shift2 = 0 the step needs none of that line, so it runs in full and the MVCL
-  // stops before the next step, where an operand 1 fault at the same byte wins.
+  // With equal offsets the step needs that line alone, so the MVCL stops before it,
+  // after the operand 1 check of the same step.
   logic cut;
   logic cut_partial;
-  logic window_fault;
+  logic cut_whole;
 
   assign cut         = is_mvcl && phase == PHASE_STEP && more2 && fetch_fault2 && read2_slot == fetch_fault2_slot;
   assign cut_partial = cut && shift2 != 5'd0;
+  assign cut_whole   = cut && zero_shift && mode == MODE_WINDOW;
 
   // operand 2 lines read in order, one read each
   logic streaming2;
@@ -509,6 +511,15 @@
             if (cut_partial) begin
               candidate.hi = 5'd31 - shift2;
             end
+
+            // Equal offsets need line j alone for step j. The window would hold it
+            // beside line j - 1 at shift 0, so the line goes to H2 and the step
+            // reads the history pair instead, with no line read ahead.
+            if (zero_shift) begin
+              target2        = TGT_H2;
+              candidate.adv2 = 1'b0;
+              candidate.src  = SRC_HISTORY;
+            end
           end
         endcase
       end
@@ -580,8 +591,8 @@
   // fault, operand 2 fault at the next byte, interrupt. An interrupt waits for step 0,
   // because the first line boundary after a misaligned start is the end of that step.
   assign stop_op1 = checks && entry1_valid && entry1_fault;
-  assign stop_op2 = checks && entry1_valid && !entry1_fault && ((first && first_fault2) || window_fault);
-  assign stop_irq = checks && entry1_valid && !entry1_fault && !first && !window_fault && irq;
+  assign stop_op2 = checks && entry1_valid && !entry1_fault && ((first && first_fault2) || cut_whole);
+  assign stop_irq = checks && entry1_valid && !entry1_fault && !first && !cut_whole && irq;
   assign stop     = state == STATE_RUN && (stop_op1 || stop_op2 || stop_irq);
 
   assign ready = !blocked
@@ -668,8 +679,8 @@
       history_below     <= 1'b0;
       back_slot         <= '0;
       gap_count         <= 3'd4;
-      window_fault      <= 1'b0;
       first_fault2      <= is_mvcl && !bytes2_zero && pcu_code2[0] != 3'd0;
+      zero_shift        <= offset2 == offset1;
       if (is_mvcl) begin
         pad_state <= pad_sum[32:5] != 28'd0 ? PAD_ALL : PAD_PART;
         pad_count <= pad_sum[32:5];
@@ -700,7 +711,7 @@
         load_index <= 1'b1;
       end else begin
         mode <= MODE_WINDOW;
-        if (offset2 >= offset1 && lines2 != 28'd0) begin
+        if (offset2 > offset1 && lines2 != 28'd0) begin
           phase <= PHASE_PRIME;
         end
       end
@@ -785,9 +796,6 @@
           if (is_mvcl) begin
             steps_done <= steps_done + 28'd1;
           end
-          if (cut) begin
-            window_fault <= 1'b1;
-          end
         end
 
         PHASE_GAP: begin
@@ -884,7 +892,7 @@
         fault_code <= pcu_code1[page_select1];
       end else if (stop_op2) begin
         end_code   <= END_OP2_XLATE;
-        fault_code <= window_fault ? fetch_fault2_code : pcu_code2[0];
+        fault_code <= cut_whole && !(first && first_fault2) ? fetch_fault2_code : pcu_code2[0];
       end else begin
         end_code <= END_INTERRUPTED;
       end
