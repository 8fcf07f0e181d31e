--- a/rtl/mce_regs.sv
+++ b/rtl/mce_regs.sv
@@ -5,6 +5,9 @@
 // raises table_hold, waits until no TR is running and then writes entry i to
 // every lane's replica at once, or reads it back from the replica that the
 // CONTROL field table_lane selects.
+//
+// Release 2.1: CONTROL.enable resets to 0, and ERRORS bit 4 (offered_disabled)
+// records a command offered while the engine is disabled.
 
 module mce_regs
   import mce_pkg::*;
@@ -23,6 +26,10 @@
   output logic        acc_done,
   output logic [31:0] acc_rdata,
 
+  // command link, watched for ERRORS.offered_disabled
+  input  logic        cmd_valid,
+  input  logic        cmd_ready,
+
   // sequencer
   output logic        ctl_enable,
   output logic        table_hold,
@@ -64,6 +71,7 @@
   logic             control_enable;
   logic [3:0]       table_lane;
   logic [3:0]       errors;
+  logic             offered_disabled;
   logic [1:0][31:0] counters;
   logic [1:0]       counter_events;
   logic [1:0]       counter_clears;
@@ -72,6 +80,7 @@
   logic             register_access;
   logic             register_write;
   logic [3:0]       error_events;
+  logic             offered_event;
   logic [31:0]      register_value;
 
   assign table_access    = acc_addr[9:8] == 2'b01;
@@ -147,7 +156,7 @@
       ADDR_ID:           register_value = ID_VALUE;
       ADDR_CONTROL:      register_value = {24'b0, table_lane, 3'b0, control_enable};
       ADDR_STATE:        register_value = {31'b0, eng_busy};
-      ADDR_ERRORS:       register_value = {28'b0, errors};
+      ADDR_ERRORS:       register_value = {27'b0, offered_disabled, errors};
       ADDR_INSTRUCTIONS: register_value = counters[COUNT_INSTRUCTIONS];
       ADDR_STORES:       register_value = counters[COUNT_STORES];
       default:           register_value = '0;
@@ -167,9 +176,10 @@
   // control
   // table_lane is a core-side register, so a register-port reset that abandons the
   // acknowledge of a CONTROL write leaves the written value in place.
+  // The engine leaves a core reset disabled, until a CONTROL write sets enable.
   always_ff @(posedge clk) begin
     if (reset) begin
-      control_enable <= 1'b1;
+      control_enable <= 1'b0;
       table_lane     <= '0;
     end else if (register_write && acc_addr == ADDR_CONTROL) begin
       control_enable <= acc_wdata[0];
@@ -197,6 +207,22 @@
     end
   end
 
+  // command offered while disabled
+  // cmd_ready is loaded from the old enable, so a command taken in the cycle in
+  // which a CONTROL write clears enable sets no bit. As for the other bits, a
+  // clear and an event in one cycle leave the bit set.
+  assign offered_event = cmd_valid && !cmd_ready && !control_enable;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      offered_disabled <= 1'b0;
+    end else if (register_write && acc_addr == ADDR_ERRORS) begin
+      offered_disabled <= (offered_disabled && !acc_wdata[4]) || offered_event;
+    end else begin
+      offered_disabled <= offered_disabled || offered_event;
+    end
+  end
+
   // counters
   // A write clears a counter, and an event in the same cycle still counts.
   assign counter_events[COUNT_INSTRUCTIONS] = ev_status;
