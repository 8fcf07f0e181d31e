--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -122,8 +122,33 @@
     end
   end
 
+  // one register access, its data unknown when no reg_ack comes
+  task automatic reg_access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
+                            output logic [31:0] data);
+    @(negedge reg_clk);
+    reg_req = 1;
+    reg_we = we;
+    reg_addr = addr;
+    reg_wdata = wdata;
+    for (int waited = 0; reg_ack !== 1'b1 && waited < 50; waited++)
+      @(negedge reg_clk);
+    data = reg_ack === 1'b1 ? reg_rdata : 'x;
+    reg_req = 0;
+    reg_we = 0;
+  endtask
+
+  task automatic expect_register(logic [9:0] addr, string name);
+    logic [31:0] data;
+    reg_access(0, addr, '0, data);
+    if (data !== 32'd0) begin
+      unknown++;
+      $display("cycle %0d after the release: %s reads %h, expected 0", cycles, name, data);
+    end
+  endtask
+
   initial begin
     logic [31:0] id;
+    logic [31:0] data;
     logic [199:0] status;
 
     // both resets from an unknown level, clocks running
@@ -140,6 +165,20 @@
 
     repeat (IDLE_CYCLES) @(negedge clk);
 
+    // The engine leaves the core reset disabled, and ERRORS clear. It is enabled
+    // before the commands.
+    if (cmd_ready !== 1'b0) begin
+      unknown++;
+      $display("cycle %0d after the release: cmd_ready is %b before CONTROL.enable is set", cycles, cmd_ready);
+    end
+    expect_register(10'h001, "CONTROL");
+    expect_register(10'h003, "ERRORS");
+    reg_access(1, 10'h001, 32'd1, data);
+    if (data !== 32'd0) begin
+      unknown++;
+      $display("cycle %0d after the release: CONTROL write acknowledged with %h", cycles, data);
+    end
+
     // A command with opcode 0 ends at once with a specification exception, which
     // brings every status field out without the L1 or the TLB.
     cmd_data = {20'd0, 4'd0, 8'h5A, 32'd16, 32'd16, 64'h2000, 64'h1000};
