// Behavioural model of the fakeram7_64x256 macro

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] words [64];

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
