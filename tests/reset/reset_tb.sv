// Four-state reset check of apiary_mce: no control output unknown after reset

`timescale 1ns / 1ps

module reset_tb;

  localparam realtime PERIOD = 1.0;
  localparam realtime REG_PERIOD = 4.0;
  localparam int IDLE_CYCLES = 200;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 1'bx;
  logic         reg_rst_n = 1'bx;

  // inputs, idle apart from the commands, the responders and the register read
  logic         cmd_valid = 0;
  logic [223:0] cmd_data = '0;
  logic         cmd_irq = 0;
  logic         sts_ready = 0;
  logic         fr_ready = 1;
  logic         rt_valid = 0;
  logic [7:0]   rt_tag = '0;
  logic [255:0] rt_data = '0;
  logic         st_ready = 1;
  logic         tlb_req_ready = 1;
  logic         tlb_rsp_valid = 0;
  logic [39:0]  tlb_rsp_ppn = '0;
  logic [2:0]   tlb_rsp_fault = '0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;

  // outputs
  logic         cmd_ready;
  logic         sts_valid;
  logic [199:0] sts_data;
  logic         fr_valid;
  logic [51:5]  fr_addr;
  logic [7:0]   fr_tag;
  logic         st_valid;
  logic [51:5]  st_addr;
  logic [255:0] st_data;
  logic [31:0]  st_mask;
  logic         tlb_req_valid;
  logic [51:0]  tlb_req_vpn;
  logic         tlb_req_store;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  apiary_mce dut (.*);

  // +unknown=page or +unknown=address make one input unknown, for the faulty runs
  string unknown_input = "";

  initial
    void'($value$plusargs("unknown=%s", unknown_input));

  // L1 and TLB that answer every request in the next cycle, with a known line
  // and a page number taken from the request
  always @(posedge clk) begin
    rt_valid <= fr_valid === 1'b1;
    rt_tag <= fr_tag;
    rt_data <= {8{fr_addr[36:5]}};
    tlb_rsp_valid <= tlb_req_valid === 1'b1;
    tlb_rsp_ppn <= unknown_input == "page" ? 'x : {tlb_req_vpn[27:0], 12'h5A5};
    tlb_rsp_fault <= '0;
  end

  // clocks, reg_clk at an odd phase against clk
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // checks from the release of both resets on
  bit checking = 0;
  int unknown = 0;
  int cycles = 0;
  int fetches = 0;
  int stores = 0;
  int translations = 0;

  function automatic void expect_known(bit unknown_now, string what);
    if (unknown_now) begin
      unknown++;
      if (unknown <= 10)
        $display("cycle %0d after the release: %s unknown", cycles, what);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      expect_known($isunknown(cmd_ready), "cmd_ready");
      expect_known($isunknown(sts_valid), "sts_valid");
      expect_known($isunknown(fr_valid), "fr_valid");
      expect_known($isunknown(st_valid), "st_valid");
      expect_known($isunknown(tlb_req_valid), "tlb_req_valid");
      fetches += int'(fr_valid === 1'b1);
      stores += int'(st_valid === 1'b1);
      translations += int'(tlb_req_valid === 1'b1);
      expect_known(sts_valid === 1'b1 && $isunknown(sts_data), "sts_data with sts_valid");
      expect_known(fr_valid === 1'b1 && $isunknown({fr_addr, fr_tag}), "fr_addr or fr_tag with fr_valid");
      expect_known(st_valid === 1'b1 && $isunknown({st_addr, st_data, st_mask}),
                   "st_addr, st_data or st_mask with st_valid");
      expect_known(tlb_req_valid === 1'b1 && $isunknown({tlb_req_vpn, tlb_req_store}),
                   "tlb_req_vpn or tlb_req_store with tlb_req_valid");
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      expect_known($isunknown(reg_ack), "reg_ack");
      expect_known(reg_ack === 1'b1 && $isunknown(reg_rdata), "reg_rdata with reg_ack");
    end
  end

  initial begin
    logic [31:0] id;
    logic [199:0] status;

    // both resets from an unknown level, clocks running
    #0.2;
    rst_n = 0;
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1;
    #1.1;
    reg_rst_n = 1;
    checking = 1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // A command with opcode 0 ends at once with a specification exception, which
    // brings every status field out without the L1 or the TLB.
    cmd_data = {20'd0, 4'd0, 8'h5A, 32'd16, 32'd16, 64'h2000, 64'h1000};
    cmd_valid = 1;
    for (int waited = 0; cmd_ready !== 1'b1 && waited < 100; waited++)
      @(negedge clk);
    @(negedge clk);
    cmd_valid = 0;
    for (int waited = 0; sts_valid !== 1'b1 && waited < 200; waited++)
      @(negedge clk);
    if (sts_valid !== 1'b1) begin
      unknown++;
      $display("no status for the command after the release");
    end
    sts_ready = 1;
    @(negedge clk);
    sts_ready = 0;

    // A 40-byte MVC across two source and two destination lines, so that every
    // fetch, store and TLB payload is checked under its valid.
    cmd_data = {20'd0, 4'd1, 8'd0, 32'd0, 32'd40, 64'h3_4010, 64'h7_2068};
    if (unknown_input == "address")
      cmd_data[63:56] = 'x;
    cmd_valid = 1;
    for (int waited = 0; cmd_ready !== 1'b1 && waited < 100; waited++)
      @(negedge clk);
    @(negedge clk);
    cmd_valid = 0;
    sts_ready = 1;
    for (int waited = 0; sts_valid !== 1'b1 && waited < 200; waited++)
      @(negedge clk);
    status = sts_data;
    @(negedge clk);
    sts_ready = 0;
    if (status[196:194] !== 3'd0 || fetches == 0 || stores == 0 || translations == 0) begin
      unknown++;
      $display("MVC after the release: end code %0d, %0d cycles with fr_valid, %0d with st_valid, %0d with tlb_req_valid",
               status[196:194], fetches, stores, translations);
    end

    // ID through the register port
    @(negedge reg_clk);
    reg_req = 1;
    reg_addr = 10'h000;
    for (int waited = 0; reg_ack !== 1'b1 && waited < 50; waited++)
      @(negedge reg_clk);
    id = reg_rdata;
    reg_req = 0;
    if (reg_ack !== 1'b1 || id[31:8] !== 24'h4D4345) begin
      unknown++;
      $display("ID read after the release gave %h", id);
    end

    repeat (20) @(negedge clk);
    if (unknown == 0) begin
      $display("RESET XCHECK PASS: %0d cycles checked, %0d with fr_valid, %0d with st_valid, %0d with tlb_req_valid",
               cycles, fetches, stores, translations);
      $finish;
    end
    $display("RESET XCHECK FAIL: %0d unknown samples or missing answers", unknown);
    $fatal(1);
  end

endmodule
