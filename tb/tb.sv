// Self-checking top-level testbench of apiary_mce

`timescale 1ns / 1ps

module tb;
  import tb_pkg::*;

  localparam int CASE_LIMIT = 40000;
  localparam longint RUN_LIMIT = 64'd3_000_000;

  // clocks and resets
  realtime period_ns = 1.0;
  realtime reg_period_ns = 4.002;
  realtime reg_phase_ns = 0.37;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // engine ports
  logic         cmd_valid;
  logic         cmd_ready;
  logic [223:0] cmd_data;
  logic         cmd_irq;
  logic         sts_valid;
  logic         sts_ready;
  logic [199:0] sts_data;
  logic         fr_valid;
  logic         fr_ready;
  logic [51:5]  fr_addr;
  logic [7:0]   fr_tag;
  logic         rt_valid;
  logic [7:0]   rt_tag;
  logic [255:0] rt_data;
  logic         st_valid;
  logic         st_ready;
  logic [51:5]  st_addr;
  logic [255:0] st_data;
  logic [31:0]  st_mask;
  logic         tlb_req_valid;
  logic         tlb_req_ready;
  logic [51:0]  tlb_req_vpn;
  logic         tlb_req_store;
  logic         tlb_rsp_valid;
  logic [39:0]  tlb_rsp_ppn;
  logic [2:0]   tlb_rsp_fault;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;


  apiary_mce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_irq        (cmd_irq),
    .sts_valid      (sts_valid),
    .sts_ready      (sts_ready),
    .sts_data       (sts_data),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_addr        (fr_addr),
    .fr_tag         (fr_tag),
    .rt_valid       (rt_valid),
    .rt_tag         (rt_tag),
    .rt_data        (rt_data),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_mask        (st_mask),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_ready  (tlb_req_ready),
    .tlb_req_vpn    (tlb_req_vpn),
    .tlb_req_store  (tlb_req_store),
    .tlb_rsp_valid  (tlb_rsp_valid),
    .tlb_rsp_ppn    (tlb_rsp_ppn),
    .tlb_rsp_fault  (tlb_rsp_fault),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  l1_model u_l1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_addr         (fr_addr),
    .fr_tag          (fr_tag),
    .rt_valid        (rt_valid),
    .rt_tag          (rt_tag),
    .rt_data         (rt_data),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask)
  );

  tlb_model u_tlb (
    .clk           (clk),
    .rst_n         (rst_n),
    .tlb_req_valid (tlb_req_valid),
    .tlb_req_ready (tlb_req_ready),
    .tlb_req_vpn   (tlb_req_vpn),
    .tlb_req_store (tlb_req_store),
    .tlb_rsp_valid (tlb_rsp_valid),
    .tlb_rsp_ppn   (tlb_rsp_ppn),
    .tlb_rsp_fault (tlb_rsp_fault)
  );

  reg_driver u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  link_checker u_check (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .reg_clk                  (reg_clk),
    .reg_rst_n                (reg_rst_n),
    .cmd_valid                (cmd_valid),
    .cmd_ready                (cmd_ready),
    .sts_valid                (sts_valid),
    .sts_ready                (sts_ready),
    .sts_data                 (sts_data),
    .fr_valid                 (fr_valid),
    .fr_ready                 (fr_ready),
    .fr_addr                  (fr_addr),
    .fr_tag                   (fr_tag),
    .st_valid                 (st_valid),
    .st_ready                 (st_ready),
    .st_addr                  (st_addr),
    .st_data                  (st_data),
    .st_mask                  (st_mask),
    .tlb_req_valid            (tlb_req_valid),
    .tlb_req_ready            (tlb_req_ready),
    .tlb_req_vpn              (tlb_req_vpn),
    .tlb_req_store            (tlb_req_store),
    .reg_req                  (reg_req),
    .reg_ack                  (reg_ack)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2) clk = ~clk;
  end

  // reg_stretch_ns lengthens the next low phase of reg_clk once
  realtime reg_stretch_ns = 0;

  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2) reg_clk = ~reg_clk;
      if (!reg_clk && reg_stretch_ns > 0) begin
        #(reg_stretch_ns);
        reg_stretch_ns = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > RUN_LIMIT && !finished) begin
      fail("run watchdog expired");
      finish_run();
    end
  end

  // vectors and run state
  line_t vectors [0:65535];
  int next_word;
  string test;
  bit verbose;
  int lanes = 0;
  int case_number = 0;
  int cases_run = 0;
  realtime core_release_time = 0;
  bit core_released = 0;

  // stores already taken when cmd_irq rose, or -1
  int irq_stores = -1;

  // figures
  longint move_bytes = 0;
  longint move_cycles = 0;
  longint compare_bytes = 0;
  longint compare_cycles = 0;
  longint translate_bytes = 0;
  longint translate_cycles = 0;
  longint first_store_worst = -1;

  task automatic finish_run();
    finished = 1;
    if (move_cycles > 0)
      $display("FIGURE move_bytes_per_cycle %0.2f", real'(move_bytes) / real'(move_cycles));
    if (compare_cycles > 0)
      $display("FIGURE compare_bytes_per_cycle %0.2f", real'(compare_bytes) / real'(compare_cycles));
    if (translate_cycles > 0) begin
      $display("FIGURE translate_bytes_per_cycle %0.2f", real'(translate_bytes) / real'(translate_cycles));
      $display("FIGURE translate_lanes %0d", lanes);
    end
    if (first_store_worst >= 0)
      $display("FIGURE move_first_store_cycles %0d", first_store_worst);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("%0d cases of run %s checked", cases_run, test);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
    end
    $finish;
  endtask

  // register port

  task automatic reg_wait(int id);
    longint start = longint'(cycle);
    while (reg_finished <= id) begin
      @(negedge clk);
      if (longint'(cycle) - start > 64'd100_000) begin
        fail("register access never finished");
        finish_run();
      end
    end
  endtask

  task automatic reg_idle();
    if (reg_posted > 0)
      reg_wait(reg_posted - 1);
  endtask

  task automatic reg_read(logic [9:0] addr, output logic [31:0] data);
    int id = reg_post(0, addr, 0);
    reg_wait(id);
    data = reg_result[id];
  endtask

  task automatic reg_write(logic [9:0] addr, logic [31:0] data);
    reg_wait(reg_post(1, addr, data));
  endtask

  task automatic reg_expect(logic [9:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != want)
      fail($sformatf("register %h (%s) reads %h, expected %h", addr, what, data, want));
  endtask

  // resets

  // reads posted around a core reset: the TABLE read before it, the ID read in it
  int reset_reads = -1;

  task automatic core_reset(int length);
    #(period_ns * 0.37);
    rst_n = 0;
    status_edge = longint'(cycle);
    cmd_valid = 0;
    cmd_irq = 0;
    sts_ready = 0;
    statuses_seen = 0;
    stores_seen = 0;
    error_bits = 0;
    repeat (2) @(negedge clk);
    reset_reads = reg_post(0, REG_ID, 0);
    repeat (length - 2) @(negedge clk);
    #(period_ns * 0.23);
    rst_n = 1;
    core_release_time = $realtime;
    core_released = 1;
  endtask

  task automatic reg_reset();
    #(period_ns * 0.31);
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);
    #(reg_period_ns * 0.29);
    reg_rst_n = 1;
  endtask

  // A register-port reset with a read posted from the release on. The first
  // reg_clk edge after the release falls offset_ps before a clk edge, set by one
  // stretched reg_clk cycle in the reset. Each later edge comes 2 ps closer to
  // the clk edge before it, because reg_clk runs at 4.002 ns.
  task automatic reg_release(int offset_ps);
    realtime now_ns;
    longint now_ps;
    longint clock_ps = longint'(period_ns * 1000.0);
    longint reg_ps = longint'(reg_period_ns * 1000.0);
    longint first_ps;
    int id;

    reg_idle();
    @(posedge reg_clk);
    #(reg_period_ns * 0.29);
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);

    // clk rises at half a period and then every period. Verilator cast
    // $realtime * 1000.0 to whole nanoseconds, so the time goes through now_ns.
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    first_ps = now_ps + 2 * reg_ps;
    reg_stretch_ns = real'((((clock_ps / 2 - longint'(offset_ps) - first_ps) % clock_ps) + clock_ps) % clock_ps) / 1000.0;
    @(posedge reg_clk);
    id = reg_post(0, REG_ID, 0);
    #(reg_period_ns * 0.29);
    reg_rst_n = 1;

    reg_wait(id);
    if (reg_abandoned.exists(id) || reg_result[id] != 32'h4D43_4500 + 32'(lanes))
      fail($sformatf("ID read after a register-port release %0d ps before a clk edge returned %h",
                     offset_ps, reg_result[id]));
    if (verbose)
      $display("register-port release %0d ps before a clk edge: reg_ack at reg_clk edge %0d",
               offset_ps, reg_ack_edge);
  endtask

  // command and status links

  function automatic void clear_observations();
    first_return = -1;
    first_store_valid = -1;
    first_store = -1;
    last_store = -1;
    first_store_bytes = 0;
    stored_bytes = 0;
    stores_in_instruction = 0;
    operand2_return.delete();
    any_store = 0;
  endfunction

  // Offer cmd until it is taken. With hold > 0 the engine is disabled and must
  // not take it for hold cycles, after which it is enabled again. Inputs change
  // on the falling edge, and a transfer is seen there before its rising edge.
  task automatic issue(command_t cmd, int gap, int hold, bit irq_now);
    longint offered;
    int cycles_after_release = 0;

    current = cmd;
    clear_observations();
    repeat (gap) @(negedge clk);
    cmd_valid = 1;
    cmd_data = cmd;
    irq_stores = -1;
    if (irq_now) begin
      cmd_irq = 1;
      irq_stores = 0;
    end
    offered = longint'(cycle);

    while (!cmd_ready) begin
      @(negedge clk);
      cycles_after_release++;
      if (hold > 0 && longint'(cycle) - offered == longint'(hold))
        void'(reg_post(1, REG_CONTROL, 32'd1));
      if (longint'(cycle) - offered > CASE_LIMIT) begin
        fail($sformatf("case %0d: command never taken: %s", case_number, describe(cmd)));
        finish_run();
      end
    end
    command_edge = longint'(cycle) + 1;
    status_edge = 64'h7FFF_FFFF_FFFF_FFFF;

    if (hold > 0 && longint'(cycle) - offered < longint'(hold))
      fail($sformatf("case %0d: command taken while CONTROL.enable was 0", case_number));
    if (core_released) begin
      core_released = 0;
      if (cycles_after_release > 5)
        fail($sformatf("command offered from the release of rst_n taken after %0d cycles",
                       cycles_after_release + 1));
    end

    @(negedge clk);
    cmd_valid = 0;
    cmd_data = {7{$urandom}};
  endtask

  // Wait for the status while driving cmd_irq and the case's action. Returns
  // with sts unknown when a core reset ended the instruction instead.
  task automatic await_status(output status_t sts, input int irq_kind, input int irq_param,
                              input int action, input logic [55:0] param);
    int since = 1;

    forever begin
      if (!rst_n) begin
        sts = 'x;
        while (!rst_n)
          @(negedge clk);
        return;
      end

      // cmd_irq
      if (!cmd_irq && ((irq_kind == IRQ_AFTER_CYCLES && since == irq_param) ||
                       (irq_kind == IRQ_AT_STORE && stores_in_instruction >= irq_param && irq_param > 0))) begin
        cmd_irq = 1;
        irq_stores = stores_in_instruction;
      end

      // actions during the instruction
      if (since == 1)
        case (action)
          ACT_READ_BUSY:
            void'(reg_post(0, REG_STATE, 0));
          ACT_TABLE_WRITE, ACT_HELD_WRITE_REG_RESET:
            void'(reg_post(1, REG_TABLE + 10'(param[7:0]), param[39:8]));
          ACT_REG_RESET:
            void'(reg_post(0, REG_ID, 0));
          default: ;
        endcase
      if (action == ACT_HELD_WRITE_REG_RESET && since == 20)
        fork
          reg_reset();
        join_none
      if (action == ACT_REG_RESET && since == int'(param[15:0]))
        fork
          reg_reset();
        join_none
      if (action == ACT_REG_RESET && since == int'(param[15:0]) + 1)
        void'(reg_post(0, REG_TABLE + 10'h33, 0));
      if (action == ACT_CORE_RESET && since == int'(param[15:0]) - 2)
        void'(reg_post(0, REG_TABLE + 10'h21, 0));
      if (action == ACT_CORE_RESET && since == int'(param[15:0]))
        fork
          core_reset(int'(param[31:16]));
        join_none

      sts_ready = $urandom_range(99) >= int'(env.sts_stall);
      if (sts_valid && sts_ready) begin
        sts = status_t'(sts_data);
        status_edge = longint'(cycle) + 1;
        break;
      end

      if (since > CASE_LIMIT) begin
        fail($sformatf("case %0d: no status after %0d cycles: %s", case_number, since, describe(current)));
        finish_run();
      end
      @(negedge clk);
      since++;
    end

    @(negedge clk);
    cmd_irq = 0;
    sts_ready = 0;
    statuses_seen++;
    case (sts.end_code)
      END_SPEC: error_bits[0] = 1;
      END_OP1_XLATE: error_bits[1] = 1;
      END_OP2_XLATE: error_bits[2] = 1;
      END_INTERRUPTED: error_bits[3] = 1;
      default: ;
    endcase
  endtask

  // checks against the model

  function automatic void check_status(status_t got, status_t want, string what);
    if (got !== want)
      fail($sformatf("case %0d %s: status %s, expected %s, for %s", case_number, what,
                     describe_status(got), describe_status(want), describe(current)));
  endfunction

  // Compare the lines the case may store. Bytes of operand 1 from stop_at up to
  // its end must still hold the values in before.
  function automatic void check_memory(const ref line_t original [logic [46:0]], input logic [63:0] stop_at,
                                       logic [63:0] length, string what);
    foreach (expect_lines[phys]) begin
      line_t got = read_line(phys);
      line_t want = expect_lines[phys];
      for (int i = 0; i < 32; i++) begin
        logic [63:0] offset = {expect_logical[phys], 5'(i)} - current.addr1;
        if (offset >= stop_at && offset < length)
          want[8 * i +: 8] = original[phys][8 * i +: 8];
      end
      if (got != want)
        for (int i = 0; i < 32; i++)
          if (got[8 * i +: 8] != want[8 * i +: 8]) begin
            fail($sformatf("case %0d %s: byte %h is %h, expected %h, for %s", case_number, what,
                           {expect_logical[phys], 5'(i)}, got[8 * i +: 8], want[8 * i +: 8],
                           describe(current)));
            return;
          end
    end
  endfunction

  // An interrupted MVCL must stop at a destination line boundary with every
  // field advanced to the same byte.
  function automatic void check_stop(status_t got, command_t cmd, status_t final_status);
    logic [31:0] done = cmd.len1 - got.len1;
    logic [31:0] taken = done < cmd.len2 ? done : cmd.len2;
    if (got.len1 == 0 || got.len1 > cmd.len1)
      fail($sformatf("case %0d: interrupted with len1 %h of %h", case_number, got.len1, cmd.len1));
    if (got.addr1[4:0] != 0)
      fail($sformatf("case %0d: interrupted at %h, not a destination line boundary", case_number, got.addr1));
    if (got.addr1 != cmd.addr1 + 64'(done) || got.addr2 != cmd.addr2 + 64'(taken) ||
        got.len2 != cmd.len2 - taken || got.cc != final_status.cc || got.fault != 0)
      fail($sformatf("case %0d: inconsistent interrupted status %s for %s", case_number,
                     describe_status(got), describe(cmd)));
    if (got.len1 < final_status.len1)
      fail($sformatf("case %0d: interrupted past the model's stop: %s", case_number, describe_status(got)));
  endfunction

  // figures

  function automatic void measure(logic [11:0] flags, command_t cmd);
    if (flags[F_FIG_MOVE] && first_store >= 0) begin
      move_bytes += stored_bytes;
      move_cycles += last_store - first_store + 1;
    end
    if (flags[F_FIG_COMPARE]) begin
      logic [63:0] first_window = cmd.addr2 + 64'(cmd.len1 < 32 ? cmd.len1 - 1 : 31);
      logic [63:0] last_byte = cmd.addr2 + 64'(cmd.len1) - 1;
      if (operand2_return.exists(line_of(first_window)) && operand2_return.exists(line_of(last_byte))) begin
        compare_bytes += cmd.len1;
        compare_cycles += operand2_return[line_of(last_byte)] - operand2_return[line_of(first_window)] + 1;
      end else begin
        fail($sformatf("case %0d: operand 2 lines of a CLC never returned", case_number));
      end
    end
    if (flags[F_FIG_TRANSLATE] && stores_in_instruction > 1) begin
      translate_bytes += stored_bytes - first_store_bytes;
      translate_cycles += last_store - first_store;
    end
    if (flags[F_FIRST_STORE] && env.l1_mode == L1_IN_ORDER && first_return >= 0 && first_store_valid >= 0) begin
      longint latency = first_store_valid - first_return;
      if (latency > first_store_worst)
        first_store_worst = latency;
      if (flags[F_LIMIT12] && latency > 12)
        fail($sformatf("case %0d: first store %0d cycles after the first return, over 12, for %s",
                       case_number, latency, describe(cmd)));
    end
  endfunction

  task automatic check_reset_reads();
    int id = reset_reads;
    reset_reads = -1;
    reg_wait(id);
    if (reg_abandoned.exists(id) || reg_result[id] != 32'h4D43_4500 + 32'(lanes))
      fail($sformatf("ID read in a core reset returned %h", reg_result[id]));
    if (reg_done_time[id] < core_release_time)
      fail("register read finished while the core was in reset");
    if (reg_result[id - 1] != tables[8'h21])
      fail($sformatf("TABLE read across a core reset returned %h, expected %h",
                     reg_result[id - 1], tables[8'h21]));
  endtask

  // one case from the vectors

  task automatic run_case();
    line_t head = vectors[next_word];
    logic [11:0] flags = head[27:16];
    int irq_kind = int'(head[31:28]);
    int irq_param = int'(head[47:32]);
    int action = int'(head[159:152]);
    logic [55:0] param = head[215:160];
    int gap = int'(head[119:112]);
    command_t cmd;
    status_t want;
    status_t got;
    line_t original [logic [46:0]];
    bit dynamic;
    int id;

    case_number = int'(head[15:0]);
    cases_run++;
    env.l1_mode = head[51:48];
    env.l1_latency = head[63:56];
    env.l1_spread = head[71:64];
    env.fr_stall = head[79:72];
    env.st_stall = head[87:80];
    env.tlb_latency = head[95:88];
    env.tlb_stall = head[103:96];
    env.sts_stall = head[111:104];
    next_word++;
    cmd = command_t'(vectors[next_word][223:0]);
    next_word++;

    listed_tags.delete();
    listed_gaps.delete();
    if (vectors[next_word][255:248] == REC_ORDER) begin
      line_t word = vectors[next_word];
      for (int i = 0; i < int'(word[7:0]); i++) begin
        listed_tags.push_back(word[8 + 16 * i +: 8]);
        listed_gaps.push_back(int'(word[16 + 16 * i +: 8]));
      end
      next_word++;
    end

    pages.delete();
    vpn_of.delete();
    while (vectors[next_word][255:248] == REC_TLB) begin
      line_t word = vectors[next_word];
      page_t page;
      page.ppn = word[91:52];
      page.fault = word[94:92];
      page.trap = word[95];
      page.store_ok = word[96];
      page.load_ok = word[97];
      page.late = word[111:104];
      pages[word[51:0]] = page;
      if (!page.trap)
        vpn_of[page.ppn] = word[51:0];
      next_word++;
    end
    while (vectors[next_word][255:248] == REC_INIT) begin
      memory[vectors[next_word][46:0]] = vectors[next_word + 1];
      next_word += 2;
    end
    want = status_t'(vectors[next_word][199:0]);
    next_word++;
    expect_lines.delete();
    expect_logical.delete();
    while (vectors[next_word][255:248] == REC_LINE) begin
      logic [46:0] phys = vectors[next_word][46:0];
      expect_lines[phys] = vectors[next_word + 1];
      expect_logical[phys] = vectors[next_word][122:64];
      original[phys] = read_line(phys);
      next_word += 2;
    end

    suppressed = want.end_code == END_SPEC ||
                 (cmd.op != OP_MVCL && (want.end_code == END_OP1_XLATE || want.end_code == END_OP2_XLATE));
    dynamic = flags[F_IRQ] && irq_kind != IRQ_HELD && cmd.op == OP_MVCL;

    // tables settle before a TR or any register action
    if (cmd.op == OP_TR || action != ACT_NONE)
      reg_idle();

    if (action == ACT_DISABLED) begin
      reg_write(REG_CONTROL, 32'd0);
      reg_expect(REG_CONTROL, 32'd0, "CONTROL");
    end

    issue(cmd, gap, action == ACT_DISABLED ? 150 : 0,
          flags[F_IRQ] && (irq_kind == IRQ_AT_START || irq_kind == IRQ_HELD));
    await_status(got, flags[F_IRQ] ? irq_kind : IRQ_NONE, irq_param, action, param);

    if (env.l1_mode == L1_LISTED && listed_tags.size() != 0)
      fail($sformatf("case %0d: status with %0d listed returns not made", case_number, listed_tags.size()));

    // the reads across a core reset are checked after the next command
    if (action == ACT_CORE_RESET)
      return;
    if (reset_reads >= 0)
      check_reset_reads();

    // The sequencer issues no step after the one in progress when it sees
    // cmd_irq, and at most 32 steps are ahead of the store port (its credits),
    // so no more than 35 lines may follow the stores taken when cmd_irq rose.
    if (dynamic && irq_stores >= 0 && got.end_code inside {END_COMPLETE, END_INTERRUPTED} &&
        64'(cmd.len1 - got.len1) > 64'(irq_stores + 35) * 32)
      fail($sformatf("case %0d: %0d bytes moved after cmd_irq rose with %0d stores taken: %s",
                     case_number, cmd.len1 - got.len1, irq_stores, describe(cmd)));

    if (dynamic && got.end_code == END_INTERRUPTED) begin
      check_stop(got, cmd, want);
      check_memory(original, 64'(cmd.len1 - got.len1), 64'(cmd.len1), "at the interrupt");
      cmd.addr1 = got.addr1;
      cmd.addr2 = got.addr2;
      cmd.len1 = got.len1;
      cmd.len2 = got.len2;
      issue(cmd, 0, 0, 0);
      await_status(got, IRQ_NONE, 0, ACT_NONE, 0);
      check_status(got, want, "after the redrive");
    end else begin
      check_status(got, want, "");
    end
    check_memory(original, 0, 0, "");

    case (action)
      ACT_READ_BUSY: begin
        reg_idle();
        id = reg_posted - 1;
        if (reg_result[id][0] != 1'b1)
          fail($sformatf("STATE read during an instruction gave %h", reg_result[id]));
      end
      ACT_TABLE_WRITE: begin
        reg_idle();
        tables[param[7:0]] = param[39:8];
      end
      ACT_HELD_WRITE_REG_RESET: begin
        reg_idle();
        foreach (tables[entry])
          if (entry == 0 || entry == 1 || entry == int'(param[7:0]) || entry == 255)
            reg_expect(REG_TABLE + 10'(entry), tables[entry], "TABLE after a register-port reset");
      end
      ACT_REG_RESET: begin
        reg_idle();
        id = reg_posted - 1;
        if (verbose)
          $display("register-port reset: access before it %s", reg_abandoned.exists(id - 1) ? "abandoned" : "done");
        if (reg_abandoned.exists(id))
          fail("the first register access after a register-port reset was lost");
        else if (reg_result[id] != tables[8'h33])
          fail($sformatf("first register read after a register-port reset returned %h, expected %h",
                         reg_result[id], tables[8'h33]));
        if (!reg_abandoned.exists(id - 1) && reg_result[id - 1] != 32'h4D43_4500 + 32'(lanes))
          fail($sformatf("ID read across a register-port reset returned %h", reg_result[id - 1]));
      end
      default: ;
    endcase

    if (!dynamic)
      measure(flags, cmd);
    if (verbose)
      $display("case %0d at cycle %0d: %s: %s", case_number, cycle, describe(cmd), describe_status(got));
  endtask

  // procedures between cases

  task automatic check_registers();
    if (reset_reads >= 0)
      check_reset_reads();
    reg_idle();
    reg_expect(REG_ID, 32'h4D43_4500 + 32'(lanes), "ID");
    reg_expect(REG_CONTROL, 32'd1, "CONTROL");
    reg_expect(REG_STATE, 32'd0, "STATE");
    reg_expect(REG_INSTRUCTIONS, 32'(statuses_seen), "INSTRUCTIONS");
    reg_expect(REG_STORES, 32'(stores_seen), "STORES");
    reg_expect(10'h006, 32'd0, "unmapped");
    reg_write(10'h006, 32'hFFFF_FFFF);
    reg_expect(10'h006, 32'd0, "unmapped after a write");
    reg_expect(10'h3FF, 32'd0, "unmapped");
    reg_expect(10'h0FF, 32'd0, "unmapped");
    foreach (tables[entry])
      if (entry % 51 == 0 || entry == 8'h41)
        reg_expect(REG_TABLE + 10'(entry), tables[entry], "TABLE");
    reg_write(REG_INSTRUCTIONS, 32'd0);
    reg_write(REG_STORES, 32'd0);
    statuses_seen = 0;
    stores_seen = 0;
    reg_expect(REG_INSTRUCTIONS, 32'd0, "INSTRUCTIONS after a write");
    reg_expect(REG_STORES, 32'd0, "STORES after a write");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'd1, "CONTROL");
  endtask

  task automatic check_errors();
    reg_idle();
    reg_expect(REG_ERRORS, {28'd0, error_bits}, "ERRORS");
    reg_write(REG_ERRORS, 32'h0000_0005);
    error_bits &= 4'b1010;
    reg_expect(REG_ERRORS, {28'd0, error_bits}, "ERRORS after clearing bits 0 and 2");
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    error_bits = 0;
    reg_expect(REG_ERRORS, 32'd0, "ERRORS after clearing");
  endtask

  task automatic table_rmw(line_t word);
    logic [7:0] entry = word[7:0];
    logic [1:0] tsel = word[9:8];
    logic [31:0] data;
    reg_idle();
    reg_read(REG_TABLE + 10'(entry), data);
    if (data != tables[entry])
      fail($sformatf("TABLE[%h] reads %h, expected %h", entry, data, tables[entry]));
    data[8 * tsel +: 8] = word[23:16];
    reg_write(REG_TABLE + 10'(entry), data);
    tables[entry] = data;
    reg_expect(REG_TABLE + 10'(entry), data, "TABLE after read-modify-write");
  endtask

  // main sequence

  initial begin
    int seed;
    string path;
    logic [31:0] id;
    line_t word;

    cmd_valid = 0;
    cmd_data = 0;
    cmd_irq = 0;
    sts_ready = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_phase_ns = 0.37 + 0.29 * (seed % 7);
    path = {"tests/cases/", test, ".hex"};
    foreach (vectors[i])
      vectors[i] = {REC_END, 248'd0};
    $readmemh(path, vectors);
    if (vectors[0][255:248] == REC_END) begin
      fail($sformatf("no vectors in %s", path));
      finish_run();
    end

    repeat (4) @(negedge clk);
    #(period_ns * 0.3);
    reg_rst_n = 1;
    rst_n = 1;
    repeat (4) @(negedge clk);

    reg_read(REG_ID, id);
    lanes = int'(id - 32'h4D43_4500);
    if (id[31:8] != 24'h4D4345 || lanes < 8 || lanes > 12)
      fail($sformatf("ID reads %h", id));

    next_word = 0;
    while (!finished && vectors[next_word][255:248] != REC_END) begin
      word = vectors[next_word];
      case (word[255:248])
        REC_CASE:
          run_case();
        REC_TABLE: begin
          void'(reg_post(1, REG_TABLE + 10'(word[7:0]), word[63:32]));
          tables[word[7:0]] = word[63:32];
          next_word++;
        end
        REC_RMW: begin
          table_rmw(word);
          next_word++;
        end
        REC_PROC: begin
          case (int'(word[7:0]))
            PROC_REGISTERS: check_registers();
            PROC_ERRORS: check_errors();
            PROC_REG_RELEASE: reg_release(int'(word[23:8]));
            default: fail($sformatf("unknown procedure %0d", word[7:0]));
          endcase
          next_word++;
        end
        default: begin
          fail($sformatf("bad vector word %0d: %h", next_word, word));
          finish_run();
        end
      endcase
      if (errors > 20)
        finish_run();
    end

    reg_idle();
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
