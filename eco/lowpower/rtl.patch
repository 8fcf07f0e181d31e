diff -ruN a/rtl/apiary_mce.sv b/rtl/apiary_mce.sv
--- a/rtl/apiary_mce.sv
+++ b/rtl/apiary_mce.sv
@@ -193,6 +193,10 @@
   logic stbuf_st_valid;
 
   // operand and store buffer macros
+  logic         op1_buf0_clock_enable;
+  logic         op1_buf1_clock_enable;
+  logic         op2_buf0_clock_enable;
+  logic         op2_buf1_clock_enable;
   logic         op1_buf0_ce;
   logic         op1_buf0_we;
   logic [5:0]   op1_buf0_addr;
@@ -321,52 +325,56 @@
   mce_opbuf #(
     .OPERAND (1)
   ) u_op1 (
-    .rt_valid    (return_valid),
-    .rt_tag      (return_tag),
-    .rt_data     (return_data),
-    .rd          (op1_rd),
-    .flush       (op_flush),
-    .slot_valid  (op1_slot_valid),
-    .rd_ready    (op1_rd_ready),
-    .line        (op1_line),
-    .line_valid  (op1_line_valid),
-    .line_target (op1_line_target),
-    .ram0_ce     (op1_buf0_ce),
-    .ram0_we     (op1_buf0_we),
-    .ram0_addr   (op1_buf0_addr),
-    .ram0_wdata  (op1_buf0_wdata),
-    .ram0_rdata  (op1_buf0_rdata),
-    .ram1_ce     (op1_buf1_ce),
-    .ram1_we     (op1_buf1_we),
-    .ram1_addr   (op1_buf1_addr),
-    .ram1_wdata  (op1_buf1_wdata),
-    .ram1_rdata  (op1_buf1_rdata),
+    .rt_valid          (return_valid),
+    .rt_tag            (return_tag),
+    .rt_data           (return_data),
+    .rd                (op1_rd),
+    .flush             (op_flush),
+    .slot_valid        (op1_slot_valid),
+    .rd_ready          (op1_rd_ready),
+    .line              (op1_line),
+    .line_valid        (op1_line_valid),
+    .line_target       (op1_line_target),
+    .ram0_clock_enable (op1_buf0_clock_enable),
+    .ram1_clock_enable (op1_buf1_clock_enable),
+    .ram0_ce           (op1_buf0_ce),
+    .ram0_we           (op1_buf0_we),
+    .ram0_addr         (op1_buf0_addr),
+    .ram0_wdata        (op1_buf0_wdata),
+    .ram0_rdata        (op1_buf0_rdata),
+    .ram1_ce           (op1_buf1_ce),
+    .ram1_we           (op1_buf1_we),
+    .ram1_addr         (op1_buf1_addr),
+    .ram1_wdata        (op1_buf1_wdata),
+    .ram1_rdata        (op1_buf1_rdata),
     .*
   );
 
   mce_opbuf #(
     .OPERAND (2)
   ) u_op2 (
-    .rt_valid    (return_valid),
-    .rt_tag      (return_tag),
-    .rt_data     (return_data),
-    .rd          (op2_rd),
-    .flush       (op_flush),
-    .slot_valid  (op2_slot_valid),
-    .rd_ready    (op2_rd_ready),
-    .line        (op2_line),
-    .line_valid  (op2_line_valid),
-    .line_target (op2_line_target),
-    .ram0_ce     (op2_buf0_ce),
-    .ram0_we     (op2_buf0_we),
-    .ram0_addr   (op2_buf0_addr),
-    .ram0_wdata  (op2_buf0_wdata),
-    .ram0_rdata  (op2_buf0_rdata),
-    .ram1_ce     (op2_buf1_ce),
-    .ram1_we     (op2_buf1_we),
-    .ram1_addr   (op2_buf1_addr),
-    .ram1_wdata  (op2_buf1_wdata),
-    .ram1_rdata  (op2_buf1_rdata),
+    .rt_valid          (return_valid),
+    .rt_tag            (return_tag),
+    .rt_data           (return_data),
+    .rd                (op2_rd),
+    .flush             (op_flush),
+    .slot_valid        (op2_slot_valid),
+    .rd_ready          (op2_rd_ready),
+    .line              (op2_line),
+    .line_valid        (op2_line_valid),
+    .line_target       (op2_line_target),
+    .ram0_clock_enable (op2_buf0_clock_enable),
+    .ram1_clock_enable (op2_buf1_clock_enable),
+    .ram0_ce           (op2_buf0_ce),
+    .ram0_we           (op2_buf0_we),
+    .ram0_addr         (op2_buf0_addr),
+    .ram0_wdata        (op2_buf0_wdata),
+    .ram0_rdata        (op2_buf0_rdata),
+    .ram1_ce           (op2_buf1_ce),
+    .ram1_we           (op2_buf1_we),
+    .ram1_addr         (op2_buf1_addr),
+    .ram1_wdata        (op2_buf1_wdata),
+    .ram1_rdata        (op2_buf1_rdata),
     .*
   );
 
@@ -396,68 +404,82 @@
 
   // operand and store buffer macros
   mce_sram_64x256 u_op1_buf0 (
-    .clk   (clk),
-    .ce    (op1_buf0_ce),
-    .we    (op1_buf0_we),
-    .addr  (op1_buf0_addr),
-    .wdata (op1_buf0_wdata),
-    .rdata (op1_buf0_rdata)
+    .clk          (clk),
+    .clock_enable (op1_buf0_clock_enable),
+    .scan_en      (scan_en),
+    .ce           (op1_buf0_ce),
+    .we           (op1_buf0_we),
+    .addr         (op1_buf0_addr),
+    .wdata        (op1_buf0_wdata),
+    .rdata        (op1_buf0_rdata)
   );
 
   mce_sram_64x256 u_op1_buf1 (
-    .clk   (clk),
-    .ce    (op1_buf1_ce),
-    .we    (op1_buf1_we),
-    .addr  (op1_buf1_addr),
-    .wdata (op1_buf1_wdata),
-    .rdata (op1_buf1_rdata)
+    .clk          (clk),
+    .clock_enable (op1_buf1_clock_enable),
+    .scan_en      (scan_en),
+    .ce           (op1_buf1_ce),
+    .we           (op1_buf1_we),
+    .addr         (op1_buf1_addr),
+    .wdata        (op1_buf1_wdata),
+    .rdata        (op1_buf1_rdata)
   );
 
   mce_sram_64x256 u_op2_buf0 (
-    .clk   (clk),
-    .ce    (op2_buf0_ce),
-    .we    (op2_buf0_we),
-    .addr  (op2_buf0_addr),
-    .wdata (op2_buf0_wdata),
-    .rdata (op2_buf0_rdata)
+    .clk          (clk),
+    .clock_enable (op2_buf0_clock_enable),
+    .scan_en      (scan_en),
+    .ce           (op2_buf0_ce),
+    .we           (op2_buf0_we),
+    .addr         (op2_buf0_addr),
+    .wdata        (op2_buf0_wdata),
+    .rdata        (op2_buf0_rdata)
   );
 
   mce_sram_64x256 u_op2_buf1 (
-    .clk   (clk),
-    .ce    (op2_buf1_ce),
-    .we    (op2_buf1_we),
-    .addr  (op2_buf1_addr),
-    .wdata (op2_buf1_wdata),
-    .rdata (op2_buf1_rdata)
+    .clk          (clk),
+    .clock_enable (op2_buf1_clock_enable),
+    .scan_en      (scan_en),
+    .ce           (op2_buf1_ce),
+    .we           (op2_buf1_we),
+    .addr         (op2_buf1_addr),
+    .wdata        (op2_buf1_wdata),
+    .rdata        (op2_buf1_rdata)
   );
 
   mce_sram_64x256 u_st_buf0 (
-    .clk   (clk),
-    .ce    (st_buf0_ce),
-    .we    (st_buf0_we),
-    .addr  (st_buf0_addr),
-    .wdata (st_buf0_wdata),
-    .rdata (st_buf0_rdata)
+    .clk          (clk),
+    .clock_enable (st_buf0_ce),
+    .scan_en      (scan_en),
+    .ce           (st_buf0_ce),
+    .we           (st_buf0_we),
+    .addr         (st_buf0_addr),
+    .wdata        (st_buf0_wdata),
+    .rdata        (st_buf0_rdata)
   );
 
   mce_sram_64x256 u_st_buf1 (
-    .clk   (clk),
-    .ce    (st_buf1_ce),
-    .we    (st_buf1_we),
-    .addr  (st_buf1_addr),
-    .wdata (st_buf1_wdata),
-    .rdata (st_buf1_rdata)
+    .clk          (clk),
+    .clock_enable (st_buf1_ce),
+    .scan_en      (scan_en),
+    .ce           (st_buf1_ce),
+    .we           (st_buf1_we),
+    .addr         (st_buf1_addr),
+    .wdata        (st_buf1_wdata),
+    .rdata        (st_buf1_rdata)
   );
 
   // translate table replicas
   for (genvar lane = 0; lane < LANES; lane++) begin : u_table
     mce_sram_256x32 u_ram (
-      .clk   (clk),
-      .ce    (table_ce[lane]),
-      .we    (table_we),
-      .addr  (table_addr[lane]),
-      .wdata (table_wdata),
-      .rdata (table_rdata[lane])
+      .clk          (clk),
+      .clock_enable (table_ce[lane]),
+      .scan_en      (scan_en),
+      .ce           (table_ce[lane]),
+      .we           (table_we),
+      .addr         (table_addr[lane]),
+      .wdata        (table_wdata),
+      .rdata        (table_rdata[lane])
     );
   end
 
diff -ruN a/rtl/mce_align.sv b/rtl/mce_align.sv
--- a/rtl/mce_align.sv
+++ b/rtl/mce_align.sv
@@ -181,17 +181,41 @@
   logic [255:0] cur2;
   logic [255:0] prev2;
 
-  always_ff @(posedge clk) begin
-    if (step_d3.adv1) begin
-      prev1 <= cur1;
-      cur1  <= op1_line;
-    end
-    if (step_d3.adv2) begin
-      prev2 <= cur2;
-      cur2  <= op2_line;
-    end
+  logic window1_clk;
+  logic window2_clk;
+  logic window1_enable;
+  logic window2_enable;
+
+  assign window1_enable = step_d3.adv1;
+  assign window2_enable = step_d3.adv2;
+
+  mce_clock_gate u_window1_gate (
+    .clk         (clk),
+    .enable      (window1_enable),
+    .test_enable (scan_en),
+    .gated_clk   (window1_clk)
+  );
+
+  mce_clock_gate u_window2_gate (
+    .clk         (clk),
+    .enable      (window2_enable),
+    .test_enable (scan_en),
+    .gated_clk   (window2_clk)
+  );
+
+  always_ff @(posedge window1_clk) begin
+    prev1 <= cur1;
+    cur1  <= op1_line;
   end
 
+  always_ff @(posedge window2_clk) begin
+    prev2 <= cur2;
+    cur2  <= op2_line;
+  end
+
+  assert property (@(posedge clk) !step_d3.adv1 |-> !window1_enable);
+  assert property (@(posedge clk) !step_d3.adv2 |-> !window2_enable);
+
   // history and base registers
   logic [255:0] h1;
   logic [255:0] h2;
@@ -239,11 +263,27 @@
   always_ff @(posedge clk) begin
     h1 <= h1_take_merge ? merge_next : h1_other;
     h2 <= h2_take_merge ? merge_next : h2_other;
-    if (op2_to_base) begin
-      base <= op2_line;
-    end
   end
 
+  // base register
+  logic base_clk;
+  logic base_enable;
+
+  assign base_enable = op2_to_base;
+
+  mce_clock_gate u_base_gate (
+    .clk         (clk),
+    .enable      (base_enable),
+    .test_enable (scan_en),
+    .gated_clk   (base_clk)
+  );
+
+  always_ff @(posedge base_clk) begin
+    base <= op2_line;
+  end
+
+  assert property (@(posedge clk) !op2_line_valid |-> !base_enable);
+
   assign align_base = base;
 
   // rotators
diff -ruN a/rtl/mce_macro_clock_gate.sv b/rtl/mce_macro_clock_gate.sv
--- a/rtl/mce_macro_clock_gate.sv
+++ b/rtl/mce_macro_clock_gate.sv
@@ -0,0 +1,20 @@
+// Clock gate in front of an SRAM clock pin
+
+module mce_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // The macro's 25 fF clock pin needs a strong cell. This one is the macro's clock tap
+  // stage, so the layout hangs it on the tree net chosen for the macro's lead and may
+  // swap it for another strength.
+  ICGx4_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/mce_opbuf.sv b/rtl/mce_opbuf.sv
--- a/rtl/mce_opbuf.sv
+++ b/rtl/mce_opbuf.sv
@@ -28,6 +28,8 @@
   output logic [255:0]     line,
   output logic             line_valid,
   output logic [1:0]       line_target,
+  output logic             ram0_clock_enable,
+  output logic             ram1_clock_enable,
   output logic             ram0_ce,
   output logic             ram0_we,
   output logic [5:0]       ram0_addr,
@@ -191,6 +193,29 @@
   assign ram1_addr  = read_on[1] ? access.slot[6:1] : ret_write[1] ? ret_slot[6:1] : queue_slot[pick][6:1];
   assign ram1_wdata = ret_write[1] ? ret_data : queue_out;
 
+  // macro clock enables
+  // The chip enables pass the queue's pick logic, too late for a gate that must settle
+  // ahead of the macro's early clock. Each gate opens instead for a read request, a
+  // return or a queued line of its macro, straight from those registers, which covers
+  // every cycle with a chip enable.
+  logic [1:0] queue_holds;
+
+  always_comb begin
+    for (int m = 0; m < 2; m++) begin
+      queue_holds[m] = 1'b0;
+      for (int j = 0; j < QUEUE; j++) begin
+        queue_holds[m] |= queue_valid[j] && queue_slot[j][0] == m[0];
+      end
+    end
+  end
+
+  assign ram0_clock_enable = read_on[0] || ret_on[0] || queue_holds[0];
+  assign ram1_clock_enable = read_on[1] || ret_on[1] || queue_holds[1];
+
+  assert property (@(posedge clk) ram0_ce |-> ram0_clock_enable);
+  assert property (@(posedge clk) ram1_ce |-> ram1_clock_enable);
+  assert property (@(posedge clk) !(access.valid || ret_valid || (|queue_valid)) |-> !(ram0_clock_enable || ram1_clock_enable));
+
   // read register
   always_ff @(posedge clk) begin
     if (hit) begin
@@ -213,7 +238,22 @@
   // the request register, a cycle after the request, which keeps the late read
   // request of the sequencer off the 128 bits. The refetched line of the slot can
   // set the bit again no earlier than three cycles after that.
-  always_ff @(posedge clk) begin
+  //
+  // The bits are clocked only in a cycle that can change one of them. The core reset
+  // opens the gate too, since it clears bits that no other term would reach.
+  logic slot_clk;
+  logic slot_clock_enable;
+
+  assign slot_clock_enable = flush || ret_valid || (access.valid && access.free) || reset;
+
+  mce_clock_gate u_slot_gate (
+    .clk         (clk),
+    .enable      (slot_clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (slot_clk)
+  );
+
+  always_ff @(posedge slot_clk) begin
     for (int s = 0; s < SLOTS; s++) begin
       if (flush) begin
         slot_valid[s] <= 1'b0;
@@ -228,6 +268,8 @@
     end
   end
 
+  assert property (@(posedge clk) !(flush || ret_valid || access.valid || reset) |-> !slot_clock_enable);
+
   // assertions
   assert property (@(posedge clk) disable iff (reset) !(push && (&queue_valid)));
   assert property (@(posedge clk) disable iff (reset) !(rd.valid && !rd_ready));
diff -ruN a/rtl/mce_pcu.sv b/rtl/mce_pcu.sv
--- a/rtl/mce_pcu.sv
+++ b/rtl/mce_pcu.sv
@@ -16,6 +16,7 @@
 (
   input  logic             clk,
   input  logic             reset,
+  input  logic             scan_en,
 
   output logic             tlb_req_valid,
   input  logic             tlb_req_ready,
@@ -150,7 +151,6 @@
       if (tlb_rsp_valid && answer_operand == k[0]) begin
         entry_valid[k][answer_entry] <= 1'b1;
         entry_code[k][answer_entry]  <= tlb_rsp_fault;
-        entry_ppn[k][answer_entry]   <= tlb_rsp_ppn;
       end
       credit[k] <= credit[k] + 2'(advance[k] && pages_left[k] != 21'd0) - 2'(load && pick == k[0]);
       if (load && pick == k[0]) begin
@@ -173,6 +173,29 @@
     end
   end
 
+  // page numbers, clocked only with a response
+  logic entry_clk;
+  logic entry_enable;
+
+  assign entry_enable = tlb_rsp_valid;
+
+  mce_clock_gate u_entry_gate (
+    .clk         (clk),
+    .enable      (entry_enable),
+    .test_enable (scan_en),
+    .gated_clk   (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
+    for (int k = 0; k < 2; k++) begin
+      if (answer_operand == k[0]) begin
+        entry_ppn[k][answer_entry] <= tlb_rsp_ppn;
+      end
+    end
+  end
+
+  assert property (@(posedge clk) !tlb_rsp_valid |-> !entry_enable);
+
   // first fault in request order
   always_ff @(posedge clk) begin
     if (pcu_start) begin
diff -ruN a/rtl/mce_seq.sv b/rtl/mce_seq.sv
--- a/rtl/mce_seq.sv
+++ b/rtl/mce_seq.sv
@@ -20,6 +20,7 @@
 ) (
   input  logic             clk,
   input  logic             reset,
+  input  logic             scan_en,
 
   input  logic             cmd_valid,
   output logic             cmd_ready,
@@ -1016,8 +1017,6 @@
           state      <= STATE_STATUS;
           op_flush   <= 1'b1;
           sts_valid  <= 1'b1;
-          sts_data   <= {fault_code, end_code, cc, len2_left, len1_left,
-                         addr2_high, addr2_low[31:0], addr1_high, addr1_low[31:0]};
         end
       end
 
@@ -1047,6 +1046,23 @@
     end
   end
 
+  // status data, clocked in the last cycle of the drain
+  logic status_clk;
+
+  mce_clock_gate u_status_gate (
+    .clk         (clk),
+    .enable      (drain_end),
+    .test_enable (scan_en),
+    .gated_clk   (status_clk)
+  );
+
+  always_ff @(posedge status_clk) begin
+    sts_data <= {fault_code, end_code, cc, len2_left, len1_left,
+                 addr2_high, addr2_low[31:0], addr1_high, addr1_low[31:0]};
+  end
+
+  assert property (@(posedge clk) state != STATE_DRAIN |-> !drain_end);
+
   // translate in progress
   // xlate_busy rises two cycles after a TR is taken. A table access that arrived with
   // the command passes the register block's check in those cycles and finishes during
diff -ruN a/rtl/mce_sram_256x32.sv b/rtl/mce_sram_256x32.sv
--- a/rtl/mce_sram_256x32.sv
+++ b/rtl/mce_sram_256x32.sv
@@ -2,6 +2,8 @@
 
 module mce_sram_256x32 (
   input  logic        clk,
+  input  logic        clock_enable,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -9,8 +11,17 @@
   output logic [31:0] rdata
 );
 
+  logic macro_clk;
+
+  mce_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -18,4 +29,7 @@
     .rd_out  (rdata)
   );
 
+  // A read or write in a cycle with the gate closed would be lost.
+  assert property (@(posedge clk) ce |-> clock_enable || scan_en);
+
 endmodule
diff -ruN a/rtl/mce_sram_64x256.sv b/rtl/mce_sram_64x256.sv
--- a/rtl/mce_sram_64x256.sv
+++ b/rtl/mce_sram_64x256.sv
@@ -2,6 +2,8 @@
 
 module mce_sram_64x256 (
   input  logic         clk,
+  input  logic         clock_enable,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -9,8 +11,17 @@
   output logic [255:0] rdata
 );
 
+  logic macro_clk;
+
+  mce_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -18,4 +29,7 @@
     .rd_out  (rdata)
   );
 
+  // A read or write in a cycle with the gate closed would be lost.
+  assert property (@(posedge clk) ce |-> clock_enable || scan_en);
+
 endmodule
