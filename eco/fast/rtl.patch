diff -ruN a/rtl/apiary_mce.sv b/rtl/apiary_mce.sv
--- a/rtl/apiary_mce.sv
+++ b/rtl/apiary_mce.sv
@@ -1,4 +1,8 @@
 // Apiary-MCE, the storage-to-storage move-character engine
+//
+// Release 3.0: the L1 return and the TLB response are registered here, one flop a pin,
+// ahead of every unit that reads them. A synchroniser of its own holds the output
+// valids low in core reset, so that those gates stay off the reset distribution.
 
 module apiary_mce
   import mce_pkg::*;
@@ -68,6 +72,7 @@
 
   // resets
   logic reset;
+  logic port_reset;
   logic reg_reset;
 
   // sequencer to datapath
@@ -226,6 +231,27 @@
   logic [31:0]             table_wdata;
   logic [LANES-1:0][31:0]  table_rdata;
 
+  // L1 return and TLB response registers
+  logic         return_valid;
+  logic [7:0]   return_tag;
+  logic [255:0] return_data;
+  logic         response_valid;
+  logic [39:0]  response_ppn;
+  logic [2:0]   response_fault;
+
+  always_ff @(posedge clk) begin
+    return_valid   <= rt_valid;
+    return_tag     <= rt_tag;
+    return_data    <= rt_data;
+    response_valid <= tlb_rsp_valid;
+    response_ppn   <= tlb_rsp_ppn;
+    response_fault <= tlb_rsp_fault;
+    if (reset) begin
+      return_valid   <= 1'b0;
+      response_valid <= 1'b0;
+    end
+  end
+
   // reset synchronisers
   mce_reset_sync u_rst_sync (
     .clk   (clk),
@@ -233,6 +259,12 @@
     .reset (reset)
   );
 
+  mce_reset_sync u_port_rst_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .reset (port_reset)
+  );
+
   mce_reset_sync u_reg_rst_sync (
     .clk   (reg_clk),
     .rst_n (reg_rst_n),
@@ -242,11 +274,11 @@
   // valids held low in core reset
   // The reset synchroniser asserts asynchronously, so these drop as soon as
   // rst_n falls, before the synchronous resets of the units take effect.
-  assign cmd_ready     = seq_cmd_ready && !reset;
-  assign sts_valid     = seq_sts_valid && !reset;
-  assign fr_valid      = fetch_fr_valid && !reset;
-  assign tlb_req_valid = pcu_tlb_req_valid && !reset;
-  assign st_valid      = stbuf_st_valid && !reset;
+  assign cmd_ready     = seq_cmd_ready && !port_reset;
+  assign sts_valid     = seq_sts_valid && !port_reset;
+  assign fr_valid      = fetch_fr_valid && !port_reset;
+  assign tlb_req_valid = pcu_tlb_req_valid && !port_reset;
+  assign st_valid      = stbuf_st_valid && !port_reset;
 
   // chains are stitched after placement
   assign scan_out = '0;
@@ -273,11 +305,15 @@
 
   mce_pcu u_pcu (
     .tlb_req_valid (pcu_tlb_req_valid),
+    .tlb_rsp_valid (response_valid),
+    .tlb_rsp_ppn   (response_ppn),
+    .tlb_rsp_fault (response_fault),
     .*
   );
 
   mce_fetch u_fetch (
     .fr_valid (fetch_fr_valid),
+    .rt_valid (return_valid),
     .*
   );
 
@@ -285,6 +321,9 @@
   mce_opbuf #(
     .OPERAND (1)
   ) u_op1 (
+    .rt_valid    (return_valid),
+    .rt_tag      (return_tag),
+    .rt_data     (return_data),
     .rd          (op1_rd),
     .flush       (op_flush),
     .slot_valid  (op1_slot_valid),
@@ -308,6 +347,9 @@
   mce_opbuf #(
     .OPERAND (2)
   ) u_op2 (
+    .rt_valid    (return_valid),
+    .rt_tag      (return_tag),
+    .rt_data     (return_data),
     .rd          (op2_rd),
     .flush       (op_flush),
     .slot_valid  (op2_slot_valid),
diff -ruN a/rtl/mce_cmp.sv b/rtl/mce_cmp.sv
--- a/rtl/mce_cmp.sv
+++ b/rtl/mce_cmp.sv
@@ -1,4 +1,8 @@
 // Compare unit: first unequal byte of the two aligned operands and its condition code
+//
+// Release 3.0: each half byte's result is registered after the compare, and the tree
+// over the 64 halves runs in the next cycle, so the result and cmp_done come a cycle
+// later.
 
 module mce_cmp
   import mce_pkg::*;
@@ -38,24 +42,56 @@
     end
   end
 
-  // first difference
+  // first difference in each half byte
   // The operands are compared as two 256-bit strings with byte 0 first and bit 7
-  // first within a byte, so that one tree of pairs finds the first unequal bit of
-  // the first unequal byte. At that bit, operand 1 is low when operand 2 has the one.
-  // That is eight levels after the XOR, against a byte compare and a byte tree.
-  logic [255:0] found;
-  logic [255:0] low;
-  logic         step_found;
-  logic         step_low;
+  // first within a byte, so that a tree of pairs finds the first unequal bit. At that
+  // bit, operand 1 is low when operand 2 has the one. The tree's first two levels run
+  // here and its last six after the half-byte register.
+  logic [255:0] bit_found;
+  logic [255:0] bit_low;
+  logic [63:0]  half_found;
+  logic [63:0]  half_low;
+  logic [63:0]  half_found_next;
+  logic [63:0]  half_low_next;
+  logic         tree_last;
 
   always_comb begin
     for (int b = 0; b < 32; b++) begin
       for (int k = 0; k < 8; k++) begin
-        found[8*b + 7 - k] = mask[b] && align_rot1[8*b + k] != align_rot2[8*b + k];
-        low[8*b + 7 - k]   = align_rot2[8*b + k];
+        bit_found[8*b + 7 - k] = mask[b] && align_rot1[8*b + k] != align_rot2[8*b + k];
+        bit_low[8*b + 7 - k]   = align_rot2[8*b + k];
       end
     end
-    for (int width = 128; width >= 1; width = width / 2) begin
+    for (int width = 128; width >= 64; width = width / 2) begin
+      for (int i = 0; i < width; i++) begin
+        bit_low[i]   = bit_found[2*i] ? bit_low[2*i] : bit_low[2*i+1];
+        bit_found[i] = bit_found[2*i] || bit_found[2*i+1];
+      end
+    end
+    half_found_next = bit_found[63:0];
+    half_low_next   = bit_low[63:0];
+  end
+
+  always_ff @(posedge clk) begin
+    half_found <= half_found_next;
+    half_low   <= half_low_next;
+    tree_last  <= last;
+    if (reset) begin
+      half_found <= '0;
+      tree_last  <= 1'b0;
+    end
+  end
+
+  // first unequal half byte, byte 0 first
+  logic [63:0] found;
+  logic [63:0] low;
+  logic        step_found;
+  logic        step_low;
+
+  always_comb begin
+    found = half_found;
+    low   = half_low;
+    for (int width = 32; width >= 1; width = width / 2) begin
       for (int i = 0; i < width; i++) begin
         low[i]   = found[2*i] ? low[2*i] : low[2*i+1];
         found[i] = found[2*i] || found[2*i+1];
@@ -74,7 +110,7 @@
       cmp_found <= 1'b1;
       cmp_cc    <= step_low ? 2'd1 : 2'd2;
     end
-    cmp_done <= last;
+    cmp_done <= tree_last;
     if (reset) begin
       cmp_found <= 1'b0;
       cmp_cc    <= 2'd0;
diff -ruN a/rtl/mce_fetch.sv b/rtl/mce_fetch.sv
--- a/rtl/mce_fetch.sv
+++ b/rtl/mce_fetch.sv
@@ -5,6 +5,10 @@
 // physical line address comes from the page entry that the PCU holds for the line's
 // page parity. We stop at a stop from the sequencer or at a faulting page, and keep
 // counting returns until every accepted fetch has come back.
+//
+// Release 3.0: requests leave through a two-entry queue at the port, so that fr_ready
+// moves only its read pointer and count. A fetch counts as outstanding from the cycle
+// in which it enters the queue.
 
 module mce_fetch
   import mce_pkg::*;
@@ -65,6 +69,7 @@
   logic        reach;
   logic        fault_hit;
   logic        load;
+  logic        queue_space;
 
   assign operand     = !more[0];
   assign entry_valid = operand ? pcu_valid2[page_select[1]] : pcu_valid1[page_select[0]];
@@ -77,7 +82,7 @@
   // before it.
   assign reach     = active && more[operand] && slot_free && entry_valid;
   assign fault_hit = reach && entry_code != 3'd0;
-  assign load      = reach && entry_code == 3'd0 && (!fr_valid || fr_ready);
+  assign load      = reach && entry_code == 3'd0 && queue_space;
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < 2; k++) begin
@@ -125,32 +130,56 @@
     end
   end
 
-  // request register
+  // request queue
+  logic [1:0]       queue_count;
+  logic             queue_write;
+  logic             queue_read;
+  logic [1:0][46:0] queue_addr;
+  logic [1:0][7:0]  queue_tag;
+
+  assign queue_space = queue_count != 2'd2;
+
+  // The count and read pointer are worked out for a transfer and for none, and
+  // fr_ready picks one at the register, so that it passes a single mux.
+  logic [1:0] count_sent;
+  logic [1:0] count_held;
+  logic       read_sent;
+  logic       read_held;
+
+  assign count_sent = reset ? 2'd0 : queue_count + 2'(load) - 2'(fr_valid);
+  assign count_held = reset ? 2'd0 : queue_count + 2'(load);
+  assign read_sent  = !reset && (queue_read ^ fr_valid);
+  assign read_held  = !reset && queue_read;
+
   always_ff @(posedge clk) begin
     if (load) begin
-      fr_valid <= 1'b1;
-      fr_addr  <= {entry_ppn, page_line[operand]};
-      fr_tag   <= {operand, slot[operand]};
-    end else if (fr_ready) begin
-      fr_valid <= 1'b0;
+      queue_addr[queue_write] <= {entry_ppn, page_line[operand]};
+      queue_tag[queue_write]  <= {operand, slot[operand]};
+      queue_write             <= !queue_write;
     end
+    queue_count <= fr_ready ? count_sent : count_held;
+    queue_read <= fr_ready ? read_sent : read_held;
     if (reset) begin
-      fr_valid <= 1'b0;
+      queue_write <= 1'b0;
     end
   end
 
-  // accepted fetches not yet returned
+  assign fr_valid = queue_count != 2'd0;
+  assign fr_addr  = queue_addr[queue_read];
+  assign fr_tag   = queue_tag[queue_read];
+
+  // fetches queued or sent and not yet returned
   logic [8:0] outstanding;
 
   always_ff @(posedge clk) begin
-    outstanding <= outstanding + 9'(fr_valid && fr_ready) - 9'(rt_valid);
+    outstanding <= outstanding + 9'(load) - 9'(rt_valid);
     if (reset) begin
       outstanding <= '0;
     end
   end
 
   assign fetch_done = !more[0] && !more[1];
-  assign fetch_idle = !fr_valid && outstanding == 9'd0;
+  assign fetch_idle = outstanding == 9'd0;
 
   // assertions
   assert property (@(posedge clk) disable iff (reset) !(rt_valid && outstanding == 9'd0));
diff -ruN a/rtl/mce_opbuf.sv b/rtl/mce_opbuf.sv
--- a/rtl/mce_opbuf.sv
+++ b/rtl/mce_opbuf.sv
@@ -6,6 +6,9 @@
 // cycles: request register, macro read and read register, the last taking the line
 // from the queue instead when it is still there. rd_ready falls while the queue holds
 // three or more lines, so the queue can never overflow.
+//
+// Release 3.0: the return register is the one at the top beside the rt_* pins, which
+// both operand buffers share, so rt_valid, rt_tag and rt_data arrive here registered.
 
 module mce_opbuf
   import mce_pkg::*;
@@ -40,19 +43,14 @@
   localparam logic TAG_OPERAND = OPERAND == 2;
   localparam int   QUEUE     = 4;
 
-  // return register
+  // return register at the top
   logic         ret_valid;
   logic [6:0]   ret_slot;
   logic [255:0] ret_data;
 
-  always_ff @(posedge clk) begin
-    ret_valid <= rt_valid && rt_tag[7] == TAG_OPERAND;
-    ret_slot  <= rt_tag[6:0];
-    ret_data  <= rt_data;
-    if (reset) begin
-      ret_valid <= 1'b0;
-    end
-  end
+  assign ret_valid = rt_valid && rt_tag[7] == TAG_OPERAND;
+  assign ret_slot  = rt_tag[6:0];
+  assign ret_data  = rt_data;
 
   // read request register beside the macros, then the select stage in the cycle of
   // the macro output
diff -ruN a/rtl/mce_pcu.sv b/rtl/mce_pcu.sv
--- a/rtl/mce_pcu.sv
+++ b/rtl/mce_pcu.sv
@@ -5,6 +5,11 @@
 // operand, operand 1 first. When a consumer leaves a page and pages remain, its entry is
 // invalidated and refilled with the page after the next one. The TLB answers in request
 // order, so a four-entry queue records which entry each outstanding request fills.
+//
+// Release 3.0: requests leave through a two-entry queue at the port, so that
+// tlb_req_ready moves only its read pointer and count, and a request counts as
+// outstanding from the cycle in which it enters that queue. The responses arrive here
+// through a register at the top.
 
 module mce_pcu
   import mce_pkg::*;
@@ -52,6 +57,7 @@
   logic             pick;
   logic             load_free;
   logic             load;
+  logic [1:0]       request_count;
 
   assign advance = {fetch_advance2, pcu_advance1};
 
@@ -62,7 +68,7 @@
   end
 
   assign pick      = !want[0];
-  assign load_free = !tlb_req_valid || tlb_req_ready;
+  assign load_free = request_count != 2'd2;
   assign load      = load_free && (want[0] || want[1]);
 
   // outstanding requests
@@ -94,20 +100,41 @@
     end
   end
 
-  // request register
+  // request queue
+  logic             request_write;
+  logic             request_read;
+  logic [1:0][51:0] request_vpn;
+  logic [1:0]       request_store;
+
+  // The count and read pointer are worked out for a transfer and for none, and
+  // tlb_req_ready picks one at the register, so that it passes a single mux.
+  logic [1:0] count_sent;
+  logic [1:0] count_held;
+  logic       read_sent;
+  logic       read_held;
+
+  assign count_sent = reset ? 2'd0 : request_count + 2'(load) - 2'(tlb_req_valid);
+  assign count_held = reset ? 2'd0 : request_count + 2'(load);
+  assign read_sent  = !reset && (request_read ^ tlb_req_valid);
+  assign read_held  = !reset && request_read;
+
   always_ff @(posedge clk) begin
     if (load) begin
-      tlb_req_valid <= 1'b1;
-      tlb_req_vpn   <= next_vpn[pick];
-      tlb_req_store <= !pick && pcu_store1;
-    end else if (tlb_req_ready) begin
-      tlb_req_valid <= 1'b0;
+      request_vpn[request_write]   <= next_vpn[pick];
+      request_store[request_write] <= !pick && pcu_store1;
+      request_write                <= !request_write;
     end
+    request_count <= tlb_req_ready ? count_sent : count_held;
+    request_read  <= tlb_req_ready ? read_sent : read_held;
     if (reset) begin
-      tlb_req_valid <= 1'b0;
+      request_write <= 1'b0;
     end
   end
 
+  assign tlb_req_valid = request_count != 2'd0;
+  assign tlb_req_vpn   = request_vpn[request_read];
+  assign tlb_req_store = request_store[request_read];
+
   // page counters and entries
   logic [1:0][1:0]       entry_valid;
   logic [1:0][1:0][2:0]  entry_code;
diff -ruN a/rtl/mce_seq.sv b/rtl/mce_seq.sv
--- a/rtl/mce_seq.sv
+++ b/rtl/mce_seq.sv
@@ -7,6 +7,11 @@
 // reads is present and, for a store, a store-buffer credit is free. When the program
 // ends or an MVCL stops, we wait for the stores, fetches and TLB answers to finish,
 // flush the operand buffers and send the status.
+//
+// Release 3.0: the command registers load in every cycle in which cmd_ready is high,
+// and command_taken, registered beside them, starts the decode a cycle later. The
+// reserved-field check reads the registered field, so cmd_valid and cmd_data reach
+// only registers.
 
 module mce_seq
   import mce_pkg::*;
@@ -121,9 +126,17 @@
   state_t     state;
   logic [3:0] state_count;
   logic       accept;
+  logic       command_taken;
 
   assign accept = cmd_valid && cmd_ready;
 
+  always_ff @(posedge clk) begin
+    command_taken <= accept;
+    if (reset) begin
+      command_taken <= 1'b0;
+    end
+  end
+
   // command registers
   logic [63:0] addr1;
   logic [63:0] addr2;
@@ -132,10 +145,11 @@
   logic [7:0]  pad;
   logic [3:0]  op;
   logic [1:0]  tsel;
+  logic [17:0] reserved;
   logic        reserved_clear;
 
   always_ff @(posedge clk) begin
-    if (accept) begin
+    if (cmd_ready) begin
       addr1          <= cmd_data[63:0];
       addr2          <= cmd_data[127:64];
       len1           <= cmd_data[159:128];
@@ -143,10 +157,12 @@
       pad            <= cmd_data[199:192];
       op             <= cmd_data[203:200];
       tsel           <= cmd_data[205:204];
-      reserved_clear <= cmd_data[223:206] == 18'd0;
+      reserved       <= cmd_data[223:206];
     end
   end
 
+  assign reserved_clear = reserved == 18'd0;
+
   logic       is_mvc;
   logic       is_mvcl;
   logic       is_clc;
@@ -805,7 +821,7 @@
         page_select1 <= page_select1 ^ (page_line1 == 7'd127);
       end
     end
-    if (accept) begin
+    if (command_taken) begin
       steps_done <= '0;
     end
   end
@@ -883,7 +899,7 @@
       sb_hold      <= is_mvc && mvc_overlap;
       compare_wait <= is_clc;
     end
-    if (accept) begin
+    if (command_taken) begin
       end_code       <= END_COMPLETE;
       fault_code     <= 3'd0;
       all_done       <= 1'b0;
@@ -950,7 +966,7 @@
 
     case (state)
       STATE_IDLE: begin
-        if (accept) begin
+        if (command_taken) begin
           state       <= STATE_DECODE;
           state_count <= '0;
         end
@@ -1032,15 +1048,15 @@
   end
 
   // translate in progress
-  // xlate_busy rises one cycle after a TR is taken. A table access that arrived with
-  // the command passes the register block's check in that cycle and finishes during
+  // xlate_busy rises two cycles after a TR is taken. A table access that arrived with
+  // the command passes the register block's check in those cycles and finishes during
   // the decode, long before the first table read. A later access waits for the TR.
   // Waiting on table_hold here instead would deadlock against an access that waits
   // on xlate_busy, so table_hold is not used.
   logic tr_taken;
 
   always_ff @(posedge clk) begin
-    tr_taken <= accept && cmd_data[203:200] == OP_TR;
+    tr_taken <= command_taken && op == OP_TR;
     if (tr_taken) begin
       xlate_busy <= 1'b1;
     end else if (drain_end) begin
@@ -1054,7 +1070,7 @@
 
   // command ready and busy
   always_ff @(posedge clk) begin
-    cmd_ready <= ctl_enable && ((state == STATE_IDLE && !accept) || (state == STATE_STATUS && sts_ready));
+    cmd_ready <= ctl_enable && ((state == STATE_IDLE && !accept && !command_taken) || (state == STATE_STATUS && sts_ready));
     if (accept) begin
       eng_busy <= 1'b1;
     end else if (state == STATE_STATUS && sts_ready) begin
diff -ruN a/rtl/mce_stbuf.sv b/rtl/mce_stbuf.sv
--- a/rtl/mce_stbuf.sv
+++ b/rtl/mce_stbuf.sv
@@ -7,6 +7,12 @@
 // When the buffer is empty and the port register is free, a line goes straight to
 // the port register. sb_rd reads a line back for the aligner with the latency of an
 // operand-buffer read.
+//
+// Release 3.0: the port register is a two-entry queue, and a line leaves the buffer
+// whenever an entry is free at the start of the cycle. st_ready then moves only the
+// queue's read pointer and count, instead of picking the next drain state. The read
+// pointer has a copy for each stretch of 42 port pins, so that no copy drives more
+// than 42 output muxes.
 
 module mce_stbuf
   import mce_pkg::*;
@@ -148,10 +154,6 @@
   end
 
   // drain control
-  // The next control state is worked out twice, for a port register that can load
-  // in this cycle and for one that holds its line, and st_ready picks one at the
-  // end. It arrives late in the cycle, so it passes only that mux and the clock gate
-  // of the port register.
   typedef struct packed {
     logic                drain_valid;
     logic [4:0]          drain_slot;
@@ -160,7 +162,6 @@
     logic [5:0]          take_ptr;
     logic [SB_DEPTH-1:0] take_select;
     logic [1:0]          ready;
-    logic                port_valid;
   } control_t;
 
   // A drain read may start only when its macro output is free by the edge that
@@ -205,23 +206,17 @@
       next.take_ptr    = now.take_ptr + 6'd1;
       next.take_select = {now.take_select[SB_DEPTH-2:0], now.take_select[SB_DEPTH-1]};
     end
-    if (port_free) begin
-      next.port_valid = drain_has || bypass_has;
-    end
     return next;
   endfunction
 
-  control_t control;
-  control_t if_free;
-  control_t if_held;
-  logic     port_free;
-
-  assign if_free   = advance(control, 1'b1, drain_on, merge_write, sb_hold);
-  assign if_held   = advance(control, 1'b0, drain_on, merge_write, sb_hold);
-  assign port_free = !control.port_valid || st_ready;
+  control_t   control;
+  logic       port_free;
+  logic [1:0] store_count;
+
+  assign port_free = store_count != 2'd2;
 
   always_ff @(posedge clk) begin
-    control <= port_free ? if_free : if_held;
+    control <= advance(control, port_free, drain_on, merge_write, sb_hold);
     if (reset || icfg_start) begin
       control.drain_valid <= 1'b0;
       control.read_ptr    <= '0;
@@ -230,9 +225,6 @@
       control.take_select <= SB_DEPTH'(1);
       control.ready       <= '0;
     end
-    if (reset) begin
-      control.port_valid <= 1'b0;
-    end
   end
 
   assign drain_valid = control.drain_valid;
@@ -241,7 +233,6 @@
   assign take_ptr    = control.take_ptr;
   assign take_select = control.take_select;
   assign ready       = control.ready;
-  assign st_valid    = control.port_valid;
 
   // port register sources
   logic take_bank;
@@ -254,16 +245,23 @@
   assign bypass_has = write_ptr == take_ptr && merge_write && !sb_hold;
   assign port_load  = port_free && (drain_has || bypass_has);
 
-  // store port register
-  // It loads through a clock gate, so that st_ready drives one enable pin instead
-  // of the selects of 335 flops, and it holds its line without muxes while the L1
-  // stalls the port.
-  logic [4:0]   port_lo;
-  logic [4:0]   port_hi;
-  logic [31:0]  port_mask;
-  logic [46:0]  port_addr;
-  logic [255:0] port_data;
-  logic         port_clk;
+  // store queue
+  // Each entry loads through its own clock gate and holds its line without muxes
+  // while the L1 stalls the port.
+  logic [4:0]        port_lo;
+  logic [4:0]        port_hi;
+  logic [31:0]       port_mask;
+  logic [46:0]       port_addr;
+  logic [255:0]      port_data;
+
+  localparam int STORE_BITS   = 335;
+  localparam int STORE_STRIDE = 42;
+  localparam int STORE_COPIES = 8;
+
+  logic                    store_write;
+  logic [STORE_COPIES-1:0] store_read;
+  logic [STORE_BITS-1:0]   store_entry [2];
+  logic [STORE_BITS-1:0]   store_out;
 
   logic [4:0]   head_lo;
   logic [4:0]   head_hi;
@@ -291,19 +289,57 @@
     end
   end
 
-  mce_clock_gate u_port_gate (
-    .clk         (clk),
-    .enable      (port_load),
-    .test_enable (scan_en),
-    .gated_clk   (port_clk)
-  );
-
-  always_ff @(posedge port_clk) begin
-    st_addr <= port_addr;
-    st_data <= port_data;
-    st_mask <= port_mask;
+  for (genvar e = 0; e < 2; e++) begin : g_store
+    logic                  store_clk;
+    logic [STORE_BITS-1:0] entry;
+
+    mce_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (port_load && store_write == e[0]),
+      .test_enable (scan_en),
+      .gated_clk   (store_clk)
+    );
+
+    // in pin order from st_ready: mask, address, data
+    always_ff @(posedge store_clk) begin
+      entry <= {port_data, port_addr, port_mask};
+    end
+
+    assign store_entry[e] = entry;
+  end
+
+  // The count and read pointer are worked out for a transfer and for none, and
+  // st_ready picks one at the register, so that it passes a single mux.
+  logic [1:0]              count_sent;
+  logic [1:0]              count_held;
+  logic [STORE_COPIES-1:0] read_sent;
+  logic [STORE_COPIES-1:0] read_held;
+
+  assign count_sent = reset ? 2'd0 : store_count + 2'(port_load) - 2'(st_valid);
+  assign count_held = reset ? 2'd0 : store_count + 2'(port_load);
+  assign read_sent  = reset ? '0 : store_read ^ {STORE_COPIES{st_valid}};
+  assign read_held  = reset ? '0 : store_read;
+
+  always_ff @(posedge clk) begin
+    if (port_load) begin
+      store_write <= !store_write;
+    end
+    store_count <= st_ready ? count_sent : count_held;
+    store_read  <= st_ready ? read_sent : read_held;
+    if (reset) begin
+      store_write <= 1'b0;
+    end
+  end
+
+  always_comb begin
+    for (int b = 0; b < STORE_BITS; b++) begin
+      store_out[b] = store_entry[store_read[b / STORE_STRIDE]][b];
+    end
   end
 
+  assign st_valid = store_count != 2'd0;
+  assign {st_data, st_addr, st_mask} = store_out;
+
   always_ff @(posedge clk) begin
     sb_release <= st_valid && st_ready;
     if (reset) begin
