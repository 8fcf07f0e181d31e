// Translate lanes: table look-up, output window and table loading
//
// Each lane takes one byte of rotator 1, looks it up in its own table macro and
// returns the byte of the entry that tsel picks. The results are placed into a
// two-line output window at xpos, and a release hands the lower line to the merged-line
// register while the upper line moves down. Register accesses to the tables use the
// same macro ports between translates: a write goes to every replica at once and a
// read comes from replica 0.

module mce_xlate
  import mce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  mce_icfg_t              icfg,
  input  mce_step_t              align_exec,
  input  logic [255:0]           align_rot1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   icfg_start,
  input  logic                   tbl_we,
  input  logic                   tbl_re,
  input  logic [7:0]             tbl_index,
  input  logic [31:0]            tbl_wdata,
  output logic [31:0]            tbl_rdata,
  output logic                   tbl_rvalid,
  output logic [LANES-1:0]       table_ce,
  output logic                   table_we,
  output logic [LANES-1:0][7:0]  table_addr,
  output logic [31:0]            table_wdata,
  input  logic [LANES-1:0][31:0] table_rdata,
  output logic                   xlate_release,
  output logic                   xlate_write,
  output logic [255:0]           xlate_line,
  output logic [46:0]            xlate_addr,
  output logic [4:0]             xlate_lo,
  output logic [4:0]             xlate_hi
);

  // lane registers, one cycle after the execute cycle
  logic                  is_xlate;
  logic [LANES-1:0][7:0] lane_byte;
  logic [LANES-1:0]      lane_enable;
  logic                  lane_place;
  logic                  lane_flush;
  logic                  lane_release;
  logic                  lane_write;
  logic [46:0]           lane_addr;
  logic [4:0]            lane_lo;
  logic [4:0]            lane_hi;
  logic [4:0]            lane_xpos;
  logic [3:0]            lane_xcount;

  assign is_xlate = align_exec.kind == STEP_XLATE;

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      lane_byte[n]   <= align_rot1[8*n +: 8];
      lane_enable[n] <= is_xlate && n < int'(align_exec.xcount);
    end
    lane_place   <= is_xlate;
    lane_flush   <= align_exec.kind == STEP_XFLUSH;
    lane_release <= align_exec.xrelease;
    lane_write   <= align_exec.st_write;
    lane_addr    <= align_exec.st_addr;
    lane_lo      <= align_exec.lo;
    lane_hi      <= align_exec.hi;
    lane_xpos    <= align_exec.xpos;
    lane_xcount  <= align_exec.xcount;
    if (reset) begin
      lane_enable <= '0;
      lane_place  <= 1'b0;
      lane_flush  <= 1'b0;
    end
  end

  // placement registers, in the cycle of the table read
  // Every group of eight window bytes has its own copy of xpos for the placement
  // shifter, to keep the select fanout to one buffer stage.
  localparam int PLACE_GROUPS = 8;

  logic [63:0]                  place_mask;
  logic [PLACE_GROUPS-1:0][4:0] place_xpos;
  logic        place_active;
  logic        place_release;
  logic        place_write;
  logic [46:0] place_addr;
  logic [4:0]  place_lo;
  logic [4:0]  place_hi;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      place_mask[p] <= lane_place && p >= int'(lane_xpos) && p < int'(lane_xpos) + int'(lane_xcount);
    end
    for (int g = 0; g < PLACE_GROUPS; g++) begin
      place_xpos[g] <= lane_xpos;
    end
    place_active  <= lane_place || lane_flush;
    place_release <= lane_flush || (lane_place && lane_release);
    place_write   <= lane_write;
    place_addr    <= lane_addr;
    place_lo      <= lane_lo;
    place_hi      <= lane_hi;
    if (reset) begin
      place_active  <= 1'b0;
      place_release <= 1'b0;
    end
  end

  // results placed at xpos
  logic [511:0] result;
  logic [511:0] by16;
  logic [511:0] by8;
  logic [511:0] by4;
  logic [511:0] by2;
  logic [511:0] placed;
  logic [511:0] up16;
  logic [511:0] up8;
  logic [511:0] up4;
  logic [511:0] up2;
  logic [511:0] up1;
  logic [511:0] window;
  logic [511:0] window_next;

  always_comb begin
    result = '0;
    for (int n = 0; n < LANES; n++) begin
      result[8*n +: 8] = table_rdata[n][8*icfg.tsel +: 8];
    end
    up16 = result << 128;
    for (int p = 0; p < 64; p++) begin
      by16[8*p +: 8] = place_xpos[p/8][4] ? up16[8*p +: 8] : result[8*p +: 8];
    end
    up8 = by16 << 64;
    for (int p = 0; p < 64; p++) begin
      by8[8*p +: 8] = place_xpos[p/8][3] ? up8[8*p +: 8] : by16[8*p +: 8];
    end
    up4 = by8 << 32;
    for (int p = 0; p < 64; p++) begin
      by4[8*p +: 8] = place_xpos[p/8][2] ? up4[8*p +: 8] : by8[8*p +: 8];
    end
    up2 = by4 << 16;
    for (int p = 0; p < 64; p++) begin
      by2[8*p +: 8] = place_xpos[p/8][1] ? up2[8*p +: 8] : by4[8*p +: 8];
    end
    up1 = by2 << 8;
    for (int p = 0; p < 64; p++) begin
      placed[8*p +: 8] = place_xpos[p/8][0] ? up1[8*p +: 8] : by2[8*p +: 8];
    end
    for (int p = 0; p < 64; p++) begin
      window_next[8*p +: 8] = place_mask[p] ? placed[8*p +: 8] : window[8*p +: 8];
    end
  end

  assign xlate_release = place_release;
  assign xlate_write   = place_write;
  assign xlate_line    = window_next[255:0];
  assign xlate_addr    = place_addr;
  assign xlate_lo      = place_lo;
  assign xlate_hi      = place_hi;

  // output window
  logic window_clk;

  mce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (place_active || icfg_start),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (icfg_start) begin
      window <= '0;
    end else if (place_release) begin
      window <= {256'd0, window_next[511:256]};
    end else begin
      window <= window_next;
    end
  end

  // table accesses from the register block
  logic        access_we;
  logic        access_re;
  logic [7:0]  access_index;
  logic [31:0] access_wdata;
  logic        read_pending;

  always_ff @(posedge clk) begin
    access_we    <= tbl_we;
    access_re    <= tbl_re;
    access_index <= tbl_index;
    access_wdata <= tbl_wdata;
    read_pending <= access_re;
    tbl_rvalid   <= read_pending;
    if (read_pending) begin
      tbl_rdata <= table_rdata[0];
    end
    if (reset) begin
      access_we    <= 1'b0;
      access_re    <= 1'b0;
      read_pending <= 1'b0;
      tbl_rvalid   <= 1'b0;
    end
  end

  // table macro ports
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      table_ce[n]   = lane_enable[n] || access_we || (n == 0 && access_re);
      table_addr[n] = (access_we || access_re) ? access_index : lane_byte[n];
    end
  end

  assign table_we    = access_we;
  assign table_wdata = access_wdata;

  // assertions
  assert property (@(posedge clk) disable iff (reset) !((|lane_enable) && (access_we || access_re)));

endmodule
