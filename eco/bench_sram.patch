--- a/sram/fakeram7_256x32.sv
+++ b/sram/fakeram7_256x32.sv
@@ -11,10 +11,42 @@
 
   logic [31:0] words [256];
 
+  // replica mark
+  // With +replica_entry=ENTRY (hex), the instance u_table[n] stores every word
+  // written at ENTRY XOR n+1, so that a test can tell the lane replicas apart
+  // without reaching into the design. n comes from the instance path, which is
+  // u_table[n].u_ram.u_macro in the RTL and \u_table[n].u_ram.u_macro in a flat
+  // netlist. Without the plusarg, or outside u_table, mark_entry stays -1.
+  int          mark_entry;
+  logic [31:0] mark;
+
+  initial begin
+    string path;
+    int    replica;
+    int    entry;
+
+    path = $sformatf("%m");
+    replica = -1;
+    mark_entry = -1;
+    mark = '0;
+    for (int i = 0; i + 8 < path.len(); i++) begin
+      if (path.substr(i, i + 7) == "u_table[") begin
+        replica = 0;
+        for (int j = i + 8; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
+          replica = 10 * replica + int'(path[j] - "0");
+        break;
+      end
+    end
+    if (replica >= 0 && $value$plusargs("replica_entry=%h", entry)) begin
+      mark_entry = entry;
+      mark = 32'(replica + 1);
+    end
+  end
+
   // A write replaces the whole word. The kit's own stub ORs it in.
   always_ff @(posedge clk) begin
     if (ce_in && we_in) begin
-      words[addr_in] <= wd_in;
+      words[addr_in] <= int'(addr_in) == mark_entry ? wd_in ^ mark : wd_in;
     end
   end
 
