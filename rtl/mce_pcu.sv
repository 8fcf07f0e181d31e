// Page-crossing unit: TLB requests and two page translations per operand
//
// Each operand keeps two translation entries, used by page parity, so that the page in
// use and the next one are both at hand. At the start we request up to two pages of each
// operand, operand 1 first. When a consumer leaves a page and pages remain, its entry is
// invalidated and refilled with the page after the next one. The TLB answers in request
// order, so a four-entry queue records which entry each outstanding request fills.

module mce_pcu
  import mce_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  output logic             tlb_req_valid,
  input  logic             tlb_req_ready,
  output logic [51:0]      tlb_req_vpn,
  output logic             tlb_req_store,
  input  logic             tlb_rsp_valid,
  input  logic [39:0]      tlb_rsp_ppn,
  input  logic [2:0]       tlb_rsp_fault,

  input  logic             pcu_start,
  input  logic             pcu_stop,
  input  logic [51:0]      pcu_vpn1,
  input  logic [51:0]      pcu_vpn2,
  input  logic [20:0]      pcu_pages1,
  input  logic [20:0]      pcu_pages2,
  input  logic             pcu_store1,
  input  logic             pcu_advance1,
  input  logic             fetch_advance2,

  output logic [1:0]       pcu_valid1,
  output logic [1:0]       pcu_valid2,
  output logic [1:0][2:0]  pcu_code1,
  output logic [1:0][2:0]  pcu_code2,
  output logic [1:0][39:0] pcu_ppn1,
  output logic [1:0][39:0] pcu_ppn2,
  output logic             pcu_first_fault,
  output logic             pcu_first_op2,
  output logic [2:0]       pcu_first_code,
  output logic             pcu_idle
);

  // request state per operand, index 0 for operand 1
  logic [1:0][51:0] next_vpn;
  logic [1:0][20:0] pages_left;
  logic [1:0][1:0]  credit;
  logic [1:0]       fill;
  logic [1:0]       advance;
  logic [1:0]       want;
  logic             pick;
  logic             load_free;
  logic             load;

  assign advance = {fetch_advance2, pcu_advance1};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      want[k] = !pcu_stop && !pcu_start && credit[k] != 2'd0 && pages_left[k] != 21'd0;
    end
  end

  assign pick      = !want[0];
  assign load_free = !tlb_req_valid || tlb_req_ready;
  assign load      = load_free && (want[0] || want[1]);

  // outstanding requests
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [3:0] queue_operand;
  logic [3:0] queue_entry;
  logic [2:0] outstanding;
  logic       answer_operand;
  logic       answer_entry;

  assign answer_operand = queue_operand[queue_head];
  assign answer_entry   = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (load) begin
      queue_operand[queue_tail] <= pick;
      queue_entry[queue_tail]   <= fill[pick];
      queue_tail                <= queue_tail + 2'd1;
    end
    if (tlb_rsp_valid) begin
      queue_head <= queue_head + 2'd1;
    end
    outstanding <= outstanding + 3'(load) - 3'(tlb_rsp_valid);
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      outstanding <= '0;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (load) begin
      tlb_req_valid <= 1'b1;
      tlb_req_vpn   <= next_vpn[pick];
      tlb_req_store <= !pick && pcu_store1;
    end else if (tlb_req_ready) begin
      tlb_req_valid <= 1'b0;
    end
    if (reset) begin
      tlb_req_valid <= 1'b0;
    end
  end

  // page counters and entries
  logic [1:0][1:0]       entry_valid;
  logic [1:0][1:0][2:0]  entry_code;
  logic [1:0][1:0][39:0] entry_ppn;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      // A consumer leaving a page gives its entry back only when a page remains to
      // fill it, so that the last pages stay valid for a second consumer (TR stores).
      if (advance[k] && pages_left[k] != 21'd0) begin
        entry_valid[k][fill[k]] <= 1'b0;
      end
      if (tlb_rsp_valid && answer_operand == k[0]) begin
        entry_valid[k][answer_entry] <= 1'b1;
        entry_code[k][answer_entry]  <= tlb_rsp_fault;
        entry_ppn[k][answer_entry]   <= tlb_rsp_ppn;
      end
      credit[k] <= credit[k] + 2'(advance[k] && pages_left[k] != 21'd0) - 2'(load && pick == k[0]);
      if (load && pick == k[0]) begin
        next_vpn[k]   <= next_vpn[k] + 52'd1;
        pages_left[k] <= pages_left[k] - 21'd1;
        fill[k]       <= !fill[k];
      end
    end
    if (pcu_start) begin
      next_vpn    <= {pcu_vpn2, pcu_vpn1};
      pages_left  <= {pcu_pages2, pcu_pages1};
      credit      <= {2'd2, 2'd2};
      fill        <= '0;
      entry_valid <= '0;
    end
    if (reset) begin
      pages_left  <= '0;
      credit      <= '0;
      entry_valid <= '0;
    end
  end

  // first fault in request order
  always_ff @(posedge clk) begin
    if (pcu_start) begin
      pcu_first_fault <= 1'b0;
    end else if (tlb_rsp_valid && tlb_rsp_fault != 3'd0 && !pcu_first_fault) begin
      pcu_first_fault <= 1'b1;
      pcu_first_op2   <= answer_operand;
      pcu_first_code  <= tlb_rsp_fault;
    end
    if (reset) begin
      pcu_first_fault <= 1'b0;
    end
  end

  assign pcu_valid1 = entry_valid[0];
  assign pcu_valid2 = entry_valid[1];
  assign pcu_code1  = entry_code[0];
  assign pcu_code2  = entry_code[1];
  assign pcu_ppn1   = entry_ppn[0];
  assign pcu_ppn2   = entry_ppn[1];
  assign pcu_idle   = outstanding == 3'd0 && !want[0] && !want[1];

  // assertions
  assert property (@(posedge clk) disable iff (reset) !(tlb_rsp_valid && outstanding == 3'd0));
  assert property (@(posedge clk) disable iff (reset) !(load && outstanding == 3'd4));

endmodule
