diff -ruN a/tb/l1_model.sv b/tb/l1_model.sv
--- a/tb/l1_model.sv
+++ b/tb/l1_model.sv
@@ -33,6 +33,8 @@
   logic [7:0]  order [$];
   int serial = 0;
   int even_phase = 0;
+  burst_t fetch_burst = '0;
+  burst_t store_burst = '0;
 
   // operand 1 held back, then returned by slot from late_slots (-1 is a cycle
   // with no return)
@@ -279,6 +281,8 @@
       rt_data = 0;
       even_phase = 0;
       listed_started = 0;
+      fetch_burst = '0;
+      store_burst = '0;
     end else begin
       longint edge_number;
       int tag;
@@ -289,10 +293,16 @@
       forget_answered(fetch_edge, return_edge);
 
       // fetch before store, so a fetch never sees a store of the same edge
-      fr_ready = $urandom_range(99) >= int'(env.fr_stall);
+      if (bursts)
+        fr_ready = burst_ready(fetch_burst, fr_valid, env.fr_stall);
+      else
+        fr_ready = $urandom_range(99) >= int'(env.fr_stall);
       if (fr_valid && fr_ready)
         take_fetch(edge_number);
-      st_ready = $urandom_range(99) >= int'(env.st_stall);
+      if (bursts)
+        st_ready = burst_ready(store_burst, st_valid, env.st_stall);
+      else
+        st_ready = $urandom_range(99) >= int'(env.st_stall);
       if (st_valid && st_ready)
         take_store(edge_number);
       if (st_valid && first_store_valid < 0)
diff -ruN a/tb/link_checker.sv b/tb/link_checker.sv
--- a/tb/link_checker.sv
+++ b/tb/link_checker.sv
@@ -48,6 +48,11 @@
   logic         held_tlb = 0;
   logic [52:0]  held_tlb_payload;
 
+  // edges in a row with valid high and ready low
+  int fr_streak = 0;
+  int st_streak = 0;
+  int tlb_streak = 0;
+
   // The synchronized reset asserts without a clock and gates every output, so
   // they are low from the first edge after rst_n falls. An always block sees the engine's outputs as they were before the edge.
   always @(posedge clk) begin
@@ -61,6 +66,9 @@
       held_fr = 0;
       held_st = 0;
       held_tlb = 0;
+      fr_streak = 0;
+      st_streak = 0;
+      tlb_streak = 0;
       if ((in_reset >= 1 || released_once) && (cmd_ready || sts_valid || fr_valid || st_valid || tlb_req_valid))
         fail("an output valid or cmd_ready is high while rst_n is asserted");
       in_reset++;
@@ -84,6 +92,17 @@
       held_tlb = tlb_req_valid && !tlb_req_ready;
       held_tlb_payload = {tlb_req_vpn, tlb_req_store};
 
+      // long holds
+      fr_streak = fr_valid && !fr_ready ? fr_streak + 1 : 0;
+      st_streak = st_valid && !st_ready ? st_streak + 1 : 0;
+      tlb_streak = tlb_req_valid && !tlb_req_ready ? tlb_streak + 1 : 0;
+      if (fr_streak == 3)
+        fetch_holds++;
+      if (st_streak == 3)
+        store_holds++;
+      if (tlb_streak == 3)
+        request_holds++;
+
       // outputs stay low through the two-edge release
       if (since_release < 2 && (cmd_ready || sts_valid || fr_valid || st_valid || tlb_req_valid))
         fail("an output valid or cmd_ready is high in the release of rst_n");
diff -ruN a/tb/tb.sv b/tb/tb.sv
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -1001,7 +1001,7 @@
       default: ;
     endcase
 
-    if (!dynamic)
+    if (!dynamic && !bursts)
       measure(flags, cmd);
     if (verbose)
       $display("case %0d at cycle %0d: %s: %s", case_number, cycle, describe(cmd), describe_status(got));
@@ -1073,26 +1073,9 @@
     reg_expect(REG_TABLE + 10'(entry), data, "TABLE after read-modify-write");
   endtask
 
-  // main sequence
-
-  initial begin
-    int seed;
-    string path;
-    logic [31:0] id;
-    line_t word;
-
-    cmd_valid = 0;
-    cmd_data = 0;
-    cmd_irq = 0;
-    sts_ready = 0;
-    if (!$value$plusargs("test=%s", test))
-      test = "workload";
-    verbose = $test$plusargs("verbose");
-    seed = 1;
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-    reg_phase_ns = 0.37 + 0.29 * (seed % 7);
-    path = {CASES, test, ".hex"};
+  // vectors of one file, replayed from its first word
+  task automatic load_vectors(string name);
+    string path = {CASES, name, ".hex"};
     foreach (vectors[i])
       vectors[i] = {REC_END, 248'd0};
     $readmemh(path, vectors);
@@ -1100,20 +1083,11 @@
       fail($sformatf("no vectors in %s", path));
       finish_run();
     end
-
-    repeat (4) @(negedge clk);
-    #(period_ns * 0.3);
-    reg_rst_n = 1;
-    rst_n = 1;
-    repeat (4) @(negedge clk);
-
-    reg_read(REG_ID, id);
-    lanes = int'(id - 32'h4D43_4500);
-    if (id[31:8] != 24'h4D4345 || lanes < 8 || lanes > 12)
-      fail($sformatf("ID reads %h", id));
-    enable_engine();
-
     next_word = 0;
+  endtask
+
+  task automatic play_vectors();
+    line_t word;
     while (!finished && vectors[next_word][255:248] != REC_END) begin
       word = vectors[next_word];
       case (word[255:248])
@@ -1166,6 +1140,73 @@
       if (errors > 20)
         finish_run();
     end
+  endtask
+
+  // back-pressure pass
+
+  localparam int MIN_HOLDS = 100;
+
+  // Cases of these runs replayed with bursts of low ready on the fetch, store and
+  // TLB request ports. Their long MVCLs, CLCs and TRs and the faulting cases cross
+  // pages on both operands, so the TLB request queue fills at the start of an
+  // instruction and at page crossings. The figures and the 12-cycle first-store
+  // limit assume free ports, so the pass measures nothing.
+  task automatic burst_pass();
+    string names [$] = '{"workload", "faults", "mix", "instructions"};
+    bursts = 1;
+    foreach (names[i]) begin
+      if (finished)
+        break;
+      $display("back-pressure pass over the cases of %s", names[i]);
+      load_vectors(names[i]);
+      play_vectors();
+    end
+    reg_idle();
+    if (verbose)
+      $display("holds of three edges or more: fetch %0d, store %0d, TLB request %0d",
+               fetch_holds, store_holds, request_holds);
+    if (fetch_holds < MIN_HOLDS || store_holds < MIN_HOLDS || request_holds < MIN_HOLDS)
+      fail($sformatf("back-pressure pass held fetch %0d, store %0d and TLB request %0d times, under %0d",
+                     fetch_holds, store_holds, request_holds, MIN_HOLDS));
+  endtask
+
+  // main sequence
+
+  initial begin
+    int seed;
+    logic [31:0] id;
+
+    cmd_valid = 0;
+    cmd_data = 0;
+    cmd_irq = 0;
+    sts_ready = 0;
+    if (!$value$plusargs("test=%s", test))
+      test = "workload";
+    verbose = $test$plusargs("verbose");
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    reg_phase_ns = 0.37 + 0.29 * (seed % 7);
+    if (test != "bursts")
+      load_vectors(test);
+
+    repeat (4) @(negedge clk);
+    #(period_ns * 0.3);
+    reg_rst_n = 1;
+    rst_n = 1;
+    repeat (4) @(negedge clk);
+
+    reg_read(REG_ID, id);
+    lanes = int'(id - 32'h4D43_4500);
+    if (id[31:8] != 24'h4D4345 || lanes < 8 || lanes > 12)
+      fail($sformatf("ID reads %h", id));
+    enable_engine();
+
+    // +bursts adds the back-pressure pass after the run's own cases
+    if (test != "bursts")
+      play_vectors();
+    if (test == "bursts" || $test$plusargs("bursts"))
+      burst_pass();
 
     reg_idle();
     repeat (20) @(negedge clk);
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -225,6 +225,41 @@
   logic [63:0] last_store_offset = 0;
   bit any_store = 0;
 
+  // back-pressure pass: bursts of low ready on the fetch, store and TLB request ports
+  bit bursts = 0;
+
+  typedef struct packed {
+    int low;
+    int high;
+  } burst_t;
+
+  // A burst holds ready low for 3 to 10 edges. The next one starts 1 to 6 edges
+  // later, as soon as valid is seen, so the port's queue fills while the engine
+  // still has more to send. An idle port also starts one now and then, so that
+  // ready is sometimes low before valid rises. Between bursts the case's stall
+  // percentage applies.
+  function automatic bit burst_ready(ref burst_t state, input bit valid, input logic [7:0] stall);
+    if (state.low > 0) begin
+      state.low--;
+      return 0;
+    end
+    if (state.high > 0) begin
+      state.high--;
+      return $urandom_range(99) >= int'(stall);
+    end
+    if (valid || $urandom_range(15) == 0) begin
+      state.low = $urandom_range(9, 2);
+      state.high = $urandom_range(6, 1);
+      return 0;
+    end
+    return $urandom_range(99) >= int'(stall);
+  endfunction
+
+  // holds of three edges or more seen by the link checker
+  int fetch_holds = 0;
+  int store_holds = 0;
+  int request_holds = 0;
+
   function automatic bit active_at(longint edge_number);
     return edge_number > command_edge && edge_number <= status_edge;
   endfunction
diff -ruN a/tb/tlb_model.sv b/tb/tlb_model.sv
--- a/tb/tlb_model.sv
+++ b/tb/tlb_model.sv
@@ -28,6 +28,7 @@
   response_t queue [$];
   longint last_due = 0;
   int serial = 0;
+  burst_t request_burst = '0;
 
   // a request taken at the coming edge
   function automatic void take_request(longint edge_number);
@@ -70,6 +71,7 @@
       request_edge.delete();
       response_edge.delete();
       last_due = 0;
+      request_burst = '0;
       tlb_req_ready = 0;
       tlb_rsp_valid = 0;
       tlb_rsp_ppn = 0;
@@ -84,7 +86,10 @@
       end
       forget_answered(request_edge, response_edge);
 
-      tlb_req_ready = $urandom_range(99) >= int'(env.tlb_stall);
+      if (bursts)
+        tlb_req_ready = burst_ready(request_burst, tlb_req_valid, env.tlb_stall);
+      else
+        tlb_req_ready = $urandom_range(99) >= int'(env.tlb_stall);
       if (tlb_req_valid && tlb_req_ready)
         take_request(edge_number);
 
