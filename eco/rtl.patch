--- a/rtl/apiary_mce.sv
+++ b/rtl/apiary_mce.sv
@@ -166,6 +166,7 @@
   logic        tbl_we;
   logic        tbl_re;
   logic [7:0]  tbl_index;
+  logic [3:0]  tbl_lane;
   logic [31:0] tbl_wdata;
   logic [31:0] tbl_rdata;
   logic        tbl_rvalid;
--- a/rtl/mce_regs.sv
+++ b/rtl/mce_regs.sv
@@ -3,7 +3,8 @@
 // Accesses come from mce_regport one at a time and are answered with
 // acc_done. Ordinary registers answer in the next cycle. A table access
 // raises table_hold, waits until no TR is running and then writes entry i to
-// every lane's replica at once, or reads it back from replica 0.
+// every lane's replica at once, or reads it back from the replica that the
+// CONTROL field table_lane selects.
 
 module mce_regs
   import mce_pkg::*;
@@ -35,6 +36,7 @@
   output logic        tbl_we,
   output logic        tbl_re,
   output logic [7:0]  tbl_index,
+  output logic [3:0]  tbl_lane,
   output logic [31:0] tbl_wdata,
   input  logic [31:0] tbl_rdata,
   input  logic        tbl_rvalid
@@ -60,6 +62,7 @@
 
   table_state_t     table_state;
   logic             control_enable;
+  logic [3:0]       table_lane;
   logic [3:0]       errors;
   logic [1:0][31:0] counters;
   logic [1:0]       counter_events;
@@ -142,7 +145,7 @@
   always_comb begin
     case (acc_addr)
       ADDR_ID:           register_value = ID_VALUE;
-      ADDR_CONTROL:      register_value = {31'b0, control_enable};
+      ADDR_CONTROL:      register_value = {24'b0, table_lane, 3'b0, control_enable};
       ADDR_STATE:        register_value = {31'b0, eng_busy};
       ADDR_ERRORS:       register_value = {28'b0, errors};
       ADDR_INSTRUCTIONS: register_value = counters[COUNT_INSTRUCTIONS];
@@ -162,15 +165,20 @@
   end
 
   // control
+  // table_lane is a core-side register, so a register-port reset that abandons the
+  // acknowledge of a CONTROL write leaves the written value in place.
   always_ff @(posedge clk) begin
     if (reset) begin
       control_enable <= 1'b1;
+      table_lane     <= '0;
     end else if (register_write && acc_addr == ADDR_CONTROL) begin
       control_enable <= acc_wdata[0];
+      table_lane     <= acc_wdata[7:4];
     end
   end
 
   assign ctl_enable = control_enable;
+  assign tbl_lane   = table_lane;
 
   // sticky errors
   // A clear and a new error of the same kind in one cycle leave the bit set.
--- a/rtl/mce_xlate.sv
+++ b/rtl/mce_xlate.sv
@@ -5,7 +5,8 @@
 // two-line output window at xpos, and a release hands the lower line to the merged-line
 // register while the upper line moves down. Register accesses to the tables use the
 // same macro ports between translates: a write goes to every replica at once and a
-// read comes from replica 0.
+// read comes from the replica that tbl_lane selects, or reads 0 for a lane number
+// of LANES and up.
 
 module mce_xlate
   import mce_pkg::*;
@@ -24,6 +25,7 @@
   input  logic                   tbl_we,
   input  logic                   tbl_re,
   input  logic [7:0]             tbl_index,
+  input  logic [3:0]             tbl_lane,
   input  logic [31:0]            tbl_wdata,
   output logic [31:0]            tbl_rdata,
   output logic                   tbl_rvalid,
@@ -186,18 +188,21 @@
   logic        access_we;
   logic        access_re;
   logic [7:0]  access_index;
+  logic [3:0]  access_lane;
   logic [31:0] access_wdata;
   logic        read_pending;
+  logic [31:0] lane_rdata;
 
   always_ff @(posedge clk) begin
     access_we    <= tbl_we;
     access_re    <= tbl_re;
     access_index <= tbl_index;
+    access_lane  <= tbl_lane;
     access_wdata <= tbl_wdata;
     read_pending <= access_re;
     tbl_rvalid   <= read_pending;
     if (read_pending) begin
-      tbl_rdata <= table_rdata[0];
+      tbl_rdata <= lane_rdata;
     end
     if (reset) begin
       access_we    <= 1'b0;
@@ -207,10 +212,22 @@
     end
   end
 
+  // replica select
+  // access_lane still holds the read's lane when the data returns, because no
+  // CONTROL write is taken while a table access is in progress.
+  always_comb begin
+    lane_rdata = '0;
+    for (int n = 0; n < LANES; n++) begin
+      if (access_lane == 4'(n)) begin
+        lane_rdata = table_rdata[n];
+      end
+    end
+  end
+
   // table macro ports
   always_comb begin
     for (int n = 0; n < LANES; n++) begin
-      table_ce[n]   = lane_enable[n] || access_we || (n == 0 && access_re);
+      table_ce[n]   = lane_enable[n] || access_we || (access_re && access_lane == 4'(n));
       table_addr[n] = (access_we || access_re) ? access_index : lane_byte[n];
     end
   end
