// Fetch unit: line fetch requests into reserved operand-buffer slots
//
// Operand 1 lines are fetched first and then operand 2 lines, one a cycle, each into
// slot (line mod 128) once the line 128 before it has been freed by a read. The
// physical line address comes from the page entry that the PCU holds for the line's
// page parity. We stop at a stop from the sequencer or at a faulting page, and keep
// counting returns until every accepted fetch has come back.

module mce_fetch
  import mce_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  output logic             fr_valid,
  input  logic             fr_ready,
  output logic [51:5]      fr_addr,
  output logic [7:0]       fr_tag,
  input  logic             rt_valid,

  input  logic             fetch_start,
  input  logic             fetch_stop,
  input  logic [27:0]      fetch_lines1,
  input  logic [27:0]      fetch_lines2,
  input  logic [6:0]       fetch_line1,
  input  logic [6:0]       fetch_line2,
  // verilator lint_off UNUSEDSIGNAL
  input  mce_read_t        op1_rd,
  input  mce_read_t        op2_rd,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [1:0]       pcu_valid1,
  input  logic [1:0]       pcu_valid2,
  input  logic [1:0][2:0]  pcu_code1,
  input  logic [1:0][2:0]  pcu_code2,
  input  logic [1:0][39:0] pcu_ppn1,
  input  logic [1:0][39:0] pcu_ppn2,

  output logic             fetch_advance2,
  output logic             fetch_done,
  output logic             fetch_idle,
  output logic             fetch_fault2,
  output logic [6:0]       fetch_fault2_slot,
  output logic [2:0]       fetch_fault2_code
);

  // line streams, index 0 for operand 1
  logic             active;
  logic [1:0][27:0] lines_left;
  logic [1:0]       more;
  logic [1:0][6:0]  slot;
  logic [1:0][6:0]  page_line;
  logic [1:0]       page_select;
  logic [1:0][7:0]  free_slots;
  logic [1:0]       freed;

  assign freed = {op2_rd.valid && op2_rd.free, op1_rd.valid && op1_rd.free};

  // candidate line
  logic        operand;
  logic        entry_valid;
  logic [2:0]  entry_code;
  logic [39:0] entry_ppn;
  logic        slot_free;
  logic        reach;
  logic        fault_hit;
  logic        load;

  assign operand     = !more[0];
  assign entry_valid = operand ? pcu_valid2[page_select[1]] : pcu_valid1[page_select[0]];
  assign entry_code  = operand ? pcu_code2[page_select[1]] : pcu_code1[page_select[0]];
  assign entry_ppn   = operand ? pcu_ppn2[page_select[1]] : pcu_ppn1[page_select[0]];
  assign slot_free   = free_slots[operand] != 8'd0;

  // A faulting page is reported only once the line's slot is free, so that the slot
  // named in fetch_fault2_slot can't still be waiting to be read for the line 128
  // before it.
  assign reach     = active && more[operand] && slot_free && entry_valid;
  assign fault_hit = reach && entry_code != 3'd0;
  assign load      = reach && entry_code == 3'd0 && (!fr_valid || fr_ready);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      free_slots[k] <= free_slots[k] + 8'(freed[k]) - 8'(load && operand == k[0]);
      if (load && operand == k[0]) begin
        lines_left[k]  <= lines_left[k] - 28'd1;
        more[k]        <= lines_left[k] != 28'd1;
        slot[k]        <= slot[k] + 7'd1;
        page_line[k]   <= page_line[k] + 7'd1;
        if (page_line[k] == 7'd127) begin
          page_select[k] <= !page_select[k];
        end
      end
    end
    if (fetch_stop || fault_hit) begin
      active <= 1'b0;
    end
    if (fetch_start) begin
      active      <= 1'b1;
      lines_left  <= {fetch_lines2, fetch_lines1};
      more        <= {fetch_lines2 != 28'd0, fetch_lines1 != 28'd0};
      slot        <= '0;
      page_line   <= {fetch_line2, fetch_line1};
      page_select <= '0;
      free_slots  <= {8'(SLOTS), 8'(SLOTS)};
    end
    if (reset) begin
      active <= 1'b0;
      more   <= '0;
    end
  end

  // leaving an operand 2 page lets the PCU refill its entry
  assign fetch_advance2 = load && operand && page_line[1] == 7'd127;

  // fault on operand 2
  always_ff @(posedge clk) begin
    if (fault_hit && operand) begin
      fetch_fault2      <= 1'b1;
      fetch_fault2_slot <= slot[1];
      fetch_fault2_code <= entry_code;
    end
    if (fetch_start || fetch_stop || reset) begin
      fetch_fault2 <= 1'b0;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (load) begin
      fr_valid <= 1'b1;
      fr_addr  <= {entry_ppn, page_line[operand]};
      fr_tag   <= {operand, slot[operand]};
    end else if (fr_ready) begin
      fr_valid <= 1'b0;
    end
    if (reset) begin
      fr_valid <= 1'b0;
    end
  end

  // accepted fetches not yet returned
  logic [8:0] outstanding;

  always_ff @(posedge clk) begin
    outstanding <= outstanding + 9'(fr_valid && fr_ready) - 9'(rt_valid);
    if (reset) begin
      outstanding <= '0;
    end
  end

  assign fetch_done = !more[0] && !more[1];
  assign fetch_idle = !fr_valid && outstanding == 9'd0;

  // assertions
  assert property (@(posedge clk) disable iff (reset) !(rt_valid && outstanding == 9'd0));
  assert property (@(posedge clk) disable iff (reset) !(load && free_slots[operand] > 8'(SLOTS)));

endmodule
