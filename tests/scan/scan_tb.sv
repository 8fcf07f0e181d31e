// Scan shift of every chain of a stitched apiary_mce netlist

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 256;

  logic        clk = 0;
  logic        reg_clk = 0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  apiary_mce dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_data      (224'd0),
    .cmd_irq       (1'b0),
    .sts_valid     (),
    .sts_ready     (1'b0),
    .sts_data      (),
    .fr_valid      (),
    .fr_ready      (1'b0),
    .fr_addr       (),
    .fr_tag        (),
    .rt_valid      (1'b0),
    .rt_tag        (8'd0),
    .rt_data       (256'd0),
    .st_valid      (),
    .st_ready      (1'b0),
    .st_addr       (),
    .st_data       (),
    .st_mask       (),
    .tlb_req_valid (),
    .tlb_req_ready (1'b0),
    .tlb_req_vpn   (),
    .tlb_req_store (),
    .tlb_rsp_valid (1'b0),
    .tlb_rsp_ppn   (40'd0),
    .tlb_rsp_fault (3'd0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (10'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at 100 MHz, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // chain lengths and polarity, from the trace of the netlist
  int length [CHAINS];
  bit inverts [CHAINS];

  // A 16-bit LFSR per chain, each from its own seed, so that neighbouring chains
  // never carry the same bits.
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];

  function automatic logic next_bit(int chain);
    logic feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  int errors [CHAINS];
  int early [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;
    int longest;

    cycles = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), inverts[chain])) begin
        $display("SCAN SHIFT FAIL: no length or polarity given for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F3B);
    end

    // A bit driven before edge t leaves the chain at edge t + length - 1, so it is
    // seen at scan_out before edge t + length. Until then the output must be
    // unknown, because every flop starts from X.
    repeat (longest + MARGIN) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycles < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            early[chain]++;
        end else begin
          logic want;
          want = sent[chain][cycles - length[chain]] ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== want) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycles, scan_out[chain], want);
          end
        end
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      cycles++;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d %s: length %0d, %0d bits checked, %0d wrong, %0d known before the chain filled",
               chain, errors[chain] == 0 && early[chain] == 0 && checked[chain] >= MARGIN ? "ok" : "FAIL",
               length[chain], checked[chain], errors[chain], early[chain]);
    foreach (errors[chain])
      if (errors[chain] != 0 || early[chain] != 0) begin
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
