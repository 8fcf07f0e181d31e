// Protocol rules of every link, checked at each edge

`timescale 1ns / 1ps

module link_checker
  import tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,

  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic         sts_valid,
  input logic         sts_ready,
  input logic [199:0] sts_data,
  input logic         fr_valid,
  input logic         fr_ready,
  input logic [51:5]  fr_addr,
  input logic [7:0]   fr_tag,
  input logic         st_valid,
  input logic         st_ready,
  input logic [51:5]  st_addr,
  input logic [255:0] st_data,
  input logic [31:0]  st_mask,
  input logic         tlb_req_valid,
  input logic         tlb_req_ready,
  input logic [51:0]  tlb_req_vpn,
  input logic         tlb_req_store,
  input logic         reg_req,
  input logic         reg_ack
);

  // rising edges since rst_n fell, or since it rose; the first reset of a
  // run is judged from its second edge, when a random start has been cleared
  int in_reset = 0;
  int since_release = 0;
  bit released_once = 0;

  // what was offered and not taken at the last edge
  logic         held_sts = 0;
  logic [199:0] held_sts_data;
  logic         held_fr = 0;
  logic [54:0]  held_fr_payload;
  logic         held_st = 0;
  logic [334:0] held_st_payload;
  logic         held_tlb = 0;
  logic [52:0]  held_tlb_payload;

  // The synchronized reset asserts without a clock and gates every output, so
  // they are low from the first edge after rst_n falls. An always block sees the engine's outputs as they were before the edge.
  always @(posedge clk) begin
    longint edge_number;
    bit active;
    edge_number = longint'(cycle) + 1;
    active = active_at(edge_number);

    if (!rst_n) begin
      held_sts = 0;
      held_fr = 0;
      held_st = 0;
      held_tlb = 0;
      if ((in_reset >= 1 || released_once) && (cmd_ready || sts_valid || fr_valid || st_valid || tlb_req_valid))
        fail("an output valid or cmd_ready is high while rst_n is asserted");
      in_reset++;
      since_release = 0;
    end else begin
      // valid and payload stay until the transfer
      if (held_sts && !(sts_valid && sts_data == held_sts_data))
        fail("sts_valid or sts_data changed before the transfer");
      if (held_fr && !(fr_valid && {fr_addr, fr_tag} == held_fr_payload))
        fail("fr_valid, fr_addr or fr_tag changed before the transfer");
      if (held_st && !(st_valid && {st_addr, st_data, st_mask} == held_st_payload))
        fail("st_valid or the store payload changed before the transfer");
      if (held_tlb && !(tlb_req_valid && {tlb_req_vpn, tlb_req_store} == held_tlb_payload))
        fail("tlb_req_valid or the request changed before the transfer");
      held_sts = sts_valid && !sts_ready;
      held_sts_data = sts_data;
      held_fr = fr_valid && !fr_ready;
      held_fr_payload = {fr_addr, fr_tag};
      held_st = st_valid && !st_ready;
      held_st_payload = {st_addr, st_data, st_mask};
      held_tlb = tlb_req_valid && !tlb_req_ready;
      held_tlb_payload = {tlb_req_vpn, tlb_req_store};

      // outputs stay low through the two-edge release
      if (since_release < 2 && (cmd_ready || sts_valid || fr_valid || st_valid || tlb_req_valid))
        fail("an output valid or cmd_ready is high in the release of rst_n");

      // one instruction at a time, with nothing left over at its status
      if (active && cmd_ready)
        fail("cmd_ready high while an instruction is in progress");
      if (!active && (sts_valid || fr_valid || st_valid || tlb_req_valid))
        fail("a status, fetch, store or TLB request outside an instruction");
      if (sts_valid) begin
        int fetches;
        int translations;
        fetches = pending_at(fetch_edge, return_edge, edge_number);
        translations = pending_at(request_edge, response_edge, edge_number);
        if (fetches != 0 || translations != 0 || st_valid || fr_valid || tlb_req_valid)
          fail($sformatf("status offered with %0d fetches and %0d translations outstanding%s",
                         fetches, translations,
                         (st_valid || fr_valid || tlb_req_valid) ? " and a request pending" : ""));
      end
      in_reset = 0;
      since_release++;
      released_once = 1;
    end
  end

  // register port: one acknowledge cycle for each request, none in reset
  localparam int ACK_FIRST_EDGE = 8;
  int reg_in_reset = 0;
  int reg_edges = 0;
  logic ack_before = 0;

  // Edge k after the release samples the reg_ack that edge k-1 loaded.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_in_reset >= 2 && reg_ack)
        fail("reg_ack high while reg_rst_n is asserted");
      reg_in_reset++;
      reg_edges = 0;
      reg_ack_edge = 0;
      ack_before = 0;
    end else begin
      reg_edges++;
      if (reg_ack && ack_before)
        fail("reg_ack high for more than one reg_clk cycle");
      if (reg_ack && !reg_req)
        fail("reg_ack without a request");
      if (reg_ack && reg_ack_edge == 0) begin
        reg_ack_edge = reg_edges - 1;
        if (reg_ack_edge < ACK_FIRST_EDGE)
          fail($sformatf("reg_ack rose at reg_clk edge %0d after the release of reg_rst_n, before edge %0d",
                         reg_ack_edge, ACK_FIRST_EDGE));
      end
      reg_in_reset = 0;
      ack_before = reg_ack;
    end
  end

endmodule
