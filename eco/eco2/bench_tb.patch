--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -48,6 +48,9 @@
   localparam int ACT_REG_RESET            = 5;
   localparam int ACT_DISABLED             = 6;
   localparam int ACT_CONTROL_WRITE        = 7;
+  localparam int ACT_HELD                 = 8;
+  localparam int ACT_OFFER_AS_DISABLED    = 9;
+  localparam int ACT_OFFER_AS_ENABLED     = 10;
 
   localparam int PROC_REGISTERS = 1;
   localparam int PROC_ERRORS    = 2;
@@ -55,6 +58,10 @@
   localparam int PROC_CORE_RESET = 4;
   localparam int PROC_REG_RESET = 5;
   localparam int PROC_CONTROL_ABANDONED = 6;
+  localparam int PROC_REG_RESET_ALONE = 7;
+  localparam int PROC_CORE_RESET_ALONE = 8;
+  localparam int PROC_CONTROL_RESET = 9;
+  localparam int PROC_CLEAR_EVENT = 10;
 
   // opcodes and end codes
   localparam logic [3:0] OP_MVCL = 4'd2;
@@ -185,13 +192,16 @@
   // counts since the last core reset, for the registers
   int statuses_seen = 0;
   int stores_seen = 0;
-  logic [3:0] error_bits = 0;
+  logic [4:0] error_bits = 0;
 
   // translate tables as loaded through the register port, and the replica
   // that CONTROL.table_lane selects for reads
   logic [31:0] tables [256];
   logic [3:0] table_lane = 0;
 
+  // CONTROL.enable as last written, 0 after a core reset
+  bit engine_enabled = 0;
+
   // register accesses, done in the order posted
   typedef struct packed {
     logic        we;
@@ -205,6 +215,7 @@
   logic [31:0] reg_result [int];
   bit reg_abandoned [int];
   realtime reg_done_time [int];
+  realtime reg_start_time [int];
 
   function automatic int reg_post(logic we, logic [9:0] addr, logic [31:0] wdata);
     reg_requests.push_back('{we: we, addr: addr, wdata: wdata});
--- a/tb/reg_driver.sv
+++ b/tb/reg_driver.sv
@@ -35,6 +35,7 @@
       reg_we = request.we;
       reg_addr = request.addr;
       reg_wdata = request.wdata;
+      reg_start_time[reg_finished] = $realtime;
 
       // a table access waits for a TR, and any access for the core to leave reset
       waited = 0;
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -8,8 +8,8 @@
   localparam int CASE_LIMIT = 40000;
   localparam longint RUN_LIMIT = 64'd3_000_000;
 
-  // vectors of the patched copy that make eco1-sources writes
-  localparam string CASES = "build/eco1/src/tests/cases/";
+  // vectors of the patched copy that make eco2-sources writes
+  localparam string CASES = "build/eco2/src/tests/cases/";
 
   // clocks and resets
   realtime period_ns = 1.0;
@@ -207,6 +207,19 @@
   realtime core_release_time = 0;
   bit core_released = 0;
 
+  // cycles that the command after a core reset waits before the bench enables the engine
+  int enable_hold = 0;
+
+  // clk edge after the request's reg_clk edge at which the core makes a register write
+  int write_edge = 0;
+
+  // reg_clk edges with reg_ack high
+  int reg_acks = 0;
+
+  always @(posedge reg_clk)
+    if (reg_ack === 1'b1)
+      reg_acks++;
+
   // stores already taken when cmd_irq rose, or -1
   int irq_stores = -1;
 
@@ -276,12 +289,38 @@
       fail($sformatf("register %h (%s) reads %h, expected %h", addr, what, data, want));
   endtask
 
+  function automatic void note_control(logic [31:0] data);
+    table_lane = data[7:4];
+    engine_enabled = data[0];
+  endfunction
+
+  task automatic enable_engine();
+    reg_write(REG_CONTROL, {24'd0, table_lane, 4'd1});
+    note_control({24'd0, table_lane, 4'd1});
+  endtask
+
+  // At a reg_clk edge, stretch the next cycle so that the following edge falls
+  // offset_ps before a clk edge
+  task automatic place_reg_clk(int offset_ps);
+    realtime now_ns;
+    longint now_ps;
+    longint next_ps;
+    longint clock_ps = longint'(period_ns * 1000.0);
+    longint reg_ps = longint'(reg_period_ns * 1000.0);
+
+    @(posedge reg_clk);
+    now_ns = $realtime;
+    now_ps = longint'(now_ns * 1000.0);
+    next_ps = now_ps + reg_ps;
+    reg_stretch_ns = real'((((clock_ps / 2 - longint'(offset_ps) - next_ps) % clock_ps) + clock_ps) % clock_ps) / 1000.0;
+  endtask
+
   // resets
 
   // reads posted around a core reset: the TABLE read before it, the ID read in it
   int reset_reads = -1;
 
-  task automatic core_reset(int length);
+  task automatic core_reset(int length, bit with_read = 1);
     #(period_ns * 0.37);
     rst_n = 0;
     status_edge = longint'(cycle);
@@ -292,8 +331,10 @@
     stores_seen = 0;
     error_bits = 0;
     table_lane = 0;
+    engine_enabled = 0;
     repeat (2) @(negedge clk);
-    reset_reads = reg_post(0, REG_ID, 0);
+    if (with_read)
+      reset_reads = reg_post(0, REG_ID, 0);
     repeat (length - 2) @(negedge clk);
     #(period_ns * 0.23);
     rst_n = 1;
@@ -398,12 +439,148 @@
       @(posedge reg_clk);
     repeat (2) @(posedge reg_clk);
     reg_reset();
-    table_lane = data[7:4];
+    note_control(data);
     reg_wait(id);
     if (!reg_abandoned.exists(id))
       fail("CONTROL write acknowledged before the register-port reset that was to abandon it");
   endtask
 
+  // resets with no access in flight
+
+  task automatic reg_reset_alone();
+    reg_idle();
+    repeat (4) @(posedge reg_clk);
+    reg_reset();
+    repeat (4) @(posedge reg_clk);
+  endtask
+
+  task automatic core_reset_alone();
+    reg_idle();
+    core_reset(8, 0);
+    core_released = 0;
+    for (int waited = 0; waited < 100; waited++) begin
+      @(negedge clk);
+      if (cmd_ready) begin
+        fail("cmd_ready rose after a core reset with no CONTROL write");
+        break;
+      end
+    end
+  endtask
+
+  // A core reset after the core has made a CONTROL write of 1 and before its
+  // reg_ack. cmd_ready rises at the edge after the write, which is when the core
+  // side raises its acknowledge, and the reset falls in that cycle. reg_clk
+  // edges are first placed 501 ps before clk edges, so that no reg_clk edge
+  // samples the acknowledge before the reset clears it.
+  task automatic control_reset();
+    int id;
+    int acks;
+    int waited;
+
+    reg_idle();
+    if (engine_enabled || cmd_ready)
+      fail("the engine is enabled before the CONTROL write to be cut by a core reset");
+    repeat (4) @(posedge reg_clk);
+    place_reg_clk(501);
+    acks = reg_acks;
+    id = reg_post(1, REG_CONTROL, 32'd1);
+    for (waited = 0; !cmd_ready && waited < 40; waited++)
+      @(negedge clk);
+    if (!cmd_ready) begin
+      fail("cmd_ready did not rise after a CONTROL write of 1");
+      return;
+    end
+    if (reg_acks != acks || reg_finished > id)
+      fail("CONTROL write acknowledged before the core reset that was to cut it");
+
+    core_reset(8, 0);
+    core_released = 0;
+    for (waited = 0; !cmd_ready && waited < 200; waited++)
+      @(negedge clk);
+    if (!cmd_ready)
+      fail("cmd_ready stayed low after a core reset that cut a CONTROL write of 1");
+    reg_wait(id);
+    if (reg_abandoned.exists(id))
+      fail("CONTROL write cut by a core reset was abandoned");
+    else if (reg_done_time[id] < core_release_time)
+      fail("CONTROL write cut by a core reset was acknowledged in the reset");
+    note_control(32'd1);
+  endtask
+
+  // A CONTROL write that turns the idle engine off or on, returning in the cycle
+  // after the edge that makes it, in which cmd_ready still shows the old enable.
+  // write_edge comes from clear_event.
+  task automatic control_then_offer(bit enable);
+    int id;
+
+    reg_idle();
+    if (write_edge < 2)
+      fail("the core's register write edge has not been timed");
+    if (engine_enabled == enable)
+      fail($sformatf("case %0d: CONTROL.enable is %0d already", case_number, enable));
+    repeat (4) @(posedge reg_clk);
+    id = reg_post(1, REG_CONTROL, {24'd0, table_lane, 3'd0, enable});
+    wait (reg_req);
+    @(posedge reg_clk);
+    repeat (write_edge) @(posedge clk);
+    @(negedge clk);
+    if (cmd_ready == enable)
+      fail($sformatf("case %0d: cmd_ready is %0d in the cycle after the CONTROL write, not the old enable",
+                     case_number, cmd_ready));
+    note_control({24'd0, table_lane, 3'd0, enable});
+  endtask
+
+  // ERRORS bit 4 cleared in the cycle of an event. A CONTROL write that disables
+  // the idle engine first times the core side, since cmd_ready falls one clk
+  // edge after the edge that makes the write. An ERRORS write is made at the
+  // same edge after its request, and cmd_valid is high for that edge alone.
+  // Dropping cmd_valid without a transfer breaks the rule of the command link,
+  // but the disabled engine takes nothing, and only a single-cycle event can
+  // tell the order of clear and set, because a longer one sets the bit again.
+  task automatic clear_event();
+    int id;
+
+    write_edge = 0;
+    reg_idle();
+    if (!engine_enabled || !cmd_ready)
+      fail("the engine is not idle and enabled before the ERRORS clear");
+
+    // time the write
+    repeat (4) @(posedge reg_clk);
+    id = reg_post(1, REG_CONTROL, {24'd0, table_lane, 4'd0});
+    wait (reg_req);
+    @(posedge reg_clk);
+    for (int count = 1; count <= 12 && write_edge == 0; count++) begin
+      @(posedge clk);
+      @(negedge clk);
+      if (!cmd_ready)
+        write_edge = count - 1;
+    end
+    reg_wait(id);
+    note_control({24'd0, table_lane, 4'd0});
+    if (write_edge < 2) begin
+      fail("cmd_ready did not fall after a CONTROL write of 0");
+      return;
+    end
+
+    // clear with a one-cycle event
+    repeat (4) @(posedge reg_clk);
+    id = reg_post(1, REG_ERRORS, 32'h0000_0010);
+    wait (reg_req);
+    @(posedge reg_clk);
+    repeat (write_edge - 1) @(posedge clk);
+    @(negedge clk);
+    cmd_data = '0;
+    cmd_valid = 1;
+    @(posedge clk);
+    @(negedge clk);
+    cmd_valid = 0;
+    reg_wait(id);
+    error_bits[4] = 1;
+    if (verbose)
+      $display("ERRORS clear and event at clk edge %0d after the request", write_edge);
+  endtask
+
   // command and status links
 
   function automatic void clear_observations();
@@ -424,6 +601,7 @@
   task automatic issue(command_t cmd, int gap, int hold, bit irq_now);
     longint offered;
     int cycles_after_release = 0;
+    int enable_id = -1;
 
     current = cmd;
     clear_observations();
@@ -441,7 +619,7 @@
       @(negedge clk);
       cycles_after_release++;
       if (hold > 0 && longint'(cycle) - offered == longint'(hold))
-        void'(reg_post(1, REG_CONTROL, 32'd1));
+        enable_id = reg_post(1, REG_CONTROL, {24'd0, table_lane, 4'd1});
       if (longint'(cycle) - offered > CASE_LIMIT) begin
         fail($sformatf("case %0d: command never taken: %s", case_number, describe(cmd)));
         finish_run();
@@ -450,12 +628,23 @@
     command_edge = longint'(cycle) + 1;
     status_edge = 64'h7FFF_FFFF_FFFF_FFFF;
 
-    if (hold > 0 && longint'(cycle) - offered < longint'(hold))
-      fail($sformatf("case %0d: command taken while CONTROL.enable was 0", case_number));
+    // The CONTROL write that enables the engine reaches the core two clk edges
+    // after reg_clk takes its request, and is made at the edge after that, so
+    // cmd_ready cannot rise sooner. It must rise before the write's reg_ack.
+    if (hold > 0) begin
+      if (longint'(cycle) - offered < longint'(hold) || enable_id < 0 || !reg_start_time.exists(enable_id))
+        fail($sformatf("case %0d: command taken while CONTROL.enable was 0", case_number));
+      else if ($realtime < reg_start_time[enable_id] + reg_period_ns / 2 + 3 * period_ns)
+        fail($sformatf("case %0d: command taken before the CONTROL write could reach the core", case_number));
+      else if (reg_finished > enable_id)
+        fail($sformatf("case %0d: command taken only after the reg_ack of the CONTROL write", case_number));
+      note_control({24'd0, table_lane, 4'd1});
+      error_bits[4] = 1;
+    end
     if (core_released) begin
       core_released = 0;
-      if (cycles_after_release > 5)
-        fail($sformatf("command offered from the release of rst_n taken after %0d cycles",
+      if (hold == 0 && cycles_after_release > 5)
+        fail($sformatf("command offered after a core reset and the enable taken after %0d cycles",
                        cycles_after_release + 1));
     end
 
@@ -651,6 +840,7 @@
     line_t original [logic [46:0]];
     bit dynamic;
     int id;
+    int hold;
 
     case_number = int'(head[15:0]);
     cases_run++;
@@ -719,20 +909,32 @@
 
     if (action == ACT_DISABLED) begin
       reg_write(REG_CONTROL, 32'd0);
-      table_lane = 0;
+      note_control(32'd0);
       reg_expect(REG_CONTROL, 32'd0, "CONTROL");
     end
 
-    issue(cmd, gap, action == ACT_DISABLED ? 150 : 0,
-          flags[F_IRQ] && (irq_kind == IRQ_AT_START || irq_kind == IRQ_HELD));
+    // The command waits on the disabled engine with ACT_DISABLED, ACT_HELD and
+    // after a core reset with a hold. Any other is offered once the engine is on.
+    hold = action == ACT_DISABLED ? 150 : action == ACT_HELD ? int'(param[15:0]) : enable_hold;
+    enable_hold = 0;
+    if (hold > 0 && engine_enabled)
+      fail($sformatf("case %0d: command to be held, but the engine is enabled", case_number));
+    if (action == ACT_OFFER_AS_DISABLED || action == ACT_OFFER_AS_ENABLED)
+      control_then_offer(action == ACT_OFFER_AS_ENABLED);
+    else if (hold == 0 && !engine_enabled)
+      enable_engine();
+
+    issue(cmd, gap, hold, flags[F_IRQ] && (irq_kind == IRQ_AT_START || irq_kind == IRQ_HELD));
     await_status(got, flags[F_IRQ] ? irq_kind : IRQ_NONE, irq_param, action, param);
 
     if (env.l1_mode == L1_LISTED && listed_tags.size() != 0)
       fail($sformatf("case %0d: status with %0d listed returns not made", case_number, listed_tags.size()));
 
     // the reads across a core reset are checked after the next command
-    if (action == ACT_CORE_RESET)
+    if (action == ACT_CORE_RESET) begin
+      enable_hold = int'(param[47:32]);
       return;
+    end
     if (reset_reads >= 0)
       check_reset_reads();
 
@@ -773,9 +975,9 @@
       ACT_CONTROL_WRITE: begin
         id = reg_posted - 1;
         if (reg_finished <= id)
-          fail($sformatf("case %0d: CONTROL write still waiting at the status of the TR", case_number));
+          fail($sformatf("case %0d: CONTROL write still waiting at the status", case_number));
         reg_idle();
-        table_lane = param[7:4];
+        note_control(param[31:0]);
       end
       ACT_HELD_WRITE_REG_RESET: begin
         reg_idle();
@@ -816,7 +1018,7 @@
       check_reset_reads();
     reg_idle();
     reg_expect(REG_ID, 32'h4D43_4500 + 32'(lanes), "ID");
-    reg_expect(REG_CONTROL, {24'd0, table_lane, 4'd1}, "CONTROL");
+    reg_expect(REG_CONTROL, {24'd0, table_lane, 3'd0, engine_enabled}, "CONTROL");
     reg_expect(REG_STATE, 32'd0, "STATE");
     reg_expect(REG_INSTRUCTIONS, 32'(statuses_seen), "INSTRUCTIONS");
     reg_expect(REG_STORES, 32'(stores_seen), "STORES");
@@ -835,23 +1037,23 @@
     reg_expect(REG_INSTRUCTIONS, 32'd0, "INSTRUCTIONS after a write");
     reg_expect(REG_STORES, 32'd0, "STORES after a write");
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
-    table_lane = 4'hF;
+    note_control(32'hFFFF_FFFF);
     reg_expect(REG_CONTROL, 32'h0000_00F1, "CONTROL");
     reg_expect(REG_TABLE + 10'h41, 32'd0, "TABLE with table_lane 15");
 
     // back to replica 0 for the table reads of later cases
     reg_write(REG_CONTROL, 32'h0000_0001);
-    table_lane = 0;
+    note_control(32'h0000_0001);
     reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL");
     reg_expect(REG_TABLE + 10'h41, tables[8'h41], "TABLE with table_lane 0");
   endtask
 
   task automatic check_errors();
     reg_idle();
-    reg_expect(REG_ERRORS, {28'd0, error_bits}, "ERRORS");
+    reg_expect(REG_ERRORS, {27'd0, error_bits}, "ERRORS");
     reg_write(REG_ERRORS, 32'h0000_0005);
-    error_bits &= 4'b1010;
-    reg_expect(REG_ERRORS, {28'd0, error_bits}, "ERRORS after clearing bits 0 and 2");
+    error_bits &= 5'b11010;
+    reg_expect(REG_ERRORS, {27'd0, error_bits}, "ERRORS after clearing bits 0 and 2");
     reg_write(REG_ERRORS, 32'hFFFF_FFFF);
     error_bits = 0;
     reg_expect(REG_ERRORS, 32'd0, "ERRORS after clearing");
@@ -909,6 +1111,7 @@
     lanes = int'(id - 32'h4D43_4500);
     if (id[31:8] != 24'h4D4345 || lanes < 8 || lanes > 12)
       fail($sformatf("ID reads %h", id));
+    enable_engine();
 
     next_word = 0;
     while (!finished && vectors[next_word][255:248] != REC_END) begin
@@ -929,7 +1132,9 @@
           if (word[10]) begin
             reg_write(word[9:0], word[63:32]);
             if (word[9:0] == REG_CONTROL)
-              table_lane = word[39:36];
+              note_control(word[63:32]);
+            if (word[9:0] == REG_ERRORS)
+              error_bits &= ~word[36:32];
             if (word[9:8] == 2'b01)
               tables[word[7:0]] = word[63:32];
           end else begin
@@ -945,6 +1150,10 @@
             PROC_CORE_RESET: core_reset_read(word[15:8], word[63:32]);
             PROC_REG_RESET: reg_reset_read(word[15:8], word[63:32]);
             PROC_CONTROL_ABANDONED: control_abandoned(word[63:32]);
+            PROC_REG_RESET_ALONE: reg_reset_alone();
+            PROC_CORE_RESET_ALONE: core_reset_alone();
+            PROC_CONTROL_RESET: control_reset();
+            PROC_CLEAR_EVENT: clear_event();
             default: fail($sformatf("unknown procedure %0d", word[7:0]));
           endcase
           next_word++;
