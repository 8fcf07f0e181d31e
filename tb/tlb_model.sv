// Core TLB: translations and faults of the current case, answered in request order

`timescale 1ns / 1ps

module tlb_model
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tlb_req_valid,
  output logic        tlb_req_ready,
  input  logic [51:0] tlb_req_vpn,
  input  logic        tlb_req_store,

  output logic        tlb_rsp_valid,
  output logic [39:0] tlb_rsp_ppn,
  output logic [2:0]  tlb_rsp_fault
);

  typedef struct packed {
    logic [39:0] ppn;
    logic [2:0]  fault;
    longint      due;
    int          serial;
  } response_t;

  response_t queue [$];
  longint last_due = 0;
  int serial = 0;

  // a request taken at the coming edge
  function automatic void take_request(longint edge_number);
    response_t response;
    page_t page;
    longint due;

    if (!active_at(edge_number))
      fail($sformatf("TLB request for page %h outside an instruction", tlb_req_vpn));
    if (!pages.exists(tlb_req_vpn)) begin
      fail($sformatf("TLB request for page %h that the instruction never reaches", tlb_req_vpn));
      page = '{ppn: 40'h0, fault: 3'd7, trap: 1'b1, store_ok: 1'b1, load_ok: 1'b1, late: 8'd0};
    end else begin
      page = pages[tlb_req_vpn];
      if (page.trap)
        fail($sformatf("TLB request for page %h past the remaining length", tlb_req_vpn));
      else if (tlb_req_store && !page.store_ok)
        fail($sformatf("TLB request for page %h marked store, but the page is not stored to", tlb_req_vpn));
      else if (!tlb_req_store && !page.load_ok)
        fail($sformatf("TLB request for page %h not marked store, but the page is stored to", tlb_req_vpn));
    end

    due = edge_number + 1 + longint'(env.tlb_latency) + longint'(page.late);
    if (due <= last_due)
      due = last_due + 1;
    last_due = due;
    response.ppn = page.ppn;
    response.fault = page.fault;
    response.due = due;
    response.serial = serial;
    request_edge[serial] = edge_number;
    response_edge[serial] = -1;
    serial++;
    queue.push_back(response);
  endfunction

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      request_edge.delete();
      response_edge.delete();
      last_due = 0;
      tlb_req_ready = 0;
      tlb_rsp_valid = 0;
      tlb_rsp_ppn = 0;
      tlb_rsp_fault = 0;
    end else begin
      longint edge_number;
      edge_number = longint'(cycle) + 1;

      if (tlb_rsp_valid) begin
        response_edge[queue[0].serial] = edge_number - 1;
        void'(queue.pop_front());
      end
      forget_answered(request_edge, response_edge);

      tlb_req_ready = $urandom_range(99) >= int'(env.tlb_stall);
      if (tlb_req_valid && tlb_req_ready)
        take_request(edge_number);

      if (queue.size() > 0 && queue[0].due <= edge_number) begin
        tlb_rsp_valid = 1;
        tlb_rsp_ppn = queue[0].ppn;
        tlb_rsp_fault = queue[0].fault;
      end else begin
        tlb_rsp_valid = 0;
        tlb_rsp_ppn = 40'($urandom) ^ {$urandom, 8'h0};
        tlb_rsp_fault = 3'($urandom);
      end
    end
  end

endmodule
