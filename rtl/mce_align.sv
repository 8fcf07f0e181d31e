// Operand aligner of the move-character engine
//
// We delay each step by three registers so that it meets the read data issued in its
// own cycle, load the window, history and base registers at that edge, and run the
// two funnel rotators in the cycle after. Every select of that execute cycle is
// decoded a cycle early into registers, because rotator 2, the merge and the history
// registers close the one-cycle forward loop. The pattern register for short overlaps
// also lives here, and its doubling steps borrow both rotators instead of a shifter.

module mce_align
  import mce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         op1_line_valid,
  input  logic [1:0]   op1_line_target,
  // verilator lint_on UNUSEDSIGNAL
  input  mce_step_t    step,
  input  logic [255:0] op1_line,
  input  logic [255:0] op2_line,
  input  logic         op2_line_valid,
  input  logic [1:0]   op2_line_target,
  input  logic [255:0] sb_line,
  input  logic         sb_line_valid,
  input  logic [1:0]   sb_line_target,
  input  logic [255:0] merge_next,
  output mce_step_t    align_step,
  output mce_step_t    align_exec,
  output logic [255:0] align_rot1,
  output logic [255:0] align_rot2,
  output logic [255:0] align_base
);

  // Every group of eight bytes gets its own copy of the rotator selects, so that no
  // select register drives more than 64 mux inputs a level. The copies must stay
  // separate registers through synthesis.
  localparam int SOURCE_GROUPS = 8;
  localparam int SHIFT_GROUPS  = 6;
  localparam int UPPER_GROUPS  = 4;

  // funnel rotator
  // out[b] = data[b + shift] for 32 of 64 bytes, largest shift first so that each
  // level is as narrow as it can be. Input byte 63 is never selected.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [255:0] funnel(input logic [511:0] data, input logic [SHIFT_GROUPS-1:0][4:0] shift);
  // verilator lint_on UNUSEDSIGNAL
    logic [375:0] by16;
    logic [311:0] by8;
    logic [279:0] by4;
    logic [263:0] by2;
    logic [255:0] by1;
    for (int i = 0; i < 47; i++) begin
      by16[8*i +: 8] = shift[i/8][4] ? data[8*(i+16) +: 8] : data[8*i +: 8];
    end
    for (int i = 0; i < 39; i++) begin
      by8[8*i +: 8] = shift[i/8][3] ? by16[8*(i+8) +: 8] : by16[8*i +: 8];
    end
    for (int i = 0; i < 35; i++) begin
      by4[8*i +: 8] = shift[i/8][2] ? by8[8*(i+4) +: 8] : by8[8*i +: 8];
    end
    for (int i = 0; i < 33; i++) begin
      by2[8*i +: 8] = shift[i/8][1] ? by4[8*(i+2) +: 8] : by4[8*i +: 8];
    end
    for (int i = 0; i < 32; i++) begin
      by1[8*i +: 8] = shift[i/8][0] ? by2[8*(i+1) +: 8] : by2[8*i +: 8];
    end
    return by1;
  endfunction

  // step delay
  mce_step_t step_d1;
  mce_step_t step_d2;
  mce_step_t step_d3;
  mce_step_t step_ex;

  always_ff @(posedge clk) begin
    step_d1 <= step;
    step_d2 <= step_d1;
    step_d3 <= step_d2;
    step_ex <= step_d3;
    if (reset) begin
      step_d1.kind <= STEP_NONE;
      step_d1.adv1 <= 1'b0;
      step_d1.adv2 <= 1'b0;
      step_d2.kind <= STEP_NONE;
      step_d2.adv1 <= 1'b0;
      step_d2.adv2 <= 1'b0;
      step_d3.kind <= STEP_NONE;
      step_d3.adv1 <= 1'b0;
      step_d3.adv2 <= 1'b0;
      step_ex.kind <= STEP_NONE;
    end
  end

  assign align_step = step_d3;
  assign align_exec = step_ex;

  // execute-stage selects, decoded from the delayed step
  logic        is_move;
  logic        is_double;
  logic        double_small;
  logic [4:0]  double_shift;
  logic        next_rot2_window;
  logic        next_rot2_pattern;
  logic        next_rot2_history;
  logic [31:0] next_pat_lo_keep;
  logic [31:0] next_pat_hi_keep;

  assign is_move      = step_d3.kind == STEP_MOVE;
  assign is_double    = step_d3.kind == STEP_PAT_DOUBLE;
  assign double_small = step_d3.pat_m <= 6'd32;
  assign double_shift = 5'd0 - step_d3.pat_m[4:0];

  assign next_rot2_pattern = is_double || (is_move && step_d3.src == SRC_PATTERN);
  assign next_rot2_history = is_move && step_d3.src == SRC_HISTORY;
  assign next_rot2_window  = !next_rot2_pattern && !next_rot2_history;

  // Doubling by m keeps P[k] for k < m. When m is above 32 the whole low half is kept
  // and the high half keeps its bytes below m - 32.
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      next_pat_lo_keep[b] = is_double && b < int'(step_d3.pat_m);
      next_pat_hi_keep[b] = is_double && b + 32 < int'(step_d3.pat_m);
    end
  end

  logic [SOURCE_GROUPS-1:0]     rot2_window;
  logic [SOURCE_GROUPS-1:0]     rot2_pattern;
  logic [SOURCE_GROUPS-1:0]     rot2_history;
  logic [SHIFT_GROUPS-1:0][4:0] rot2_shift;
  logic [UPPER_GROUPS-1:0]      rot1_pattern;
  logic [SHIFT_GROUPS-1:0][4:0] rot1_shift;
  logic                         pat_lo_enable;
  logic                         pat_hi_enable;
  logic                         pat_lo_from_rot1;
  logic                         pat_hi_from_rot2;
  logic [31:0]                  pat_lo_keep;
  logic [31:0]                  pat_hi_keep;
  logic                         h1_from_merge;
  logic                         h2_from_h1;
  logic                         h2_from_merge;

  always_ff @(posedge clk) begin
    for (int g = 0; g < SOURCE_GROUPS; g++) begin
      rot2_window[g]  <= next_rot2_window;
      rot2_pattern[g] <= next_rot2_pattern;
      rot2_history[g] <= next_rot2_history;
    end
    for (int g = 0; g < SHIFT_GROUPS; g++) begin
      rot2_shift[g] <= is_double ? double_shift : step_d3.sh2;
      rot1_shift[g] <= is_double ? double_shift : step_d3.sh1;
    end
    for (int g = 0; g < UPPER_GROUPS; g++) begin
      rot1_pattern[g] <= is_double;
    end
    pat_lo_from_rot1 <= is_double;
    pat_hi_from_rot2 <= double_small;
    pat_lo_keep      <= next_pat_lo_keep;
    pat_hi_keep      <= next_pat_hi_keep;
    pat_lo_enable    <= step_d3.kind == STEP_PAT_LOAD || (is_double && step_d3.pat_m < 6'd32);
    pat_hi_enable    <= is_double;
    h1_from_merge    <= is_move && step_d3.fwd == FWD_SHIFT;
    h2_from_h1       <= is_move && step_d3.fwd == FWD_SHIFT;
    h2_from_merge    <= is_move && step_d3.fwd == FWD_TO_H2;
    if (reset) begin
      pat_lo_enable <= 1'b0;
      pat_hi_enable <= 1'b0;
      h1_from_merge <= 1'b0;
      h2_from_h1    <= 1'b0;
      h2_from_merge <= 1'b0;
    end
  end

  // operand windows
  // The window shifts on adv1 or adv2 whatever the step kind, so that a first extra
  // line can be read ahead of the first step.
  logic [255:0] cur1;
  logic [255:0] prev1;
  logic [255:0] cur2;
  logic [255:0] prev2;

  always_ff @(posedge clk) begin
    if (step_d3.adv1) begin
      prev1 <= cur1;
      cur1  <= op1_line;
    end
    if (step_d3.adv2) begin
      prev2 <= cur2;
      cur2  <= op2_line;
    end
  end

  // history and base registers
  logic [255:0] h1;
  logic [255:0] h2;
  logic [255:0] base;
  logic         op2_to_h1;
  logic         op2_to_h2;
  logic         op2_to_base;
  logic         sb_to_h1;
  logic         sb_to_h2;
  logic         h1_take_merge;
  logic         h2_take_merge;
  logic [255:0] h1_other;
  logic [255:0] h2_other;

  assign op2_to_h1   = op2_line_valid && op2_line_target == TGT_H1;
  assign op2_to_h2   = op2_line_valid && op2_line_target == TGT_H2;
  assign op2_to_base = op2_line_valid && op2_line_target == TGT_BASE;
  assign sb_to_h1    = sb_line_valid && sb_line_target == TGT_H1;
  assign sb_to_h2    = sb_line_valid && sb_line_target == TGT_H2;

  // A read into H1 or H2 wins over the forward of the step before. The merged line
  // enters at the last mux, because it arrives at the end of the loop.
  assign h1_take_merge = h1_from_merge && !op2_to_h1 && !sb_to_h1;
  assign h2_take_merge = h2_from_merge && !op2_to_h2 && !sb_to_h2;

  always_comb begin
    if (op2_to_h1) begin
      h1_other = op2_line;
    end else if (sb_to_h1) begin
      h1_other = sb_line;
    end else begin
      h1_other = h1;
    end
    if (op2_to_h2) begin
      h2_other = op2_line;
    end else if (sb_to_h2) begin
      h2_other = sb_line;
    end else if (h2_from_h1) begin
      h2_other = h1;
    end else begin
      h2_other = h2;
    end
  end

  always_ff @(posedge clk) begin
    h1 <= h1_take_merge ? merge_next : h1_other;
    h2 <= h2_take_merge ? merge_next : h2_other;
    if (op2_to_base) begin
      base <= op2_line;
    end
  end

  assign align_base = base;

  // rotators
  logic [255:0] pat_lo;
  logic [255:0] pat_hi;
  logic [511:0] window2;
  logic [511:0] pattern;
  logic [511:0] history;
  logic [511:0] rot2_in;
  logic [511:0] rot1_in;

  assign window2 = {cur2, prev2};
  assign pattern = {pat_hi, pat_lo};
  assign history = {h1, h2};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      rot2_in[8*i +: 8] = ({8{rot2_window[i/8]}} & window2[8*i +: 8])
                        | ({8{rot2_pattern[i/8]}} & pattern[8*i +: 8])
                        | ({8{rot2_history[i/8]}} & history[8*i +: 8]);
    end
    rot1_in[255:0] = prev1;
    for (int i = 0; i < 32; i++) begin
      rot1_in[8*(i+32) +: 8] = rot1_pattern[i/8] ? pat_lo[8*i +: 8] : cur1[8*i +: 8];
    end
  end

  assign align_rot1 = funnel(rot1_in, rot1_shift);
  assign align_rot2 = funnel(rot2_in, rot2_shift);

  // pattern register
  // Doubling by m <= 32 takes the low half from rotator 1 on {P[31:0], x} and the
  // high half from rotator 2 on P, both shifted by -m. Above 32 only the high half
  // changes, from rotator 1.
  logic         pat_lo_clk;
  logic         pat_hi_clk;
  logic [255:0] pat_lo_next;
  logic [255:0] pat_hi_next;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (pat_lo_keep[b]) begin
        pat_lo_next[8*b +: 8] = pat_lo[8*b +: 8];
      end else if (pat_lo_from_rot1) begin
        pat_lo_next[8*b +: 8] = align_rot1[8*b +: 8];
      end else begin
        pat_lo_next[8*b +: 8] = align_rot2[8*b +: 8];
      end
      if (pat_hi_keep[b]) begin
        pat_hi_next[8*b +: 8] = pat_hi[8*b +: 8];
      end else if (pat_hi_from_rot2) begin
        pat_hi_next[8*b +: 8] = align_rot2[8*b +: 8];
      end else begin
        pat_hi_next[8*b +: 8] = align_rot1[8*b +: 8];
      end
    end
  end

  mce_clock_gate u_pat_lo_gate (
    .clk         (clk),
    .enable      (pat_lo_enable),
    .test_enable (scan_en),
    .gated_clk   (pat_lo_clk)
  );

  mce_clock_gate u_pat_hi_gate (
    .clk         (clk),
    .enable      (pat_hi_enable),
    .test_enable (scan_en),
    .gated_clk   (pat_hi_clk)
  );

  always_ff @(posedge pat_lo_clk) begin
    pat_lo <= pat_lo_next;
  end

  always_ff @(posedge pat_hi_clk) begin
    pat_hi <= pat_hi_next;
  end

endmodule
