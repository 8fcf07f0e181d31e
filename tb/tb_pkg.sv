// Shared state of the Apiary-MCE testbench

`timescale 1ns / 1ps

package tb_pkg;

  typedef logic [255:0] line_t;

  // vector records
  localparam logic [7:0] REC_CASE   = 8'h01;
  localparam logic [7:0] REC_CMD    = 8'h02;
  localparam logic [7:0] REC_TLB    = 8'h03;
  localparam logic [7:0] REC_INIT   = 8'h04;
  localparam logic [7:0] REC_STATUS = 8'h05;
  localparam logic [7:0] REC_LINE   = 8'h06;
  localparam logic [7:0] REC_TABLE  = 8'h07;
  localparam logic [7:0] REC_RMW    = 8'h08;
  localparam logic [7:0] REC_ORDER  = 8'h09;
  localparam logic [7:0] REC_PROC   = 8'h0A;
  localparam logic [7:0] REC_END    = 8'hFF;

  // case flags
  localparam int F_IRQ           = 1;
  localparam int F_FIRST_STORE   = 2;
  localparam int F_LIMIT12       = 3;
  localparam int F_FIG_MOVE      = 6;
  localparam int F_FIG_COMPARE   = 7;
  localparam int F_FIG_TRANSLATE = 8;

  localparam int IRQ_NONE         = 0;
  localparam int IRQ_AT_START     = 1;
  localparam int IRQ_AFTER_CYCLES = 2;
  localparam int IRQ_AT_STORE     = 3;
  localparam int IRQ_HELD         = 4;

  localparam int L1_IN_ORDER  = 0;
  localparam int L1_RANDOM    = 1;
  localparam int L1_EVEN_RUNS = 2;
  localparam int L1_LATE_OPERAND1 = 3;
  localparam int L1_LISTED    = 4;

  localparam int ACT_NONE                 = 0;
  localparam int ACT_READ_BUSY            = 1;
  localparam int ACT_TABLE_WRITE          = 2;
  localparam int ACT_HELD_WRITE_REG_RESET = 3;
  localparam int ACT_CORE_RESET           = 4;
  localparam int ACT_REG_RESET            = 5;
  localparam int ACT_DISABLED             = 6;

  localparam int PROC_REGISTERS = 1;
  localparam int PROC_ERRORS    = 2;
  localparam int PROC_REG_RELEASE = 3;

  // opcodes and end codes
  localparam logic [3:0] OP_MVCL = 4'd2;
  localparam logic [3:0] OP_TR   = 4'd4;

  localparam logic [2:0] END_COMPLETE    = 3'd0;
  localparam logic [2:0] END_INTERRUPTED = 3'd1;
  localparam logic [2:0] END_OP1_XLATE   = 3'd2;
  localparam logic [2:0] END_OP2_XLATE   = 3'd3;
  localparam logic [2:0] END_SPEC        = 3'd4;

  // registers
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CONTROL      = 10'h001;
  localparam logic [9:0] REG_STATE        = 10'h002;
  localparam logic [9:0] REG_ERRORS       = 10'h003;
  localparam logic [9:0] REG_INSTRUCTIONS = 10'h004;
  localparam logic [9:0] REG_STORES       = 10'h005;
  localparam logic [9:0] REG_TABLE        = 10'h100;

  typedef struct packed {
    logic [17:0] reserved;
    logic [1:0]  tsel;
    logic [3:0]  op;
    logic [7:0]  pad;
    logic [31:0] len2;
    logic [31:0] len1;
    logic [63:0] addr2;
    logic [63:0] addr1;
  } command_t;

  typedef struct packed {
    logic [2:0]  fault;
    logic [2:0]  end_code;
    logic [1:0]  cc;
    logic [31:0] len2;
    logic [31:0] len1;
    logic [63:0] addr2;
    logic [63:0] addr1;
  } status_t;

  typedef struct packed {
    logic [39:0] ppn;
    logic [2:0]  fault;
    logic        trap;
    logic        store_ok;
    logic        load_ok;
    logic [7:0]  late;
  } page_t;

  // L1 and TLB behaviour for one case
  typedef struct packed {
    logic [3:0] l1_mode;
    logic [7:0] l1_latency;
    logic [7:0] l1_spread;
    logic [7:0] fr_stall;
    logic [7:0] st_stall;
    logic [7:0] tlb_latency;
    logic [7:0] tlb_stall;
    logic [7:0] sts_stall;
  } env_t;

  // run state, set here because gate-level runs fill anything left unset
  longint unsigned cycle = 0;
  int errors = 0;
  bit finished = 0;
  env_t env = '0;

  // physical memory, the current case's TLB map and the lines it may store
  line_t memory [logic [46:0]];
  page_t pages [logic [51:0]];
  logic [51:0] vpn_of [logic [39:0]];
  line_t expect_lines [logic [46:0]];
  logic [58:0] expect_logical [logic [46:0]];

  // the instruction on the command link and what it may do, active from the
  // edge after its command transfer to the edge of its status transfer
  command_t current;
  longint command_edge = -1;
  longint status_edge = -1;
  bit suppressed = 0;

  // per-instruction observations at the ports
  longint first_return = -1;
  longint first_store_valid = -1;
  longint first_store = -1;
  longint last_store = -1;
  int first_store_bytes = 0;
  int stored_bytes = 0;
  int stores_in_instruction = 0;
  longint operand2_return [logic [58:0]];

  // Fetches and translations in flight, by serial number: the rising edge that
  // took each request and the edge that sampled its answer (-1 until then)
  typedef longint edges_t [int];
  edges_t fetch_edge;
  edges_t return_edge;
  edges_t request_edge;
  edges_t response_edge;

  function automatic int pending_at(const ref edges_t sent, const ref edges_t answered, input longint edge_number);
    int count = 0;
    foreach (sent[i])
      if (sent[i] < edge_number && (answered[i] < 0 || answered[i] >= edge_number))
        count++;
    return count;
  endfunction

  function automatic void forget_answered(ref edges_t sent, ref edges_t answered);
    int done [$];
    foreach (answered[i])
      if (answered[i] >= 0 && answered[i] + 2 < longint'(cycle))
        done.push_back(i);
    foreach (done[i]) begin
      sent.delete(done[i]);
      answered.delete(done[i]);
    end
  endfunction

  // listed L1 order of the current case: the tags in return order, and the
  // cycles with no return before each
  logic [7:0] listed_tags [$];
  int listed_gaps [$];

  // reg_clk edge after the last release of reg_rst_n at which reg_ack rose, or 0
  int reg_ack_edge = 0;

  // counts since the last core reset, for the registers
  int statuses_seen = 0;
  int stores_seen = 0;
  logic [3:0] error_bits = 0;

  // translate tables as loaded through the register port
  logic [31:0] tables [256];

  // register accesses, done in the order posted
  typedef struct packed {
    logic        we;
    logic [9:0]  addr;
    logic [31:0] wdata;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_posted = 0;
  int reg_finished = 0;
  logic [31:0] reg_result [int];
  bit reg_abandoned [int];
  realtime reg_done_time [int];

  function automatic int reg_post(logic we, logic [9:0] addr, logic [31:0] wdata);
    reg_requests.push_back('{we: we, addr: addr, wdata: wdata});
    return reg_posted++;
  endfunction

  logic [63:0] last_store_offset = 0;
  bit any_store = 0;

  function automatic bit active_at(longint edge_number);
    return edge_number > command_edge && edge_number <= status_edge;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int popcount(logic [31:0] mask);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(mask[i]);
    return count;
  endfunction

  function automatic logic [58:0] line_of(logic [63:0] addr);
    return addr[63:5];
  endfunction

  // lines that count bytes from start touch
  function automatic int lines_in(logic [63:0] start, logic [31:0] count);
    if (count == 0)
      return 0;
    return int'((64'(start[4:0]) + 64'(count) - 1) >> 5) + 1;
  endfunction

  // Byte offset of a logical line's first byte from an operand start, mod 2^64
  function automatic logic [63:0] offset_of(logic [58:0] line, logic [63:0] start);
    return {line, 5'd0} - {start[63:5], 5'd0};
  endfunction

  // Whether a logical line holds any byte of count bytes from start
  function automatic bit line_in(logic [58:0] line, logic [63:0] start, logic [63:0] count);
    logic [63:0] offset;
    if (count == 0)
      return 0;
    offset = offset_of(line, start);
    return offset < count + {59'd0, start[4:0]};
  endfunction

  function automatic line_t default_line(logic [46:0] phys);
    line_t data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = {phys[23:0], 8'(i)} ^ 32'h5A3C_96E1;
    return data;
  endfunction

  function automatic line_t read_line(logic [46:0] phys);
    if (memory.exists(phys))
      return memory[phys];
    return default_line(phys);
  endfunction

  function automatic logic [58:0] logical_line(logic [46:0] phys, output bit found);
    logic [39:0] ppn = phys[46:7];
    found = vpn_of.exists(ppn);
    if (!found)
      return '0;
    return {vpn_of[ppn], phys[6:0]};
  endfunction

  function automatic string describe(command_t cmd);
    return $sformatf("op %0d addr1 %h addr2 %h len1 %h len2 %h pad %h tsel %0d",
                     cmd.op, cmd.addr1, cmd.addr2, cmd.len1, cmd.len2, cmd.pad, cmd.tsel);
  endfunction

  function automatic string describe_status(status_t sts);
    return $sformatf("addr1 %h addr2 %h len1 %h len2 %h cc %0d end %0d fault %0d",
                     sts.addr1, sts.addr2, sts.len1, sts.len2, sts.cc, sts.end_code, sts.fault);
  endfunction

endpackage
