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

  // byte compare
  logic [31:0] differ;
  logic [31:0] low;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      differ[b] = mask[b] && align_rot1[8*b +: 8] != align_rot2[8*b +: 8];
      low[b]    = align_rot1[8*b +: 8] < align_rot2[8*b +: 8];
    end
  end

  // first difference
  // A tree of pairs, the lower byte winning, keeps this to five levels after the
  // byte compare instead of a 32-long priority chain.
  logic [15:0] differ2;
  logic [15:0] low2;
  logic [7:0]  differ4;
  logic [7:0]  low4;
  logic [3:0]  differ8;
  logic [3:0]  low8;
  logic [1:0]  differ16;
  logic [1:0]  low16;
  logic        step_found;
  logic        step_low;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      differ2[i] = differ[2*i] || differ[2*i+1];
      low2[i]    = differ[2*i] ? low[2*i] : low[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      differ4[i] = differ2[2*i] || differ2[2*i+1];
      low4[i]    = differ2[2*i] ? low2[2*i] : low2[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      differ8[i] = differ4[2*i] || differ4[2*i+1];
      low8[i]    = differ4[2*i] ? low4[2*i] : low4[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      differ16[i] = differ8[2*i] || differ8[2*i+1];
      low16[i]    = differ8[2*i] ? low8[2*i] : low8[2*i+1];
    end
    step_found = differ16[0] || differ16[1];
    step_low   = differ16[0] ? low16[0] : low16[1];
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
