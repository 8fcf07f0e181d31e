// Behavioural model of the fakeram7_256x32 macro

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] words [256];

  // A write replaces the whole word. The kit's own stub ORs it in.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // A read gives the word as it was before the edge, and rd_out holds
  // through every cycle without a read.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
