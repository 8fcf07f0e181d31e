// Reset synchroniser: asserts at once, releases after two edges of clk

module mce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;

  // These two flops are the only ones in the design with an asynchronous
  // reset. Every other register resets synchronously from their output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      reset  <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      reset  <= stage1;
    end
  end

endmodule
