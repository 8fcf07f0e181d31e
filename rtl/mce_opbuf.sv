// Operand buffer: return register, return queue, slot valid bits and line reads
//
// Returns are registered at the east edge and written to the macro of their slot in
// the next cycle, unless a read uses that macro, in which case the line waits in a
// four-line return queue and is written when its macro is free. Reads take three
// cycles: request register, macro read and read register, the last taking the line
// from the queue instead when it is still there. rd_ready falls while the queue holds
// three or more lines, so the queue can never overflow.

module mce_opbuf
  import mce_pkg::*;
#(
  parameter int OPERAND = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             rt_valid,
  input  logic [7:0]       rt_tag,
  input  logic [255:0]     rt_data,
  input  mce_read_t        rd,
  input  logic             flush,
  output logic [SLOTS-1:0] slot_valid,
  output logic             rd_ready,
  output logic [255:0]     line,
  output logic             line_valid,
  output logic [1:0]       line_target,
  output logic             ram0_ce,
  output logic             ram0_we,
  output logic [5:0]       ram0_addr,
  output logic [255:0]     ram0_wdata,
  input  logic [255:0]     ram0_rdata,
  output logic             ram1_ce,
  output logic             ram1_we,
  output logic [5:0]       ram1_addr,
  output logic [255:0]     ram1_wdata,
  input  logic [255:0]     ram1_rdata
);

  localparam logic TAG_OPERAND = OPERAND == 2;
  localparam int   QUEUE     = 4;

  // return register
  logic         ret_valid;
  logic [6:0]   ret_slot;
  logic [255:0] ret_data;

  always_ff @(posedge clk) begin
    ret_valid <= rt_valid && rt_tag[7] == TAG_OPERAND;
    ret_slot  <= rt_tag[6:0];
    ret_data  <= rt_data;
    if (reset) begin
      ret_valid <= 1'b0;
    end
  end

  // read request register beside the macros, then the select stage in the cycle of
  // the macro output
  mce_read_t access;
  mce_read_t select;

  always_ff @(posedge clk) begin
    access <= rd;
    select <= access;
    if (reset) begin
      access.valid <= 1'b0;
      select.valid <= 1'b0;
    end
  end

  // macro use in this cycle
  logic [1:0] read_on;
  logic [1:0] ret_on;
  logic [1:0] ret_write;
  logic       push;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_on[m]   = access.valid && access.slot[0] == m[0];
      ret_on[m]    = ret_valid && ret_slot[0] == m[0];
      ret_write[m] = ret_on[m] && !read_on[m];
    end
  end

  assign push = ret_valid && read_on[ret_slot[0]];

  // return queue
  logic [QUEUE-1:0] queue_valid;
  logic [6:0]       queue_slot [QUEUE];
  logic [255:0]     queue_data [QUEUE];
  logic [QUEUE-1:0] queue_hit;
  logic [QUEUE-1:0] queue_can_write;
  logic [QUEUE-1:0] queue_load;
  logic             hit;
  logic [1:0]       pick;
  logic             pop;
  logic [1:0]       queue_write;
  logic [255:0]     queue_out;

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      queue_hit[j]       = select.valid && queue_valid[j] && queue_slot[j] == select.slot;
      queue_can_write[j] = queue_valid[j] && !read_on[queue_slot[j][0]] && !ret_on[queue_slot[j][0]];
    end
  end

  // A read that finds its line in the queue picks that entry, so that one queue
  // output serves both the read register and the macro write.
  always_comb begin
    hit  = |queue_hit;
    pick = 2'd0;
    for (int j = QUEUE - 1; j >= 0; j--) begin
      if (hit ? queue_hit[j] : queue_can_write[j]) begin
        pick = 2'(j);
      end
    end
    pop = queue_can_write[pick];
    for (int m = 0; m < 2; m++) begin
      queue_write[m] = pop && queue_slot[pick][0] == m[0];
    end
  end

  assign queue_out = queue_data[pick];

  // first free entry for a pushed return
  logic [1:0] free_entry;

  always_comb begin
    free_entry = 2'd0;
    for (int j = QUEUE - 1; j >= 0; j--) begin
      if (!queue_valid[j]) begin
        free_entry = 2'(j);
      end
    end
    for (int j = 0; j < QUEUE; j++) begin
      queue_load[j] = push && free_entry == 2'(j);
    end
  end

  // A read with free that was served from the queue drops the entry, so that it
  // can't overwrite the refetched line of the slot later.
  logic [QUEUE-1:0] queue_valid_next;
  logic             queue_nearly_full;

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      queue_valid_next[j] = (queue_valid[j] && !(pop && pick == 2'(j)) && !(queue_hit[j] && select.free))
                          || queue_load[j];
    end
  end

  // three or more of the four entries
  assign queue_nearly_full = (queue_valid_next[0] && queue_valid_next[1] && (queue_valid_next[2] || queue_valid_next[3]))
                          || (queue_valid_next[2] && queue_valid_next[3] && (queue_valid_next[0] || queue_valid_next[1]));

  always_ff @(posedge clk) begin
    queue_valid <= queue_valid_next;
    rd_ready    <= !queue_nearly_full;
    if (reset) begin
      queue_valid <= '0;
      rd_ready    <= 1'b1;
    end
  end

  for (genvar j = 0; j < QUEUE; j++) begin : g_queue
    logic         entry_clk;
    logic [6:0]   entry_slot;
    logic [255:0] entry_data;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= ret_slot;
      entry_data <= ret_data;
    end

    assign queue_slot[j] = entry_slot;
    assign queue_data[j] = entry_data;
  end

  // macro ports
  assign ram0_ce    = read_on[0] || ret_write[0] || queue_write[0];
  assign ram0_we    = ret_write[0] || queue_write[0];
  assign ram0_addr  = read_on[0] ? access.slot[6:1] : ret_write[0] ? ret_slot[6:1] : queue_slot[pick][6:1];
  assign ram0_wdata = ret_write[0] ? ret_data : queue_out;
  assign ram1_ce    = read_on[1] || ret_write[1] || queue_write[1];
  assign ram1_we    = ret_write[1] || queue_write[1];
  assign ram1_addr  = read_on[1] ? access.slot[6:1] : ret_write[1] ? ret_slot[6:1] : queue_slot[pick][6:1];
  assign ram1_wdata = ret_write[1] ? ret_data : queue_out;

  // read register
  always_ff @(posedge clk) begin
    if (hit) begin
      line <= queue_out;
    end else if (select.slot[0]) begin
      line <= ram1_rdata;
    end else begin
      line <= ram0_rdata;
    end
    line_valid  <= select.valid;
    line_target <= select.target;
    if (reset) begin
      line_valid <= 1'b0;
    end
  end

  // slot valid bits
  // A flush wins over a return in the same cycle, so that no bit of the finished
  // instruction is left set for the next one. A read with free clears its bit from
  // the request register, a cycle after the request, which keeps the late read
  // request of the sequencer off the 128 bits. The refetched line of the slot can
  // set the bit again no earlier than three cycles after that.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (flush) begin
        slot_valid[s] <= 1'b0;
      end else if (ret_valid && ret_slot == 7'(s)) begin
        slot_valid[s] <= 1'b1;
      end else if (access.valid && access.free && access.slot == 7'(s)) begin
        slot_valid[s] <= 1'b0;
      end
    end
    if (reset) begin
      slot_valid <= '0;
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (reset) !(push && (&queue_valid)));
  assert property (@(posedge clk) disable iff (reset) !(rd.valid && !rd_ready));

endmodule
