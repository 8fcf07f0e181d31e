// Cycle counts of the links around commands that end without a run, core resets and
// register events, on one release's RTL. A harness of its own, never part of the bench.

`timescale 1ns / 1ps

module immediate_status_probe;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [223:0] cmd_data = '0;
  logic         cmd_irq = 0;
  logic         sts_valid;
  logic         sts_ready = 1;
  logic [199:0] sts_data;
  logic         fr_valid;
  logic         fr_ready = 1;
  logic [51:5]  fr_addr;
  logic [7:0]   fr_tag;
  logic         rt_valid = 0;
  logic [7:0]   rt_tag = '0;
  logic [255:0] rt_data = '0;
  logic         st_valid;
  logic         st_ready = 1;
  logic [51:5]  st_addr;
  logic [255:0] st_data;
  logic [31:0]  st_mask;
  logic         tlb_req_valid;
  logic         tlb_req_ready = 1;
  logic [51:0]  tlb_req_vpn;
  logic         tlb_req_store;
  logic         tlb_rsp_valid = 0;
  logic [39:0]  tlb_rsp_ppn = '0;
  logic [2:0]   tlb_rsp_fault = '0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  apiary_mce dut (
    .clk (clk), .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data), .cmd_irq (cmd_irq),
    .sts_valid (sts_valid), .sts_ready (sts_ready), .sts_data (sts_data),
    .fr_valid (fr_valid), .fr_ready (fr_ready), .fr_addr (fr_addr), .fr_tag (fr_tag),
    .rt_valid (rt_valid), .rt_tag (rt_tag), .rt_data (rt_data),
    .st_valid (st_valid), .st_ready (st_ready), .st_addr (st_addr), .st_data (st_data),
    .st_mask (st_mask),
    .tlb_req_valid (tlb_req_valid), .tlb_req_ready (tlb_req_ready), .tlb_req_vpn (tlb_req_vpn),
    .tlb_req_store (tlb_req_store), .tlb_rsp_valid (tlb_rsp_valid), .tlb_rsp_ppn (tlb_rsp_ppn),
    .tlb_rsp_fault (tlb_rsp_fault),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  always #0.5 clk = !clk;

  initial begin
    #0.37;
    forever #2.0 reg_clk = !reg_clk;
  end

  string release_name = "?";
  int misses = 0;

  task automatic miss(input string text);
    $display("PROBE MISS %s", text);
    misses++;
  endtask

  // TLB and L1
  // Every request is answered in the cycle after its transfer, and every fetch returns
  // in the cycle after its own, so the engine never waits on either.
  logic [2:0]  fault_of [logic [51:0]];
  logic [51:0] tlb_queue [$];
  logic [7:0]  fetch_queue [$];
  logic [46:0] fetch_lines [$];

  always @(negedge clk) begin
    if (tlb_rsp_valid)
      void'(tlb_queue.pop_front());
    tlb_rsp_valid = tlb_queue.size() > 0;
    if (tlb_rsp_valid) begin
      tlb_rsp_ppn = tlb_queue[0][39:0];
      tlb_rsp_fault = fault_of.exists(tlb_queue[0]) ? fault_of[tlb_queue[0]] : 3'd0;
    end

    rt_valid = fetch_queue.size() > 0;
    if (rt_valid) begin
      rt_tag = fetch_queue.pop_front();
      rt_data = {8{32'(fetch_lines.pop_front())}};
    end
  end

  // link monitor
  // Edge n is the nth rising clk edge after rst_n last rose, and an event "at edge n"
  // was sampled there, in the cycle that ends at it.
  longint edge_number = 0;
  longint command_edge;
  longint status_edge;
  longint ready_edge;
  longint first_ready_edge = -1;
  longint busy_rise;
  longint busy_fall;
  longint count_edge;
  longint error_edge;
  longint fault_edge;
  int     fetches;
  int     stores;
  logic [51:0] request_vpns [$];
  longint      request_edges [$];
  logic        request_stores [$];
  longint      store_edges [$];
  longint      store_count_edges [$];
  int          line_stores [logic [46:0]];
  logic [31:0] last_instructions;
  logic [31:0] last_stores;
  logic [3:0]  last_errors;

  task automatic clear_log();
    command_edge = -1;
    status_edge = -1;
    ready_edge = -1;
    busy_rise = -1;
    busy_fall = -1;
    count_edge = -1;
    error_edge = -1;
    fault_edge = -1;
    fetches = 0;
    stores = 0;
    request_vpns.delete();
    request_edges.delete();
    request_stores.delete();
    store_edges.delete();
    store_count_edges.delete();
    line_stores.delete();
  endtask

  always @(posedge clk) begin
    edge_number++;

    if (cmd_valid && cmd_ready)
      command_edge = edge_number;
    if (cmd_ready && ready_edge < 0 && status_edge >= 0)
      ready_edge = edge_number;
    if (cmd_ready && first_ready_edge < 0)
      first_ready_edge = edge_number;
    if (sts_valid && sts_ready && status_edge < 0)
      status_edge = edge_number;

    if (command_edge >= 0) begin
      if (dut.u_regs.eng_busy && busy_rise < 0)
        busy_rise = edge_number;
      if (!dut.u_regs.eng_busy && busy_rise >= 0 && busy_fall < 0)
        busy_fall = edge_number;
      if (dut.u_regs.counters[0] != last_instructions && count_edge < 0)
        count_edge = edge_number;
      if (dut.u_regs.errors != last_errors && error_edge < 0)
        error_edge = edge_number;
      if (dut.u_regs.counters[1] != last_stores)
        store_count_edges.push_back(edge_number);
    end
    last_instructions = dut.u_regs.counters[0];
    last_stores = dut.u_regs.counters[1];
    last_errors = dut.u_regs.errors;

    if (tlb_req_valid && tlb_req_ready) begin
      tlb_queue.push_back(tlb_req_vpn);
      request_vpns.push_back(tlb_req_vpn);
      request_edges.push_back(edge_number);
      request_stores.push_back(tlb_req_store);
    end
    if (tlb_rsp_valid && tlb_rsp_fault != 3'd0 && fault_edge < 0)
      fault_edge = edge_number;
    if (fr_valid && fr_ready) begin
      fetch_queue.push_back(fr_tag);
      fetch_lines.push_back(fr_addr);
      fetches++;
    end
    if (st_valid && st_ready) begin
      stores++;
      store_edges.push_back(edge_number);
      line_stores[st_addr] = line_stores.exists(st_addr) ? line_stores[st_addr] + 1 : 1;
    end
  end

  // drivers
  function automatic logic [223:0] command(input logic [3:0] op, input logic [63:0] addr1,
                                           input logic [63:0] addr2, input logic [31:0] len1,
                                           input logic [31:0] len2 = 0, input logic [17:0] reserved = 0);
    return {reserved, 2'd0, op, 8'h5A, len2, len1, addr2, addr1};
  endfunction

  task automatic send(input logic [223:0] data);
    clear_log();
    @(negedge clk);
    cmd_valid = 1;
    cmd_data = data;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 0;
    while (status_edge < 0)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  realtime ack_time;
  realtime ready_time;

  always @(posedge reg_ack)
    ack_time = $realtime;
  always @(posedge cmd_ready)
    ready_time = $realtime;

  task automatic register_access(input logic write, input logic [9:0] address,
                                 input logic [31:0] value, output logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    do @(negedge reg_clk); while (!reg_ack);
    data = reg_rdata;
    reg_req = 0;
  endtask

  logic core_reset_seen = 0;

  // core reset of one clk cycle, released at a falling edge so that edge 1 comes half a
  // cycle later
  task automatic core_reset();
    @(negedge clk);
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    edge_number = 0;
    first_ready_edge = -1;
    core_reset_seen = 1;
  endtask

  // every output valid and ready known from edge 1 after the first core reset
  always @(posedge clk)
    if (core_reset_seen && edge_number >= 1 && $isunknown({cmd_ready, sts_valid, fr_valid, st_valid, tlb_req_valid}))
      miss($sformatf("unknown output valid at edge %0d: %b", edge_number, {cmd_ready, sts_valid, fr_valid, st_valid, tlb_req_valid}));
  always @(posedge reg_clk)
    if (reg_rst_n && $isunknown(reg_ack))
      miss("unknown reg_ack");

  function automatic int most_stores_of_a_line();
    int most = 0;
    foreach (line_stores[line])
      if (line_stores[line] > most)
        most = line_stores[line];
    return most;
  endfunction

  task automatic requests_of(input string name);
    string text = "";
    foreach (request_vpns[k])
      text = {text, $sformatf(" %s%h@%0d", request_stores[k] ? "w" : "r", request_vpns[k], request_edges[k])};
    $display("PROBE %s %s: requests%s", release_name, name, text);
  endtask

  // most stores to one line, most requests of one page by one operand
  task automatic repeats_of(input string name);
    int requests [string];
    int most = 0;
    int late = 0;
    foreach (request_vpns[k]) begin
      string key = $sformatf("%0d %h", request_stores[k], request_vpns[k]);
      requests[key] = requests.exists(key) ? requests[key] + 1 : 1;
      if (requests[key] > most)
        most = requests[key];
    end
    foreach (store_edges[k])
      if (k >= store_count_edges.size() || store_count_edges[k] != store_edges[k] + 2)
        late++;
    $display("PROBE %s %s: %0d requests, at most %0d of one page, %0d stores, at most %0d to one line, %0d not counted two cycles after, end %0d",
             release_name, name, request_vpns.size(), most, stores, most_stores_of_a_line(), late,
             sts_data[196:194]);
    if (late != 0)
      miss($sformatf("%s: STORES timing", name));
    if (most > 1)
      miss($sformatf("%s: a page requested twice", name));
    if (most_stores_of_a_line() > 1)
      miss($sformatf("%s: a line stored twice", name));
  endtask

  int status_cycles = 0;

  task automatic immediate(input string name, input logic [223:0] data, input logic [2:0] end_code);
    send(data);
    if (status_edge - command_edge != status_cycles)
      miss($sformatf("%s: %0d cycles to sts_valid", name, status_edge - command_edge));
    $display("PROBE %s %s: transfer to sts_valid %0d cycles, end %0d, cc %0d, %0d requests, %0d fetches, %0d stores",
             release_name, name, status_edge - command_edge, sts_data[196:194], sts_data[193:192],
             request_vpns.size(), fetches, stores);
    if (sts_data[196:194] != end_code || request_vpns.size() + fetches + stores != 0)
      miss(name);
  endtask

  logic [31:0] data;
  logic        enabled_at_reset;

  initial begin
    void'($value$plusargs("release=%s", release_name));
    void'($value$plusargs("status_cycles=%d", status_cycles));
    clear_log();

    // a command held from the release of the core reset
    #1.1;
    rst_n = 1;
    edge_number = 0;
    core_reset_seen = 1;
    cmd_valid = 1;
    cmd_data = command(4'd0, 64'h0, 64'h0, 32'd16);
    repeat (8) @(negedge clk);
    cmd_valid = 0;
    enabled_at_reset = command_edge >= 0;
    if (enabled_at_reset) begin
      $display("PROBE %s reset: cmd_ready first sampled high at edge %0d, command taken at edge %0d",
               release_name, first_ready_edge, command_edge);
      if (first_ready_edge != 4 || command_edge != 4)
        miss("first command after the core reset");
      while (status_edge < 0)
        @(negedge clk);
    end else begin
      $display("PROBE %s reset: cmd_ready low through edge 8", release_name);
    end

    // one cycle of cmd_valid, ending at edge 1, 2 or 3, on a disabled engine
    if (!enabled_at_reset) begin
      for (int last = 1; last <= 3; last++) begin
        core_reset();
        clear_log();
        repeat (last - 1) @(negedge clk);
        cmd_valid = 1;
        @(negedge clk);
        cmd_valid = 0;
        register_access(0, 10'h003, 0, data);
        $display("PROBE %s offered_disabled: cmd_valid sampled at edge %0d only, ERRORS %h",
                 release_name, last, data);
        if (data[4] != (last == 3))
          miss("ERRORS bit 4 after the core reset");
      end
    end

    // CONTROL write that sets enable on an idle engine
    register_access(1, 10'h001, 0, data);
    repeat (4) @(negedge clk);
    register_access(1, 10'h001, 1, data);
    $display("PROBE %s enable: cmd_ready rose at %0.2f ns, reg_ack at %0.2f ns",
             release_name, ready_time, ack_time);
    if (!(ready_time < ack_time))
      miss("cmd_ready not high before reg_ack");
    register_access(1, 10'h003, 32'h1F, data);
    register_access(1, 10'h004, 0, data);
    register_access(1, 10'h005, 0, data);
    repeat (4) @(negedge clk);

    // commands that end at once
    immediate("specification exception, op 0", command(4'd0, 64'h1000, 64'h2000, 32'd16), 3'd4);
    $display("PROBE %s events: busy %0d to %0d, INSTRUCTIONS %0d, ERRORS %0d, cmd_ready %0d, after transfer %0d to status %0d",
             release_name, busy_rise - command_edge, busy_fall - status_edge,
             count_edge - status_edge, error_edge - status_edge, ready_edge - status_edge,
             command_edge, status_edge);
    if (busy_rise - command_edge != 1 || busy_fall - status_edge != 1 || count_edge - status_edge != 2
        || error_edge - status_edge != 2 || ready_edge - status_edge != 1)
      miss("busy, count or cmd_ready timing");
    immediate("specification exception, reserved bit", command(4'd1, 64'h1000, 64'h2000, 32'd16, 0, 18'h1), 3'd4);
    immediate("specification exception, MVC len1 = 0", command(4'd1, 64'h1000, 64'h2000, 32'd0), 3'd4);
    immediate("specification exception, CLC len1 = 257", command(4'd3, 64'h1000, 64'h2000, 32'd257), 3'd4);
    immediate("MVCL len1 = 0", command(4'd2, 64'h1000, 64'h2000, 32'd0, 32'd100), 3'd0);
    immediate("destructive MVCL", command(4'd2, 64'h1010, 64'h1000, 32'd64, 32'd64), 3'd0);

    // MVC of 200 bytes, both operands across a page, operand 1's first page faulting
    fault_of[52'h1] = 3'd5;
    send(command(4'd1, 64'h1F80, 64'h5FA0, 32'd200));
    requests_of("MVC, operand 1 page 1 faults");
    $display("PROBE %s MVC, operand 1 page 1 faults: fault answer at edge %0d, end %0d, fault %0d, %0d fetches, %0d stores",
             release_name, fault_edge, sts_data[196:194], sts_data[199:197], fetches, stores);
    if (request_vpns.size() != 4 || request_edges[2] != fault_edge + 1 || request_edges[3] != fault_edge + 2
        || sts_data[196:194] != 3'd2 || fetches + stores != 0)
      miss("requests after the fault");
    fault_of.delete();

    // operands that wrap at 2^64, both pages of operand 1 faulting
    fault_of[52'hF_FFFF_FFFF_FFFF] = 3'd5;
    fault_of[52'h0] = 3'd6;
    send(command(4'd1, 64'hFFFF_FFFF_FFFF_FFC0, 64'h3000, 32'd128));
    requests_of("MVC, operand 1 wraps");
    $display("PROBE %s MVC, operand 1 wraps: end %0d, fault %0d", release_name, sts_data[196:194], sts_data[199:197]);
    if (request_vpns[0] != 52'hF_FFFF_FFFF_FFFF || request_vpns[1] != 52'h0 || sts_data[199:194] != {3'd5, 3'd2})
      miss("operand 1 across 2^64");
    fault_of.delete();
    fault_of[52'h0] = 3'd3;
    send(command(4'd3, 64'h3000, 64'hFFFF_FFFF_FFFF_FFE0, 32'd128));
    requests_of("CLC, operand 2 wraps");
    $display("PROBE %s CLC, operand 2 wraps: end %0d, fault %0d", release_name, sts_data[196:194], sts_data[199:197]);
    if (request_vpns[1] != 52'hF_FFFF_FFFF_FFFF || request_vpns[2] != 52'h0 || sts_data[199:194] != {3'd3, 3'd3})
      miss("operand 2 across 2^64");
    fault_of.delete();

    // pages requested and lines stored
    send(command(4'd2, 64'h1_0F80, 64'h2_0FC0, 32'd9000, 32'd9000));
    repeats_of("MVCL of 9000 bytes");
    send(command(4'd2, 64'h3_0F00, 64'h3_0FF0, 32'd8000, 32'd3000));
    repeats_of("MVCL with pad, operands in one page");
    send(command(4'd2, 64'h4_0800, 64'h4_1000, 32'd5000, 32'd5000));
    repeats_of("MVCL, destination below the source");
    send(command(4'd1, 64'h5_0FF8, 64'h5_0FF5, 32'd256));
    repeats_of("MVC d = 3");
    send(command(4'd1, 64'h6_0FE8, 64'h6_0FC8, 32'd256));
    repeats_of("MVC d = 32");
    send(command(4'd1, 64'h7_0FF0, 64'h7_0FA0, 32'd256));
    repeats_of("MVC d = 80");
    send(command(4'd4, 64'h8_0FF0, 64'h0, 32'd256));
    repeats_of("TR of 256 bytes");

    // a one-cycle core reset in the middle of an MVCL, then a move
    @(negedge clk);
    cmd_valid = 1;
    cmd_data = command(4'd2, 64'h9_0F80, 64'hA_0FC0, 32'd9000, 32'd9000);
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 0;
    repeat (100) @(negedge clk);
    core_reset();
    repeat (4) @(negedge clk);
    register_access(1, 10'h001, 1, data);
    send(command(4'd1, 64'h5_0FF8, 64'h5_0FF5, 32'd256));
    repeats_of("MVC d = 3 after a core reset during an MVCL");
    if (stores != 9 || sts_data[196:194] != 3'd0)
      miss("MVC after a core reset");

    $display("PROBE %s done, %0d misses", release_name, misses);
    $finish;
  end

  // Both resets fall just after time 0, so that their synchronizers see the edge, and
  // last one cycle of their own clock.
  initial begin
    #0.1;
    rst_n = 0;
    reg_rst_n = 0;
    #4.0;
    reg_rst_n = 1;
  end

  initial begin
    #200000;
    $display("PROBE MISS time-out");
    $finish;
  end

endmodule
