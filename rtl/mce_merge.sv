// Store merge: byte mask, pad fill and the merged-line register

module mce_merge
  import mce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  // verilator lint_off UNUSEDSIGNAL
  input  mce_icfg_t    icfg,
  input  mce_step_t    align_step,
  input  mce_step_t    align_exec,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0] align_rot2,
  input  logic [255:0] align_base,
  input  logic         xlate_release,
  input  logic         xlate_write,
  input  logic [255:0] xlate_line,
  input  logic [46:0]  xlate_addr,
  input  logic [4:0]   xlate_lo,
  input  logic [4:0]   xlate_hi,
  output logic [255:0] merge_next,
  output logic         merge_write,
  output logic [255:0] merge_line,
  output logic [46:0]  merge_addr,
  output logic [4:0]   merge_lo,
  output logic [4:0]   merge_hi
);

  // byte selects for the execute cycle
  logic        is_move;
  logic [31:0] in_range;
  logic [31:0] next_take_pad;
  logic [31:0] next_take_base;

  assign is_move = align_step.kind == STEP_MOVE;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      in_range[b]       = 5'(b) >= align_step.lo && 5'(b) <= align_step.hi;
      next_take_pad[b]  = in_range[b] && 6'(b) >= align_step.pad_from;
      next_take_base[b] = !in_range[b] && align_step.use_base;
    end
  end

  logic [31:0] take_rot;
  logic [31:0] take_pad;
  logic [31:0] take_base;

  always_ff @(posedge clk) begin
    take_pad  <= next_take_pad & {32{is_move}};
    take_base <= next_take_base & {32{is_move}};
    take_rot  <= ~(next_take_pad | next_take_base) | {32{!is_move}};
  end

  // merge
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      merge_next[8*b +: 8] = ({8{take_rot[b]}} & align_rot2[8*b +: 8])
                           | ({8{take_pad[b]}} & icfg.pad)
                           | ({8{take_base[b]}} & align_base[8*b +: 8]);
    end
  end

  // merged-line register
  // A translate release and a move step never meet, since a translate runs alone.
  always_ff @(posedge clk) begin
    if (xlate_release) begin
      merge_write <= xlate_write;
      merge_line  <= xlate_line;
      merge_addr  <= xlate_addr;
      merge_lo    <= xlate_lo;
      merge_hi    <= xlate_hi;
    end else begin
      merge_write <= align_exec.kind == STEP_MOVE && align_exec.st_write;
      merge_line  <= merge_next;
      merge_addr  <= align_exec.st_addr;
      merge_lo    <= align_exec.lo;
      merge_hi    <= align_exec.hi;
    end
    if (reset) begin
      merge_write <= 1'b0;
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (reset) !(xlate_release && align_exec.kind == STEP_MOVE));

endmodule
