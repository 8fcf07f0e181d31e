// Sequencer: command and status, decode and checks, step programs and the end of an
// instruction
//
// A command is decoded over a fixed twelve cycles, its pages are translated and the
// fetch unit is started. From then on we offer the datapath one micro-step a cycle
// (operand and store-buffer reads, and an aligner step), issued only when every line it
// reads is present and, for a store, a store-buffer credit is free. When the program
// ends or an MVCL stops, we wait for the stores, fetches and TLB answers to finish,
// flush the operand buffers and send the status.

module mce_seq
  import mce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [223:0]     cmd_data,
  input  logic             cmd_irq,
  output logic             sts_valid,
  input  logic             sts_ready,
  output logic [199:0]     sts_data,

  output mce_icfg_t        icfg,
  output logic             icfg_start,
  output mce_read_t        op1_rd,
  output mce_read_t        op2_rd,
  output mce_read_t        sb_rd,
  output mce_step_t        step,
  output logic             op_flush,
  output logic             sb_hold,
  input  logic [SLOTS-1:0] op1_slot_valid,
  input  logic [SLOTS-1:0] op2_slot_valid,
  input  logic             op1_rd_ready,
  input  logic             op2_rd_ready,
  input  logic             sb_release,
  input  logic             cmp_found,
  input  logic [1:0]       cmp_cc,
  input  logic             cmp_done,
  input  logic             ctl_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             table_hold,
  // verilator lint_on UNUSEDSIGNAL
  output logic             eng_busy,
  output logic             xlate_busy,
  output logic             ev_status,
  output logic [2:0]       ev_end,

  output logic             pcu_start,
  output logic             pcu_stop,
  output logic [51:0]      pcu_vpn1,
  output logic [51:0]      pcu_vpn2,
  output logic [20:0]      pcu_pages1,
  output logic [20:0]      pcu_pages2,
  output logic             pcu_store1,
  output logic             pcu_advance1,
  input  logic [1:0]       pcu_valid1,
  input  logic [1:0][2:0]  pcu_code1,
  input  logic [1:0][39:0] pcu_ppn1,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][2:0]  pcu_code2,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             pcu_first_fault,
  input  logic             pcu_first_op2,
  input  logic [2:0]       pcu_first_code,
  input  logic             pcu_idle,

  output logic             fetch_start,
  output logic             fetch_stop,
  output logic [27:0]      fetch_lines1,
  output logic [27:0]      fetch_lines2,
  output logic [6:0]       fetch_line1,
  output logic [6:0]       fetch_line2,
  input  logic             fetch_done,
  input  logic             fetch_idle,
  input  logic             fetch_fault2,
  input  logic [6:0]       fetch_fault2_slot,
  input  logic [2:0]       fetch_fault2_code
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TRANSLATE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_STATUS
  } state_t;

  typedef enum logic [3:0] {
    PHASE_WAIT,
    PHASE_PRIME,
    PHASE_PAT_LOAD,
    PHASE_PAT_DOUBLE,
    PHASE_LOAD,
    PHASE_FETCH_H2,
    PHASE_STEP,
    PHASE_GAP,
    PHASE_XFLUSH,
    PHASE_DONE
  } phase_t;

  typedef enum logic [2:0] {
    MODE_WINDOW,
    MODE_COMPARE,
    MODE_TRANSLATE,
    MODE_PATTERN,
    MODE_HISTORY,
    MODE_READBACK
  } mode_t;

  typedef enum logic [1:0] {
    PAD_NONE,
    PAD_PART,
    PAD_ALL
  } pad_t;

  state_t     state;
  logic [3:0] state_count;
  logic       accept;

  assign accept = cmd_valid && cmd_ready;

  // command registers
  logic [63:0] addr1;
  logic [63:0] addr2;
  logic [31:0] len1;
  logic [31:0] len2;
  logic [7:0]  pad;
  logic [3:0]  op;
  logic [1:0]  tsel;
  logic        reserved_clear;

  always_ff @(posedge clk) begin
    if (accept) begin
      addr1          <= cmd_data[63:0];
      addr2          <= cmd_data[127:64];
      len1           <= cmd_data[159:128];
      len2           <= cmd_data[191:160];
      pad            <= cmd_data[199:192];
      op             <= cmd_data[203:200];
      tsel           <= cmd_data[205:204];
      reserved_clear <= cmd_data[223:206] == 18'd0;
    end
  end

  logic       is_mvc;
  logic       is_mvcl;
  logic       is_clc;
  logic       is_tr;
  logic [4:0] offset1;
  logic [4:0] offset2;

  assign is_mvc  = op == OP_MVC;
  assign is_mvcl = op == OP_MVCL;
  assign is_clc  = op == OP_CLC;
  assign is_tr   = op == OP_TR;
  assign offset1 = addr1[4:0];
  assign offset2 = addr2[4:0];

  // decode
  // These registers follow the command registers without an enable and settle in a
  // few cycles, one adder or comparator deep each. The decode state waits for them.
  logic        spec_error;
  logic [32:0] distance_low;
  logic [31:0] distance_high;
  logic        distance_high_zero;
  logic        len1_below;
  logic        len1_equal;
  logic [31:0] min_len;
  logic [31:0] bytes2;
  logic        bytes2_zero;
  logic [20:0] pages1;
  logic [27:0] lines2_sum;
  logic [20:0] pages2_sum;
  logic [32:0] pad_sum;
  logic [4:0]  hi_last;
  logic [4:0]  compare_hi_last;
  logic [3:0]  compare_steps;
  logic        distance_nonzero;
  logic        distance_below_len1;
  logic        distance_below_len2;
  logic        mvc_overlap;
  logic        mvcl_destructive;
  logic [27:0] move_steps;
  logic [27:0] lines2;
  logic [20:0] pages2;

  always_ff @(posedge clk) begin
    spec_error         <= op == 4'd0 || op > OP_TR || !reserved_clear
                          || (!is_mvcl && (len1 == 32'd0 || len1 > 32'd256));
    distance_low       <= {1'b0, addr1[31:0]} - {1'b0, addr2[31:0]};
    len1_below         <= len1 < len2;
    len1_equal         <= len1 == len2;
    move_steps         <= 28'(({1'b0, len1} + 33'(offset1) + 33'd31) >> 5);
    pages1             <= 21'(({1'b0, len1} + 33'(addr1[11:0]) + 33'd4095) >> 12);
    pad_sum            <= {1'b0, len2} + 33'(offset1);
    hi_last            <= offset1 + len1[4:0] - 5'd1;
    compare_hi_last    <= len1[4:0] - 5'd1;
    compare_steps      <= 4'((len1[8:0] + 9'd31) >> 5);
    distance_high      <= addr1[63:32] - addr2[63:32] - 32'(distance_low[32]);
    min_len            <= len1_below ? len1 : len2;
    distance_high_zero <= distance_high == 32'd0;
    bytes2             <= is_mvcl ? min_len : is_tr ? 32'd0 : len1;
    bytes2_zero        <= bytes2 == 32'd0;
    lines2_sum         <= 28'(({1'b0, bytes2} + 33'(offset2) + 33'd31) >> 5);
    pages2_sum         <= 21'(({1'b0, bytes2} + 33'(addr2[11:0]) + 33'd4095) >> 12);
    distance_nonzero    <= distance_low[31:0] != 32'd0;
    distance_below_len1 <= distance_low[31:0] < len1;
    distance_below_len2 <= distance_low[31:0] < len2;
    mvc_overlap        <= distance_high_zero && distance_nonzero && distance_below_len1;
    mvcl_destructive   <= distance_high_zero && distance_nonzero && distance_below_len1 && distance_below_len2;
    lines2             <= bytes2_zero ? 28'd0 : lines2_sum;
    pages2             <= bytes2_zero ? 21'd0 : pages2_sum;
  end

  // overlap geometry, for 0 < d < len1 <= 256
  // base_line is the operand 2 line under the first destination line, history_lines
  // is d rounded up to lines, and back_shift the rotate of a history step.
  logic [7:0] distance;
  logic [3:0] base_line;
  logic [3:0] history_lines;
  logic [4:0] back_shift;
  logic       pattern_case;
  logic       history_case;
  logic       distance_32;
  logic [6:0] h2_slot;
  logic       h2_read;
  logic       h2_first_needed;
  logic       h1_last_needed;

  assign distance = distance_low[7:0];

  always_ff @(posedge clk) begin
    base_line       <= 4'((9'(distance) + 9'(offset2) - 9'(offset1)) >> 5);
    history_lines   <= 4'((9'(distance) + 9'd31) >> 5);
    back_shift      <= 5'd0 - distance[4:0];
    pattern_case    <= distance[7:5] == 3'd0;
    history_case    <= distance[7:5] == 3'd1;
    distance_32     <= distance == 8'd32;
    h2_slot         <= distance_32 ? 7'(base_line) - 7'd1 : 7'(base_line) - 7'd2;
    h2_read         <= distance_32 || base_line == 4'd2;
    h2_first_needed <= 6'(offset1) + 6'(back_shift) < 6'd32;
    h1_last_needed  <= 6'(hi_last) + 6'(back_shift) >= 6'd32;
  end

  // pattern phase, by restoring division over six decode cycles
  // remainder_32 ends as 32 mod d and remainder_offset as (addr1 mod 32) mod d.
  logic [4:0] divisor;
  logic [5:0] remainder_32;
  logic [5:0] remainder_offset;
  logic [2:0] divide_shift;
  logic [9:0] divide_step;
  logic [4:0] phase_start;

  assign divisor     = distance[4:0];
  assign divide_step = 10'(divisor) << divide_shift;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE && state_count == 4'd1) begin
      remainder_32     <= 6'd32;
      remainder_offset <= 6'(offset1);
      divide_shift     <= 3'd5;
    end else if (state == STATE_DECODE && state_count < 4'd8) begin
      if (10'(remainder_32) >= divide_step) begin
        remainder_32 <= remainder_32 - divide_step[5:0];
      end
      if (10'(remainder_offset) >= divide_step) begin
        remainder_offset <= remainder_offset - divide_step[5:0];
      end
      divide_shift <= divide_shift - 3'd1;
    end
    phase_start <= remainder_offset == 6'd0 ? 5'd0 : divisor - remainder_offset[4:0];
  end

  // program registers
  phase_t      phase;
  mode_t       mode;
  logic        first;
  logic        last;
  logic [27:0] steps_left;
  logic [27:0] steps_done;
  logic [6:0]  page_line1;
  logic        page_select1;
  logic [6:0]  read1_slot;
  logic [3:0]  read1_left;
  logic        more1;
  logic [6:0]  read2_slot;
  logic [27:0] read2_left;
  logic        more2;
  logic [4:0]  shift1;
  logic [4:0]  shift2;
  pad_t        pad_state;
  logic [27:0] pad_count;
  logic [4:0]  pad_low;
  logic [4:0]  position;
  logic [8:0]  remaining;
  logic        advance_next;
  logic [3:0]  lines_out;
  logic [5:0]  pattern_size;
  logic [4:0]  pattern_phase;
  logic [4:0]  pattern_increment;
  logic        load_index;
  logic [5:0]  history_index;
  logic        history_below;
  logic [4:0]  back_slot;
  logic [2:0]  gap_count;
  logic        first_fault2;
  logic [5:0]  credits;
  logic        irq;

  always_ff @(posedge clk) begin
    irq <= cmd_irq;
  end

  // translate step geometry
  logic       tr_last;
  logic [3:0] tr_count;
  logic [5:0] tr_end;
  logic       tr_release;
  logic       tr_spill;
  logic [5:0] tr_next_position;

  assign tr_last          = remaining <= 9'(LANES);
  assign tr_count         = tr_last ? remaining[3:0] : 4'(LANES);
  assign tr_end           = 6'(position) + 6'(tr_count);
  assign tr_release       = tr_end >= 6'd32 || tr_last;
  assign tr_spill         = tr_end > 6'd32;
  assign tr_next_position = 6'(position) + 6'(LANES);

  // readback step needs
  logic       h2_needed;
  logic       h1_needed;
  logic [5:0] history_next;

  assign h2_needed    = first ? h2_first_needed : 1'b1;
  assign h1_needed    = last ? h1_last_needed : back_shift != 5'd0;
  assign history_next = history_index + 6'd1;

  // op2 fault inside the line that this step would read
  // With shift2 = 0 the step needs none of that line, so it runs in full and the MVCL
  // stops before the next step, where an operand 1 fault at the same byte wins.
  logic cut;
  logic cut_partial;
  logic window_fault;

  assign cut         = is_mvcl && phase == PHASE_STEP && more2 && fetch_fault2 && read2_slot == fetch_fault2_slot;
  assign cut_partial = cut && shift2 != 5'd0;

  // operand 2 lines read in order, one read each
  logic streaming2;

  assign streaming2 = mode == MODE_WINDOW || mode == MODE_COMPARE || mode == MODE_PATTERN;

  // micro-step offered this cycle
  logic       want1;
  logic       want2;
  logic       want_back;
  logic [1:0] target2;
  logic [1:0] back_target;
  logic       free;
  logic       stores;
  logic       checks;
  logic       blocked;
  mce_step_t  candidate;

  always_comb begin
    want1       = 1'b0;
    want2       = 1'b0;
    want_back   = 1'b0;
    target2     = TGT_WINDOW;
    back_target = TGT_H1;
    free        = mode == MODE_WINDOW || mode == MODE_COMPARE || mode == MODE_TRANSLATE;
    stores      = 1'b0;
    checks      = 1'b0;
    blocked     = 1'b0;

    candidate          = '0;
    candidate.kind     = STEP_NONE;
    candidate.sh1      = shift1;
    candidate.sh2      = shift2;
    candidate.src      = SRC_WINDOW;
    candidate.fwd      = FWD_NONE;
    candidate.lo       = first ? offset1 : 5'd0;
    candidate.hi       = last ? hi_last : 5'd31;
    candidate.pad_from = pad_state == PAD_ALL ? 6'd32 : pad_state == PAD_PART ? 6'(pad_low) : 6'd0;
    candidate.pat_m    = pattern_size;
    candidate.xpos     = position;
    candidate.xcount   = tr_count;
    candidate.st_addr  = {pcu_ppn1[page_select1], page_line1};
    candidate.last     = last;

    case (phase)
      PHASE_WAIT: begin
        blocked = state_count < 4'd2 || !fetch_done || !fetch_idle;
      end

      PHASE_PRIME: begin
        want1       = mode == MODE_COMPARE || mode == MODE_TRANSLATE;
        want2       = mode != MODE_TRANSLATE;
        candidate.adv1  = want1;
        candidate.adv2  = want2;
        candidate.last  = 1'b0;
        checks      = is_mvcl;
      end

      PHASE_PAT_LOAD: begin
        want2      = more2;
        candidate.kind = STEP_PAT_LOAD;
        candidate.adv2 = 1'b1;
        candidate.last = 1'b0;
      end

      PHASE_PAT_DOUBLE: begin
        candidate.kind = STEP_PAT_DOUBLE;
        candidate.last = 1'b0;
      end

      PHASE_LOAD: begin
        want2   = load_index || h2_read;
        target2 = load_index ? TGT_BASE : TGT_H2;
      end

      PHASE_FETCH_H2: begin
        want2       = h2_needed && history_below;
        want_back   = h2_needed && !history_below;
        target2     = TGT_H2;
        back_target = TGT_H2;
      end

      PHASE_STEP: begin
        case (mode)
          MODE_COMPARE: begin
            want1      = more1;
            want2      = more2;
            candidate.kind = STEP_CMP;
            candidate.adv1 = 1'b1;
            candidate.adv2 = 1'b1;
            candidate.lo   = 5'd0;
            candidate.hi   = last ? compare_hi_last : 5'd31;
          end
          MODE_TRANSLATE: begin
            want1          = advance_next && more1;
            stores         = tr_release;
            candidate.kind     = STEP_XLATE;
            candidate.adv1     = advance_next;
            candidate.sh1      = position;
            candidate.xrelease = tr_release;
            candidate.st_write = tr_release;
            candidate.hi       = lines_out == 4'd1 ? hi_last : 5'd31;
            candidate.last     = tr_last;
          end
          MODE_PATTERN: begin
            stores         = 1'b1;
            candidate.kind     = STEP_MOVE;
            candidate.src      = SRC_PATTERN;
            candidate.sh2      = pattern_phase;
            candidate.st_write = 1'b1;
          end
          MODE_HISTORY: begin
            want2          = first && !distance_32;
            target2        = TGT_H1;
            stores         = 1'b1;
            candidate.kind     = STEP_MOVE;
            candidate.src      = SRC_HISTORY;
            candidate.fwd      = distance_32 ? FWD_TO_H2 : FWD_SHIFT;
            candidate.use_base = first;
            candidate.st_write = 1'b1;
          end
          MODE_READBACK: begin
            want2          = h1_needed && history_below;
            want_back      = h1_needed && !history_below;
            target2        = TGT_H1;
            stores         = 1'b1;
            candidate.kind     = STEP_MOVE;
            candidate.src      = SRC_HISTORY;
            candidate.use_base = first;
            candidate.st_write = 1'b1;
          end
          default: begin
            // A cut step stores only the bytes that come from the line before the
            // faulting page, and the MVCL stops after it.
            want2          = more2 && !cut;
            stores         = 1'b1;
            checks         = is_mvcl;
            candidate.kind     = STEP_MOVE;
            candidate.adv2     = 1'b1;
            candidate.st_write = 1'b1;
            if (cut_partial) begin
              candidate.hi = 5'd31 - shift2;
            end
          end
        endcase
      end

      PHASE_XFLUSH: begin
        stores         = 1'b1;
        candidate.kind     = STEP_XFLUSH;
        candidate.st_write = 1'b1;
        candidate.hi       = hi_last;
        candidate.last     = 1'b0;
      end

      PHASE_GAP: begin
        candidate.last = 1'b0;
      end

      default: begin
        blocked = 1'b1;
      end
    endcase
  end

  // line presence, sampled a cycle ahead
  // The 128-to-1 select of slot_valid is kept out of the issue decision. Each cycle we
  // register the valid bit of the read slot and of the slot after it, and use the
  // second when the pointer has just moved on by one. After any other change of the
  // pointer the line counts as absent for one cycle. A line whose bit was set at the
  // last edge is seen a cycle later, which puts the first store at 9 or 10 cycles.
  logic present1_same;
  logic present1_plus;
  logic present2_same;
  logic present2_plus;
  logic moved1;
  logic moved2;
  logic jumped1;
  logic jumped2;
  logic present1;
  logic present2;
  logic go;

  always_ff @(posedge clk) begin
    present1_same <= op1_slot_valid[read1_slot];
    present1_plus <= op1_slot_valid[read1_slot + 7'd1];
    present2_same <= op2_slot_valid[read2_slot];
    present2_plus <= op2_slot_valid[read2_slot + 7'd1];
    moved1        <= go && want1;
    moved2        <= go && want2 && streaming2;
    jumped1       <= state != STATE_RUN;
    jumped2       <= state != STATE_RUN || (go && (phase == PHASE_LOAD || phase == PHASE_FETCH_H2));
  end

  assign present1 = !jumped1 && (moved1 ? present1_plus : present1_same);
  assign present2 = !jumped2 && (moved2 ? present2_plus : present2_same);

  // issue
  logic entry1_valid;
  logic entry1_fault;
  logic stop_op1;
  logic stop_op2;
  logic stop_irq;
  logic stop;
  logic ready;
  logic program_end;

  assign entry1_valid = pcu_valid1[page_select1];
  assign entry1_fault = pcu_code1[page_select1] != 3'd0;

  // Stop checks of an MVCL, highest first: completion (no step left to check), operand 1
  // fault, operand 2 fault at the next byte, interrupt. An interrupt waits for step 0,
  // because the first line boundary after a misaligned start is the end of that step.
  assign stop_op1 = checks && entry1_valid && entry1_fault;
  assign stop_op2 = checks && entry1_valid && !entry1_fault && ((first && first_fault2) || window_fault);
  assign stop_irq = checks && entry1_valid && !entry1_fault && !first && !window_fault && irq;
  assign stop     = state == STATE_RUN && (stop_op1 || stop_op2 || stop_irq);

  assign ready = !blocked
              && (!want1 || (present1 && op1_rd_ready))
              && (!want2 || (present2 && op2_rd_ready))
              && (!stores || credits != 6'd0)
              && (!checks || entry1_valid);

  assign go = state == STATE_RUN && ready && !stop;

  always_comb begin
    program_end = 1'b0;
    if (phase == PHASE_XFLUSH) begin
      program_end = 1'b1;
    end else if (phase == PHASE_STEP) begin
      if (mode == MODE_TRANSLATE) begin
        program_end = tr_last && !tr_spill;
      end else begin
        program_end = last || cut_partial;
      end
    end
  end

  // outputs to the datapath
  always_comb begin
    op1_rd        = '0;
    op1_rd.valid  = go && want1;
    op1_rd.slot   = read1_slot;
    op1_rd.free   = free;
    op1_rd.target = TGT_WINDOW;

    op2_rd        = '0;
    op2_rd.valid  = go && want2;
    op2_rd.slot   = read2_slot;
    op2_rd.free   = free;
    op2_rd.target = target2;

    sb_rd         = '0;
    sb_rd.valid   = go && want_back;
    sb_rd.slot    = {2'b00, back_slot};
    sb_rd.target  = back_target;

    step          = candidate;
    step.kind     = go ? candidate.kind : STEP_NONE;
    step.adv1     = go && candidate.adv1;
    step.adv2     = go && candidate.adv2;
    step.st_write = go && candidate.st_write;
    step.xrelease = go && candidate.xrelease;
    step.last     = go && candidate.last;
  end

  assign pcu_advance1 = go && stores && page_line1 == 7'd127;

  // program state
  always_ff @(posedge clk) begin
    if (state == STATE_TRANSLATE) begin
      phase             <= PHASE_STEP;
      first             <= 1'b1;
      steps_done        <= '0;
      page_line1        <= addr1[11:5];
      page_select1      <= 1'b0;
      read1_slot        <= '0;
      read1_left        <= move_steps[3:0];
      more1             <= 1'b1;
      read2_slot        <= '0;
      read2_left        <= lines2;
      more2             <= lines2 != 28'd0;
      shift1            <= offset1;
      shift2            <= offset2 - offset1;
      steps_left        <= move_steps;
      last              <= move_steps == 28'd1;
      pad_state         <= PAD_ALL;
      pad_count         <= '1;
      pad_low           <= pad_sum[4:0];
      position          <= offset1;
      remaining         <= len1[8:0];
      advance_next      <= 1'b1;
      lines_out         <= move_steps[3:0];
      pattern_size      <= {1'b0, distance[4:0]};
      pattern_phase     <= phase_start;
      pattern_increment <= remainder_32[4:0];
      load_index        <= 1'b0;
      history_index     <= 6'(base_line) - 6'(history_lines);
      history_below     <= 1'b0;
      back_slot         <= '0;
      gap_count         <= 3'd4;
      window_fault      <= 1'b0;
      first_fault2      <= is_mvcl && !bytes2_zero && pcu_code2[0] != 3'd0;
      if (is_mvcl) begin
        pad_state <= pad_sum[32:5] != 28'd0 ? PAD_ALL : PAD_PART;
        pad_count <= pad_sum[32:5];
      end
      if (is_clc) begin
        mode       <= MODE_COMPARE;
        phase      <= PHASE_PRIME;
        shift2     <= offset2;
        steps_left <= 28'(compare_steps);
        last       <= compare_steps == 4'd1;
      end else if (is_tr) begin
        mode  <= MODE_TRANSLATE;
        phase <= PHASE_PRIME;
      end else if (is_mvc && mvc_overlap && pattern_case) begin
        mode   <= MODE_PATTERN;
        phase  <= PHASE_WAIT;
        shift2 <= offset2;
      end else if (is_mvc && mvc_overlap && history_case) begin
        mode       <= MODE_HISTORY;
        phase      <= PHASE_WAIT;
        shift2     <= back_shift;
        read2_slot <= h2_slot;
      end else if (is_mvc && mvc_overlap) begin
        mode       <= MODE_READBACK;
        phase      <= PHASE_WAIT;
        shift2     <= back_shift;
        read2_slot <= 7'(base_line);
        load_index <= 1'b1;
      end else begin
        mode <= MODE_WINDOW;
        if (offset2 >= offset1 && lines2 != 28'd0) begin
          phase <= PHASE_PRIME;
        end
      end
    end else if (go) begin
      case (phase)
        PHASE_WAIT: begin
          phase <= mode == MODE_PATTERN ? PHASE_PRIME : PHASE_LOAD;
        end

        PHASE_PRIME: begin
          phase <= mode == MODE_PATTERN ? PHASE_PAT_LOAD : PHASE_STEP;
        end

        PHASE_PAT_LOAD: begin
          phase <= PHASE_PAT_DOUBLE;
        end

        PHASE_PAT_DOUBLE: begin
          pattern_size <= pattern_size << 1;
          if (pattern_size >= 6'd32) begin
            phase <= PHASE_STEP;
          end
        end

        PHASE_LOAD: begin
          if (!load_index) begin
            load_index <= 1'b1;
            read2_slot <= 7'(base_line);
          end else if (mode == MODE_HISTORY) begin
            phase      <= PHASE_STEP;
            read2_slot <= 7'(base_line) - 7'd1;
          end else begin
            phase         <= PHASE_FETCH_H2;
            read2_slot    <= 7'(history_index);
            history_below <= $signed(history_index) < $signed(6'(base_line));
            back_slot     <= 5'(history_index) - 5'(base_line);
          end
        end

        PHASE_FETCH_H2: begin
          phase         <= PHASE_STEP;
          history_index <= history_next;
          read2_slot    <= 7'(history_next);
          history_below <= $signed(history_next) < $signed(6'(base_line));
          back_slot     <= back_slot + 5'd1;
        end

        PHASE_STEP: begin
          steps_left <= steps_left - 28'd1;
          last       <= steps_left == 28'd2;
          if (mode == MODE_READBACK) begin
            phase <= PHASE_GAP;
          end
          if (mode == MODE_TRANSLATE && tr_last) begin
            phase <= tr_spill ? PHASE_XFLUSH : PHASE_DONE;
          end else if (mode != MODE_TRANSLATE && program_end) begin
            phase <= PHASE_DONE;
          end
          if (mode == MODE_TRANSLATE) begin
            remaining    <= remaining - 9'(LANES);
            position     <= tr_next_position[4:0];
            advance_next <= tr_next_position >= 6'd32;
            if (tr_release) begin
              lines_out <= lines_out - 4'd1;
            end
          end
          if (mode == MODE_PATTERN) begin
            if (6'(pattern_phase) + 6'(pattern_increment) >= 6'(divisor)) begin
              pattern_phase <= pattern_phase + pattern_increment - divisor;
            end else begin
              pattern_phase <= pattern_phase + pattern_increment;
            end
          end
          if (mode == MODE_WINDOW) begin
            if (pad_state == PAD_ALL && pad_count == 28'd1) begin
              pad_state <= PAD_PART;
            end else if (pad_state == PAD_PART) begin
              pad_state <= PAD_NONE;
            end
            pad_count <= pad_count - 28'd1;
          end
          if (is_mvcl) begin
            steps_done <= steps_done + 28'd1;
          end
          if (cut) begin
            window_fault <= 1'b1;
          end
        end

        PHASE_GAP: begin
          gap_count <= gap_count - 3'd1;
          if (gap_count == 3'd1) begin
            gap_count <= 3'd4;
            phase     <= PHASE_FETCH_H2;
          end
        end

        PHASE_XFLUSH: begin
          phase <= PHASE_DONE;
        end

        default: begin
        end
      endcase

      if (want1) begin
        read1_slot <= read1_slot + 7'd1;
        read1_left <= read1_left - 4'd1;
        more1      <= read1_left != 4'd1;
      end
      if (want2 && streaming2) begin
        read2_slot <= read2_slot + 7'd1;
        read2_left <= read2_left - 28'd1;
        more2      <= read2_left != 28'd1;
      end
      if (stores) begin
        first        <= 1'b0;
        page_line1   <= page_line1 + 7'd1;
        page_select1 <= page_select1 ^ (page_line1 == 7'd127);
      end
    end
    if (accept) begin
      steps_done <= '0;
    end
  end

  // store-buffer credits
  // Both outcomes are formed ahead of the issue decision, which only picks one.
  logic [5:0] credits_keep;
  logic [5:0] credits_take;

  assign credits_keep = credits + 6'(sb_release);
  assign credits_take = credits - 6'(!sb_release);

  always_ff @(posedge clk) begin
    credits <= go && stores ? credits_take : credits_keep;
    if (reset) begin
      credits <= 6'(SB_DEPTH);
    end
  end

  // end of the instruction
  logic        decode_end;
  logic        translate_end;
  logic        run_start;
  logic        drain_end;
  logic [2:0]  end_code;
  logic [2:0]  fault_code;
  logic        all_done;
  logic        cut_end;
  logic        compare_wait;
  logic [1:0]  compare_result;
  logic        drain_ready;
  logic [2:0]  hold_count;

  assign drain_ready = credits == 6'(SB_DEPTH) && fetch_idle && pcu_idle && !compare_wait && !sb_hold;

  always_ff @(posedge clk) begin
    if (cmp_done) begin
      compare_wait   <= 1'b0;
      compare_result <= cmp_found ? cmp_cc : 2'd0;
    end
    if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
      if (hold_count == 3'd1) begin
        sb_hold <= 1'b0;
      end
    end
    if (go && program_end) begin
      all_done   <= is_mvcl && !cut_partial;
      cut_end    <= cut_partial;
      hold_count <= 3'd7;
      if (cut_partial) begin
        end_code   <= END_OP2_XLATE;
        fault_code <= fetch_fault2_code;
      end
    end
    if (stop) begin
      if (stop_op1) begin
        end_code   <= END_OP1_XLATE;
        fault_code <= pcu_code1[page_select1];
      end else if (stop_op2) begin
        end_code   <= END_OP2_XLATE;
        fault_code <= window_fault ? fetch_fault2_code : pcu_code2[0];
      end else begin
        end_code <= END_INTERRUPTED;
      end
    end
    if (translate_end && !run_start) begin
      end_code   <= pcu_first_op2 ? END_OP2_XLATE : END_OP1_XLATE;
      fault_code <= pcu_first_code;
    end
    if (decode_end && spec_error) begin
      end_code <= END_SPEC;
    end
    if (run_start) begin
      sb_hold      <= is_mvc && mvc_overlap;
      compare_wait <= is_clc;
    end
    if (accept) begin
      end_code       <= END_COMPLETE;
      fault_code     <= 3'd0;
      all_done       <= 1'b0;
      cut_end        <= 1'b0;
      compare_result <= 2'd0;
    end
    if (reset) begin
      sb_hold      <= 1'b0;
      hold_count   <= '0;
      compare_wait <= 1'b0;
    end
  end

  // status fields, settled during the drain
  logic [31:0] processed;
  logic [31:0] moved;
  logic [31:0] len1_left;
  logic [31:0] len2_left;
  logic [32:0] addr1_low;
  logic [32:0] addr2_low;
  logic [31:0] addr1_high;
  logic [31:0] addr2_high;
  logic [31:0] step_bytes;
  logic [1:0]  cc;

  assign step_bytes = {steps_done[26:0], 5'd0} - 32'(offset1) - 32'(cut_end ? shift2 : 5'd0);

  always_ff @(posedge clk) begin
    processed  <= all_done ? len1 : steps_done == 28'd0 ? 32'd0 : step_bytes;
    moved      <= processed < len2 ? processed : len2;
    len1_left  <= len1 - processed;
    len2_left  <= len2 - moved;
    addr1_low  <= {1'b0, addr1[31:0]} + {1'b0, processed};
    addr2_low  <= {1'b0, addr2[31:0]} + {1'b0, moved};
    addr1_high <= addr1[63:32] + 32'(addr1_low[32]);
    addr2_high <= addr2[63:32] + 32'(addr2_low[32]);
  end

  always_comb begin
    if (spec_error) begin
      cc = 2'd0;
    end else if (is_mvcl) begin
      cc = mvcl_destructive ? 2'd3 : len1_equal ? 2'd0 : len1_below ? 2'd1 : 2'd2;
    end else if (is_clc) begin
      cc = compare_result;
    end else begin
      cc = 2'd0;
    end
  end

  // instruction state
  assign decode_end    = state == STATE_DECODE && state_count == 4'd11;
  assign translate_end = state == STATE_TRANSLATE && state_count >= 4'd2 && pcu_idle;
  assign run_start     = translate_end && (is_mvcl || !pcu_first_fault);
  assign drain_end     = state == STATE_DRAIN && state_count == 4'd10;

  always_ff @(posedge clk) begin
    state_count <= state_count == 4'd15 ? state_count : state_count + 4'd1;
    icfg_start  <= 1'b0;
    pcu_start   <= 1'b0;
    fetch_start <= 1'b0;
    op_flush    <= 1'b0;
    ev_status   <= 1'b0;

    case (state)
      STATE_IDLE: begin
        if (accept) begin
          state       <= STATE_DECODE;
          state_count <= '0;
        end
      end

      STATE_DECODE: begin
        if (decode_end) begin
          icfg.op      <= op;
          icfg.tsel    <= tsel;
          icfg.pad     <= pad;
          icfg.overlap <= is_mvc && mvc_overlap;
          icfg_start   <= 1'b1;
          state_count  <= '0;
          if (spec_error || (is_mvcl && (len1 == 32'd0 || mvcl_destructive))) begin
            state <= STATE_DRAIN;
          end else begin
            state     <= STATE_TRANSLATE;
            pcu_start <= 1'b1;
          end
        end
      end

      STATE_TRANSLATE: begin
        if (translate_end) begin
          state_count <= '0;
          if (run_start) begin
            state       <= STATE_RUN;
            fetch_start <= 1'b1;
          end else begin
            state <= STATE_DRAIN;
          end
        end
      end

      STATE_RUN: begin
        if (stop || (go && program_end)) begin
          state       <= STATE_DRAIN;
          state_count <= '0;
        end
      end

      STATE_DRAIN: begin
        if (!drain_ready) begin
          state_count <= '0;
        end
        if (drain_end) begin
          state      <= STATE_STATUS;
          op_flush   <= 1'b1;
          sts_valid  <= 1'b1;
          sts_data   <= {fault_code, end_code, cc, len2_left, len1_left,
                         addr2_high, addr2_low[31:0], addr1_high, addr1_low[31:0]};
        end
      end

      STATE_STATUS: begin
        if (sts_ready) begin
          state     <= STATE_IDLE;
          sts_valid <= 1'b0;
          ev_status <= 1'b1;
          ev_end    <= end_code;
        end
      end

      default: begin
        state <= STATE_IDLE;
      end
    endcase

    if (reset) begin
      state       <= STATE_IDLE;
      state_count <= '0;
      icfg_start  <= 1'b0;
      pcu_start   <= 1'b0;
      fetch_start <= 1'b0;
      op_flush    <= 1'b0;
      sts_valid   <= 1'b0;
      ev_status   <= 1'b0;
    end
  end

  // translate in progress
  // xlate_busy rises one cycle after a TR is taken. A table access that arrived with
  // the command passes the register block's check in that cycle and finishes during
  // the decode, long before the first table read. A later access waits for the TR.
  // Waiting on table_hold here instead would deadlock against an access that waits
  // on xlate_busy, so table_hold is not used.
  logic tr_taken;

  always_ff @(posedge clk) begin
    tr_taken <= accept && cmd_data[203:200] == OP_TR;
    if (tr_taken) begin
      xlate_busy <= 1'b1;
    end else if (drain_end) begin
      xlate_busy <= 1'b0;
    end
    if (reset) begin
      tr_taken   <= 1'b0;
      xlate_busy <= 1'b0;
    end
  end

  // command ready and busy
  always_ff @(posedge clk) begin
    cmd_ready <= ctl_enable && ((state == STATE_IDLE && !accept) || (state == STATE_STATUS && sts_ready));
    if (accept) begin
      eng_busy <= 1'b1;
    end else if (state == STATE_STATUS && sts_ready) begin
      eng_busy <= 1'b0;
    end
    if (reset) begin
      cmd_ready <= 1'b0;
      eng_busy  <= 1'b0;
    end
  end

  // fetch and PCU set-up
  always_ff @(posedge clk) begin
    pcu_vpn1     <= addr1[63:12];
    pcu_vpn2     <= addr2[63:12];
    pcu_pages1   <= pages1;
    pcu_pages2   <= pages2;
    pcu_store1   <= !is_clc;
    fetch_lines1 <= is_clc || is_tr ? move_steps : 28'd0;
    fetch_lines2 <= lines2;
    fetch_line1  <= addr1[11:5];
    fetch_line2  <= addr2[11:5];
  end

  assign pcu_stop   = state != STATE_TRANSLATE && state != STATE_RUN;
  assign fetch_stop = state != STATE_RUN;

  // assertions
  assert property (@(posedge clk) disable iff (reset) !(go && stores && credits == 6'd0));
  assert property (@(posedge clk) disable iff (reset) !(sb_release && credits == 6'(SB_DEPTH)));

endmodule
