// Counts operand-buffer reads served from each return-queue entry. Bound into
// mce_opbuf for a separate build of the bench, never part of the bench itself.

module opbuf_queue_probe (
  input logic       clk,
  input logic       reset,
  input logic [3:0] queue_hit
);

  int hits [4];
  int shared = 0;

  always @(posedge clk) begin
    if (!reset) begin
      for (int j = 0; j < 4; j++)
        if (queue_hit[j])
          hits[j]++;
      if ($countones(queue_hit) > 1)
        shared++;
    end
  end

  final
    $display("PROBE %m entry hits %0d %0d %0d %0d, reads hitting two entries %0d",
             hits[0], hits[1], hits[2], hits[3], shared);

endmodule

bind mce_opbuf opbuf_queue_probe u_queue_probe (.clk(clk), .reset(reset), .queue_hit(queue_hit));
