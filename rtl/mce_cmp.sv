// Compare unit: first unequal byte of the two aligned operands and its condition code

module mce_cmp
  import mce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         icfg_start,
  // verilator lint_off UNUSEDSIGNAL
  input  mce_step_t    align_step,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0] align_rot1,
  input  logic [255:0] align_rot2,
  output logic         cmp_found,
  output logic [1:0]   cmp_cc,
  output logic         cmp_done
);

  // byte mask for the execute cycle
  logic        is_cmp;
  logic [31:0] next_mask;
  logic [31:0] mask;
  logic        last;

  assign is_cmp = align_step.kind == STEP_CMP;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      next_mask[b] = is_cmp && 5'(b) >= align_step.lo && 5'(b) <= align_step.hi;
    end
  end

  always_ff @(posedge clk) begin
    mask <= next_mask;
    last <= is_cmp && align_step.last;
    if (reset) begin
      last <= 1'b0;
    end
  end

  // first difference
  // The operands are compared as two 256-bit strings with byte 0 first and bit 7
  // first within a byte, so that one tree of pairs finds the first unequal bit of
  // the first unequal byte. At that bit, operand 1 is low when operand 2 has the one.
  // That is eight levels after the XOR, against a byte compare and a byte tree.
  logic [255:0] found;
  logic [255:0] low;
  logic         step_found;
  logic         step_low;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      for (int k = 0; k < 8; k++) begin
        found[8*b + 7 - k] = mask[b] && align_rot1[8*b + k] != align_rot2[8*b + k];
        low[8*b + 7 - k]   = align_rot2[8*b + k];
      end
    end
    for (int width = 128; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        low[i]   = found[2*i] ? low[2*i] : low[2*i+1];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    step_found = found[0];
    step_low   = low[0];
  end

  // result over the instruction
  always_ff @(posedge clk) begin
    if (icfg_start) begin
      cmp_found <= 1'b0;
      cmp_cc    <= 2'd0;
    end else if (step_found && !cmp_found) begin
      cmp_found <= 1'b1;
      cmp_cc    <= step_low ? 2'd1 : 2'd2;
    end
    cmp_done <= last;
    if (reset) begin
      cmp_found <= 1'b0;
      cmp_cc    <= 2'd0;
      cmp_done  <= 1'b0;
    end
  end

endmodule
