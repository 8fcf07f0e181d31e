// Store buffer: line FIFO in the store macro pair, store port and read-back
//
// Every merged line with st_write is written to slot w mod 32, with its address and
// byte range in flops beside the macros, and the lines drain in order to the store
// port register. A drain read leaves its line on the macro output, which holds it
// until the port register takes it, so the two macros double as the output buffer.
// When the buffer is empty and the port register is free, a line goes straight to
// the port register. sb_rd reads a line back for the aligner with the latency of an
// operand-buffer read.

module mce_stbuf
  import mce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         icfg_start,
  input  logic         merge_write,
  input  logic [255:0] merge_line,
  input  logic [46:0]  merge_addr,
  input  logic [4:0]   merge_lo,
  input  logic [4:0]   merge_hi,
  input  logic         sb_hold,
  // verilator lint_off UNUSEDSIGNAL
  input  mce_read_t    sb_rd,
  // verilator lint_on UNUSEDSIGNAL
  output logic         sb_release,
  output logic [255:0] sb_line,
  output logic         sb_line_valid,
  output logic [1:0]   sb_line_target,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [51:5]  st_addr,
  output logic [255:0] st_data,
  output logic [31:0]  st_mask,
  output logic         st_buf0_ce,
  output logic         st_buf0_we,
  output logic [5:0]   st_buf0_addr,
  output logic [255:0] st_buf0_wdata,
  input  logic [255:0] st_buf0_rdata,
  output logic         st_buf1_ce,
  output logic         st_buf1_we,
  output logic [5:0]   st_buf1_addr,
  output logic [255:0] st_buf1_wdata,
  input  logic [255:0] st_buf1_rdata
);

  // Pointers count lines modulo 64 and index slots with their low five bits:
  // write_ptr for the next write and take_ptr for the next line into the port
  // register (the drain control below also keeps the pointer of the next drain
  // read). They restart at 0 with every instruction, which finds the buffer empty,
  // so that line j of an overlapping move is always read back from slot j.
  logic [5:0] write_ptr;
  logic [5:0] take_ptr;

  // A one-hot copy of take_ptr selects the metadata of the next port line, so that
  // no pointer bit fans out to the whole 32-entry mux.
  logic [SB_DEPTH-1:0] take_select;

  // A drain read that is waiting for its macro, and the macro outputs that hold a
  // drained line for the port register
  logic       drain_valid;
  logic [4:0] drain_slot;
  logic [1:0] ready;

  // read-back request register and select stage
  logic       back_valid;
  logic [4:0] back_slot;
  logic [1:0] back_target;
  logic       back_select_valid;
  logic       back_select_bank;
  logic [1:0] back_select_target;

  always_ff @(posedge clk) begin
    back_valid         <= sb_rd.valid;
    back_slot          <= sb_rd.slot[4:0];
    back_target        <= sb_rd.target;
    back_select_valid  <= back_valid;
    back_select_bank   <= back_slot[0];
    back_select_target <= back_target;
    if (reset) begin
      back_valid        <= 1'b0;
      back_select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sb_line        <= back_select_bank ? st_buf1_rdata : st_buf0_rdata;
    sb_line_valid  <= back_select_valid;
    sb_line_target <= back_select_target;
    if (reset) begin
      sb_line_valid <= 1'b0;
    end
  end

  // macro use: write, then read-back, then drain
  // The merged line is written to its slot even when it bypasses to the port
  // register, which keeps the macro inputs off st_ready. The write pointer then
  // stays, and the next line takes the same slot.
  logic [1:0] write_on;
  logic [1:0] back_on;
  logic [1:0] drain_on;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_on[m] = merge_write && write_ptr[0] == m[0];
      back_on[m]  = back_valid && back_slot[0] == m[0] && !write_on[m];
      drain_on[m] = drain_valid && drain_slot[0] == m[0] && !write_on[m] && !back_on[m];
    end
  end

  assign st_buf0_ce    = write_on[0] || back_on[0] || drain_on[0];
  assign st_buf0_we    = write_on[0];
  assign st_buf0_addr  = {2'b00, write_on[0] ? write_ptr[4:1] : back_on[0] ? back_slot[4:1] : drain_slot[4:1]};
  assign st_buf0_wdata = merge_line;
  assign st_buf1_ce    = write_on[1] || back_on[1] || drain_on[1];
  assign st_buf1_we    = write_on[1];
  assign st_buf1_addr  = {2'b00, write_on[1] ? write_ptr[4:1] : back_on[1] ? back_slot[4:1] : drain_slot[4:1]};
  assign st_buf1_wdata = merge_line;

  // line address and byte range beside the macros
  logic [46:0] meta_addr [SB_DEPTH];
  logic [4:0]  meta_lo [SB_DEPTH];
  logic [4:0]  meta_hi [SB_DEPTH];

  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_meta
    logic        entry_clk;
    logic [46:0] entry_addr;
    logic [4:0]  entry_lo;
    logic [4:0]  entry_hi;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_write && write_ptr[4:0] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= merge_addr;
      entry_lo   <= merge_lo;
      entry_hi   <= merge_hi;
    end

    assign meta_addr[i] = entry_addr;
    assign meta_lo[i]   = entry_lo;
    assign meta_hi[i]   = entry_hi;
  end

  // drain control
  // The next control state is worked out twice, for a port register that can load
  // in this cycle and for one that holds its line, and st_ready picks one at the
  // end. It arrives late in the cycle, so it passes only that mux and the clock gate
  // of the port register.
  typedef struct packed {
    logic                drain_valid;
    logic [4:0]          drain_slot;
    logic [5:0]          read_ptr;
    logic [5:0]          write_ptr;
    logic [5:0]          take_ptr;
    logic [SB_DEPTH-1:0] take_select;
    logic [1:0]          ready;
    logic                port_valid;
  } control_t;

  // A drain read may start only when its macro output is free by the edge that
  // starts it, since the read replaces the line that the output holds.
  function automatic control_t advance(input control_t now, input logic port_free, input logic [1:0] read_done,
                                       input logic line_in, input logic hold);
    control_t next;
    logic     drain_has;
    logic     bypass_has;
    logic     take_drain;
    logic     buffered;
    logic     bank_free;
    logic     issue;
    next       = now;
    drain_has  = now.ready[now.take_ptr[0]];
    bypass_has = now.write_ptr == now.take_ptr && line_in && !hold;
    take_drain = port_free && drain_has;
    buffered   = line_in && !(port_free && bypass_has);
    bank_free  = !now.ready[now.read_ptr[0]] || (take_drain && now.take_ptr[0] == now.read_ptr[0]);
    issue      = (!now.drain_valid || |read_done) && !hold && (now.write_ptr != now.read_ptr || buffered) && bank_free;

    if (issue) begin
      next.drain_valid = 1'b1;
      next.drain_slot  = now.read_ptr[4:0];
      next.read_ptr    = now.read_ptr + 6'd1;
    end else if (|read_done) begin
      next.drain_valid = 1'b0;
    end

    for (int m = 0; m < 2; m++) begin
      if (read_done[m]) begin
        next.ready[m] = 1'b1;
      end else if (take_drain && now.take_ptr[0] == m[0]) begin
        next.ready[m] = 1'b0;
      end
    end

    if (buffered) begin
      next.write_ptr = now.write_ptr + 6'd1;
    end
    if (take_drain) begin
      next.take_ptr    = now.take_ptr + 6'd1;
      next.take_select = {now.take_select[SB_DEPTH-2:0], now.take_select[SB_DEPTH-1]};
    end
    if (port_free) begin
      next.port_valid = drain_has || bypass_has;
    end
    return next;
  endfunction

  control_t control;
  control_t if_free;
  control_t if_held;
  logic     port_free;

  assign if_free   = advance(control, 1'b1, drain_on, merge_write, sb_hold);
  assign if_held   = advance(control, 1'b0, drain_on, merge_write, sb_hold);
  assign port_free = !control.port_valid || st_ready;

  always_ff @(posedge clk) begin
    control <= port_free ? if_free : if_held;
    if (reset || icfg_start) begin
      control.drain_valid <= 1'b0;
      control.read_ptr    <= '0;
      control.write_ptr   <= '0;
      control.take_ptr    <= '0;
      control.take_select <= SB_DEPTH'(1);
      control.ready       <= '0;
    end
    if (reset) begin
      control.port_valid <= 1'b0;
    end
  end

  assign drain_valid = control.drain_valid;
  assign drain_slot  = control.drain_slot;
  assign write_ptr   = control.write_ptr;
  assign take_ptr    = control.take_ptr;
  assign take_select = control.take_select;
  assign ready       = control.ready;
  assign st_valid    = control.port_valid;

  // port register sources
  logic take_bank;
  logic drain_has;
  logic bypass_has;
  logic port_load;

  assign take_bank  = take_ptr[0];
  assign drain_has  = ready[take_bank];
  assign bypass_has = write_ptr == take_ptr && merge_write && !sb_hold;
  assign port_load  = port_free && (drain_has || bypass_has);

  // store port register
  // It loads through a clock gate, so that st_ready drives one enable pin instead
  // of the selects of 335 flops, and it holds its line without muxes while the L1
  // stalls the port.
  logic [4:0]   port_lo;
  logic [4:0]   port_hi;
  logic [31:0]  port_mask;
  logic [46:0]  port_addr;
  logic [255:0] port_data;
  logic         port_clk;

  logic [4:0]   head_lo;
  logic [4:0]   head_hi;
  logic [46:0]  head_addr;

  always_comb begin
    head_lo   = '0;
    head_hi   = '0;
    head_addr = '0;
    for (int i = 0; i < SB_DEPTH; i++) begin
      head_lo   = head_lo | ({5{take_select[i]}} & meta_lo[i]);
      head_hi   = head_hi | ({5{take_select[i]}} & meta_hi[i]);
      head_addr = head_addr | ({47{take_select[i]}} & meta_addr[i]);
    end
  end

  assign port_lo   = drain_has ? head_lo : merge_lo;
  assign port_hi   = drain_has ? head_hi : merge_hi;
  assign port_addr = drain_has ? head_addr : merge_addr;
  assign port_data = !drain_has ? merge_line : take_bank ? st_buf1_rdata : st_buf0_rdata;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      port_mask[b] = 5'(b) >= port_lo && 5'(b) <= port_hi;
    end
  end

  mce_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    st_addr <= port_addr;
    st_data <= port_data;
    st_mask <= port_mask;
  end

  always_ff @(posedge clk) begin
    sb_release <= st_valid && st_ready;
    if (reset) begin
      sb_release <= 1'b0;
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (reset) !(merge_write && write_ptr - take_ptr == 6'(SB_DEPTH)));
  assert property (@(posedge clk) disable iff (reset) !(back_valid && write_on[back_slot[0]]));
  assert property (@(posedge clk) disable iff (reset) !(back_valid && ready[back_slot[0]]));
  assert property (@(posedge clk) disable iff (reset) !(icfg_start && (write_ptr != take_ptr || drain_valid || merge_write)));

endmodule
