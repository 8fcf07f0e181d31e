--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [7:0] REC_RMW    = 8'h08;
   localparam logic [7:0] REC_ORDER  = 8'h09;
   localparam logic [7:0] REC_PROC   = 8'h0A;
+  localparam logic [7:0] REC_REG    = 8'h0B;
   localparam logic [7:0] REC_END    = 8'hFF;
 
   // case flags
@@ -46,10 +47,14 @@
   localparam int ACT_CORE_RESET           = 4;
   localparam int ACT_REG_RESET            = 5;
   localparam int ACT_DISABLED             = 6;
+  localparam int ACT_CONTROL_WRITE        = 7;
 
   localparam int PROC_REGISTERS = 1;
   localparam int PROC_ERRORS    = 2;
   localparam int PROC_REG_RELEASE = 3;
+  localparam int PROC_CORE_RESET = 4;
+  localparam int PROC_REG_RESET = 5;
+  localparam int PROC_CONTROL_ABANDONED = 6;
 
   // opcodes and end codes
   localparam logic [3:0] OP_MVCL = 4'd2;
@@ -182,8 +187,10 @@
   int stores_seen = 0;
   logic [3:0] error_bits = 0;
 
-  // translate tables as loaded through the register port
+  // translate tables as loaded through the register port, and the replica
+  // that CONTROL.table_lane selects for reads
   logic [31:0] tables [256];
+  logic [3:0] table_lane = 0;
 
   // register accesses, done in the order posted
   typedef struct packed {
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -8,6 +8,9 @@
   localparam int CASE_LIMIT = 40000;
   localparam longint RUN_LIMIT = 64'd3_000_000;
 
+  // vectors of the patched copy that make eco1-sources writes
+  localparam string CASES = "build/eco1/src/tests/cases/";
+
   // clocks and resets
   realtime period_ns = 1.0;
   realtime reg_period_ns = 4.002;
@@ -288,6 +291,7 @@
     statuses_seen = 0;
     stores_seen = 0;
     error_bits = 0;
+    table_lane = 0;
     repeat (2) @(negedge clk);
     reset_reads = reg_post(0, REG_ID, 0);
     repeat (length - 2) @(negedge clk);
@@ -343,6 +347,63 @@
                offset_ps, reg_ack_edge);
   endtask
 
+  // A core reset between cases with a TABLE read waiting. The read is posted
+  // just before rst_n falls and cannot reach the core side before it, so it is
+  // the first access that the core takes after the release.
+  task automatic core_reset_read(logic [7:0] entry, logic [31:0] want);
+    int id;
+    reg_idle();
+    id = reg_post(0, REG_TABLE + 10'(entry), 0);
+    core_reset(8);
+    core_released = 0;
+    reg_wait(reset_reads);
+    if (reg_abandoned.exists(id) || reg_result[id] != want)
+      fail($sformatf("TABLE[%h] read first after a core reset returned %h, expected %h",
+                     entry, reg_result[id], want));
+    if (reg_done_time[id] < core_release_time)
+      fail("TABLE read finished while the core was in reset");
+    if (reg_abandoned.exists(reset_reads) || reg_result[reset_reads] != 32'h4D43_4500 + 32'(lanes))
+      fail($sformatf("ID read in a core reset returned %h", reg_result[reset_reads]));
+    reset_reads = -1;
+  endtask
+
+  // A register-port reset between cases with a TABLE read posted at its last
+  // edge, so that the port raises the request in its first cycle out of reset
+  task automatic reg_reset_read(logic [7:0] entry, logic [31:0] want);
+    int id;
+    reg_idle();
+    @(posedge reg_clk);
+    #(reg_period_ns * 0.29);
+    reg_rst_n = 0;
+    repeat (3) @(posedge reg_clk);
+    id = reg_post(0, REG_TABLE + 10'(entry), 0);
+    #(reg_period_ns * 0.29);
+    reg_rst_n = 1;
+    reg_wait(id);
+    if (reg_abandoned.exists(id) || reg_result[id] != want)
+      fail($sformatf("TABLE[%h] read first after a register-port reset returned %h, expected %h",
+                     entry, reg_result[id], want));
+  endtask
+
+  // A CONTROL write abandoned by a register-port reset. The reset falls two
+  // reg_clk edges after the edge that took the request. By then the core side
+  // has made the write (two clk edges through the synchronizer, one to start and
+  // one to write), and its acknowledge has not yet crossed back.
+  task automatic control_abandoned(logic [31:0] data);
+    int id;
+    reg_idle();
+    repeat (4) @(posedge reg_clk);
+    id = reg_post(1, REG_CONTROL, data);
+    while (!reg_req)
+      @(posedge reg_clk);
+    repeat (2) @(posedge reg_clk);
+    reg_reset();
+    table_lane = data[7:4];
+    reg_wait(id);
+    if (!reg_abandoned.exists(id))
+      fail("CONTROL write acknowledged before the register-port reset that was to abandon it");
+  endtask
+
   // command and status links
 
   function automatic void clear_observations();
@@ -433,6 +494,8 @@
             void'(reg_post(1, REG_TABLE + 10'(param[7:0]), param[39:8]));
           ACT_REG_RESET:
             void'(reg_post(0, REG_ID, 0));
+          ACT_CONTROL_WRITE:
+            void'(reg_post(1, REG_CONTROL, param[31:0]));
           default: ;
         endcase
       if (action == ACT_HELD_WRITE_REG_RESET && since == 20)
@@ -656,6 +719,7 @@
 
     if (action == ACT_DISABLED) begin
       reg_write(REG_CONTROL, 32'd0);
+      table_lane = 0;
       reg_expect(REG_CONTROL, 32'd0, "CONTROL");
     end
 
@@ -706,6 +770,13 @@
         reg_idle();
         tables[param[7:0]] = param[39:8];
       end
+      ACT_CONTROL_WRITE: begin
+        id = reg_posted - 1;
+        if (reg_finished <= id)
+          fail($sformatf("case %0d: CONTROL write still waiting at the status of the TR", case_number));
+        reg_idle();
+        table_lane = param[7:4];
+      end
       ACT_HELD_WRITE_REG_RESET: begin
         reg_idle();
         foreach (tables[entry])
@@ -736,12 +807,16 @@
 
   // procedures between cases
 
+  function automatic logic [31:0] table_read_value(logic [7:0] entry);
+    return int'(table_lane) < lanes ? tables[entry] : 32'd0;
+  endfunction
+
   task automatic check_registers();
     if (reset_reads >= 0)
       check_reset_reads();
     reg_idle();
     reg_expect(REG_ID, 32'h4D43_4500 + 32'(lanes), "ID");
-    reg_expect(REG_CONTROL, 32'd1, "CONTROL");
+    reg_expect(REG_CONTROL, {24'd0, table_lane, 4'd1}, "CONTROL");
     reg_expect(REG_STATE, 32'd0, "STATE");
     reg_expect(REG_INSTRUCTIONS, 32'(statuses_seen), "INSTRUCTIONS");
     reg_expect(REG_STORES, 32'(stores_seen), "STORES");
@@ -752,7 +827,7 @@
     reg_expect(10'h0FF, 32'd0, "unmapped");
     foreach (tables[entry])
       if (entry % 51 == 0 || entry == 8'h41)
-        reg_expect(REG_TABLE + 10'(entry), tables[entry], "TABLE");
+        reg_expect(REG_TABLE + 10'(entry), table_read_value(entry), "TABLE");
     reg_write(REG_INSTRUCTIONS, 32'd0);
     reg_write(REG_STORES, 32'd0);
     statuses_seen = 0;
@@ -760,7 +835,15 @@
     reg_expect(REG_INSTRUCTIONS, 32'd0, "INSTRUCTIONS after a write");
     reg_expect(REG_STORES, 32'd0, "STORES after a write");
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
-    reg_expect(REG_CONTROL, 32'd1, "CONTROL");
+    table_lane = 4'hF;
+    reg_expect(REG_CONTROL, 32'h0000_00F1, "CONTROL");
+    reg_expect(REG_TABLE + 10'h41, 32'd0, "TABLE with table_lane 15");
+
+    // back to replica 0 for the table reads of later cases
+    reg_write(REG_CONTROL, 32'h0000_0001);
+    table_lane = 0;
+    reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL");
+    reg_expect(REG_TABLE + 10'h41, tables[8'h41], "TABLE with table_lane 0");
   endtask
 
   task automatic check_errors();
@@ -807,7 +890,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     reg_phase_ns = 0.37 + 0.29 * (seed % 7);
-    path = {"tests/cases/", test, ".hex"};
+    path = {CASES, test, ".hex"};
     foreach (vectors[i])
       vectors[i] = {REC_END, 248'd0};
     $readmemh(path, vectors);
@@ -842,11 +925,26 @@
           table_rmw(word);
           next_word++;
         end
+        REC_REG: begin
+          if (word[10]) begin
+            reg_write(word[9:0], word[63:32]);
+            if (word[9:0] == REG_CONTROL)
+              table_lane = word[39:36];
+            if (word[9:8] == 2'b01)
+              tables[word[7:0]] = word[63:32];
+          end else begin
+            reg_expect(word[9:0], word[63:32], $sformatf("table_lane %0d, vector word %0d", table_lane, next_word));
+          end
+          next_word++;
+        end
         REC_PROC: begin
           case (int'(word[7:0]))
             PROC_REGISTERS: check_registers();
             PROC_ERRORS: check_errors();
             PROC_REG_RELEASE: reg_release(int'(word[23:8]));
+            PROC_CORE_RESET: core_reset_read(word[15:8], word[63:32]);
+            PROC_REG_RESET: reg_reset_read(word[15:8], word[63:32]);
+            PROC_CONTROL_ABANDONED: control_abandoned(word[63:32]);
             default: fail($sformatf("unknown procedure %0d", word[7:0]));
           endcase
           next_word++;
