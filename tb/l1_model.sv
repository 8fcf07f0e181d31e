// L1 data cache seen from the engine: fetches, returns and stores

`timescale 1ns / 1ps

module l1_model
  import tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          fr_valid,
  output logic          fr_ready,
  input  logic [51:5]   fr_addr,
  input  logic [7:0]    fr_tag,

  output logic          rt_valid,
  output logic [7:0]    rt_tag,
  output logic [255:0]  rt_data,

  input  logic          st_valid,
  output logic          st_ready,
  input  logic [51:5]   st_addr,
  input  logic [255:0]  st_data,
  input  logic [31:0]   st_mask
);

  // fetches in flight, by tag
  bit          pending [256];
  line_t       pending_data [256];
  logic [46:0] pending_addr [256];
  longint      pending_due [256];
  int          pending_serial [256];
  logic [7:0]  order [$];
  int serial = 0;
  int even_phase = 0;

  // operand 1 held back, then returned by slot from late_slots (-1 is a cycle
  // with no return)
  longint late_command = -1;
  int fetched1 = 0;
  int returned2 = 0;
  int late_slots [$];

  function automatic bit contiguous(logic [31:0] mask);
    logic [32:0] low_bit;
    logic [32:0] sum;
    low_bit = {1'b0, mask} & -{1'b0, mask};
    sum = {1'b0, mask} + low_bit;
    return mask != 0 && (sum & {1'b0, mask}) == 0;
  endfunction

  function automatic bit ready_now(logic [7:0] tag);
    return pending[tag] && pending_due[tag] <= longint'(cycle) + 1;
  endfunction

  function automatic void late_restart();
    if (late_command == command_edge)
      return;
    late_command = command_edge;
    fetched1 = 0;
    returned2 = 0;
    late_slots.delete();
  endfunction

  // Lines 0 and 1, a cycle with no return, the even lines from 2 up, then the odd
  // lines. Line 2 then reaches the return register while line 0 is read, and its
  // macro stays busy with lines 4 and 6 until line 2 is read in turn, so that read
  // is served from the return queue.
  function automatic void late_schedule(int count);
    late_slots = {0, 1, -1};
    for (int slot = 2; slot < count; slot += 2)
      late_slots.push_back(slot);
    for (int slot = 3; slot < count; slot += 2)
      late_slots.push_back(slot);
    if (count < 2)
      late_slots = {0};
  endfunction

  function automatic int pick_late(const ref int candidates [$]);
    int lines2;
    late_restart();
    foreach (candidates[i])
      if (candidates[i] >= 128)
        return candidates[i];
    lines2 = current.op == OP_TR ? 0 : lines_in(current.addr2, current.len1);
    if (returned2 < lines2 || fetched1 < lines_in(current.addr1, current.len1) || late_slots.size() == 0)
      return -1;
    if (late_slots[0] < 0) begin
      void'(late_slots.pop_front());
      return -1;
    end
    if (!ready_now(8'(late_slots[0])))
      return -1;
    return late_slots.pop_front();
  endfunction

  // The listed order starts once every listed line is ready, so the gaps between
  // returns are exactly those of the list. Lines not listed follow in request order.
  bit listed_started = 0;

  function automatic int pick_listed(const ref int candidates [$]);
    if (listed_tags.size() == 0)
      return candidates[0];
    if (!listed_started) begin
      foreach (listed_tags[i])
        if (!ready_now(listed_tags[i]))
          return -1;
      listed_started = 1;
    end
    if (listed_gaps[0] > 0) begin
      listed_gaps[0]--;
      return -1;
    end
    void'(listed_gaps.pop_front());
    if (listed_gaps.size() == 0)
      listed_started = 0;
    return int'(listed_tags.pop_front());
  endfunction

  // next tag to return, or -1
  function automatic int pick_return();
    int candidates [$];
    foreach (order[i])
      if (ready_now(order[i]))
        candidates.push_back(int'(order[i]));
    if (candidates.size() == 0)
      return -1;
    case (int'(env.l1_mode))
      L1_IN_ORDER:
        return ready_now(order[0]) ? int'(order[0]) : -1;
      L1_RANDOM:
        return candidates[$urandom_range(candidates.size() - 1)];
      L1_EVEN_RUNS: begin
        // 48 cycles of even slots only, then 16 in order
        if (even_phase < 48) begin
          foreach (candidates[i])
            if (candidates[i][0] == 1'b0)
              return candidates[i];
          return -1;
        end
        return candidates[0];
      end
      L1_LATE_OPERAND1:
        return pick_late(candidates);
      L1_LISTED:
        return pick_listed(candidates);
      default:
        return -1;
    endcase
  endfunction

  // a fetch taken at the coming edge
  function automatic void take_fetch(longint edge_number);
    logic [46:0] phys = fr_addr;
    logic [58:0] line;
    logic [63:0] reach;
    bit found;

    if (pending[fr_tag])
      fail($sformatf("fetch with tag %h that is still outstanding", fr_tag));
    if (!active_at(edge_number))
      fail($sformatf("fetch of %h outside an instruction", phys));
    if (suppressed)
      fail($sformatf("fetch of %h by an instruction that must be suppressed", phys));
    if (current.op != OP_MVCL && pending_at(request_edge, response_edge, edge_number) != 0)
      fail($sformatf("fetch of %h before the last translation of the instruction", phys));

    // operand k's line i goes to slot i mod 128
    line = logical_line(phys, found);
    if (found && 7'(line - line_of(fr_tag[7] ? current.addr2 : current.addr1)) != fr_tag[6:0])
      fail($sformatf("fetch of line %h with tag %h, not in slot %h", {line, 5'd0}, fr_tag,
                     7'(line - line_of(fr_tag[7] ? current.addr2 : current.addr1))));
    if (!found) begin
      fail($sformatf("fetch of physical line %h in no page of the instruction", phys));
    end else if (pages[line[58:7]].fault != 0 || pages[line[58:7]].trap) begin
      fail($sformatf("fetch of line %h in a faulting page", {line, 5'd0}));
    end else if (fr_tag[7]) begin
      reach = current.op == OP_TR ? 64'd0 :
              current.op == OP_MVCL ? 64'(current.len1 < current.len2 ? current.len1 : current.len2) :
              64'(current.len1);
      if (!line_in(line, current.addr2, reach))
        fail($sformatf("operand 2 fetch of line %h outside the operand", {line, 5'd0}));
    end else if (!line_in(line, current.addr1, 64'(current.len1))) begin
      fail($sformatf("operand 1 fetch of line %h outside the operand", {line, 5'd0}));
    end

    pending[fr_tag] = 1;
    pending_data[fr_tag] = read_line(phys);
    pending_addr[fr_tag] = phys;
    pending_due[fr_tag] = edge_number + 1 + longint'(env.l1_latency) +
                          longint'($urandom_range(int'(env.l1_spread)));
    pending_serial[fr_tag] = serial;
    fetch_edge[serial] = edge_number;
    return_edge[serial] = -1;
    serial++;
    order.push_back(fr_tag);

    late_restart();
    if (!fr_tag[7]) begin
      fetched1++;
      if (fetched1 == lines_in(current.addr1, current.len1))
        late_schedule(fetched1);
    end
  endfunction

  // the return driven at the last falling edge was sampled at edge_number
  function automatic void take_return(logic [7:0] tag, longint edge_number);
    logic [58:0] line;
    bit found;
    pending[tag] = 0;
    return_edge[pending_serial[tag]] = edge_number;
    foreach (order[i])
      if (order[i] == tag) begin
        order.delete(i);
        break;
      end
    if (first_return < 0)
      first_return = edge_number;
    if (tag[7])
      returned2++;
    if (tag[7]) begin
      line = logical_line(pending_addr[tag], found);
      if (found && !operand2_return.exists(line))
        operand2_return[line] = edge_number;
    end
  endfunction

  // a store taken at the coming edge
  function automatic void take_store(longint edge_number);
    logic [46:0] phys = st_addr;
    logic [58:0] line;
    logic [63:0] offset;
    line_t data;
    bit found;

    if (!active_at(edge_number))
      fail($sformatf("store to %h outside an instruction", phys));
    if (!contiguous(st_mask))
      fail($sformatf("store to %h with mask %h that is empty or not contiguous", phys, st_mask));
    if (!expect_lines.exists(phys)) begin
      line = logical_line(phys, found);
      fail($sformatf("store to line %h (physical %h) that the instruction must not store",
                     found ? {line, 5'd0} : 64'd0, phys));
    end else begin
      offset = offset_of(expect_logical[phys], current.addr1);
      if (any_store && offset < last_store_offset)
        fail($sformatf("store to %h out of destination order", {expect_logical[phys], 5'd0}));
      last_store_offset = offset;
      any_store = 1;
    end

    data = read_line(phys);
    for (int i = 0; i < 32; i++)
      if (st_mask[i])
        data[8 * i +: 8] = st_data[8 * i +: 8];
    memory[phys] = data;

    if (first_store < 0) begin
      first_store = edge_number;
      first_store_bytes = popcount(st_mask);
    end
    last_store = edge_number;
    stored_bytes += popcount(st_mask);
    stores_in_instruction++;
    stores_seen++;
  endfunction

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (pending[i])
        pending[i] = 0;
      order.delete();
      fetch_edge.delete();
      return_edge.delete();
      fr_ready = 0;
      st_ready = 0;
      rt_valid = 0;
      rt_tag = 0;
      rt_data = 0;
      even_phase = 0;
      listed_started = 0;
    end else begin
      longint edge_number;
      int tag;
      edge_number = longint'(cycle) + 1;

      if (rt_valid)
        take_return(rt_tag, edge_number - 1);
      forget_answered(fetch_edge, return_edge);

      // fetch before store, so a fetch never sees a store of the same edge
      fr_ready = $urandom_range(99) >= int'(env.fr_stall);
      if (fr_valid && fr_ready)
        take_fetch(edge_number);
      st_ready = $urandom_range(99) >= int'(env.st_stall);
      if (st_valid && st_ready)
        take_store(edge_number);
      if (st_valid && first_store_valid < 0)
        first_store_valid = edge_number;

      // one return per cycle at most
      even_phase = (even_phase + 1) % 64;
      tag = pick_return();
      if (tag >= 0) begin
        rt_valid = 1;
        rt_tag = 8'(tag);
        rt_data = pending_data[tag];
        pending_due[tag] = 64'h7FFF_FFFF_FFFF_FFFF;
      end else begin
        rt_valid = 0;
        rt_tag = 8'($urandom);
        rt_data = {8{$urandom}};
      end
    end
  end

endmodule
