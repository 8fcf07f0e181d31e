// Two-flop synchroniser

module mce_sync #(
  parameter int                 WIDTH       = 1,
  parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
    end else begin
      stage1 <= d;
      q      <= stage1;
    end
  end

endmodule
