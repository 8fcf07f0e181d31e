// Apiary-MCE, the storage-to-storage move-character engine

module apiary_mce
  import mce_pkg::*;
#(
  parameter int LANES = 12
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // command link
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [223:0] cmd_data,
  input  logic         cmd_irq,

  // status link
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [199:0] sts_data,

  // fetch request
  output logic         fr_valid,
  input  logic         fr_ready,
  output logic [51:5]  fr_addr,
  output logic [7:0]   fr_tag,

  // L1 return
  input  logic         rt_valid,
  input  logic [7:0]   rt_tag,
  input  logic [255:0] rt_data,

  // store port
  output logic         st_valid,
  input  logic         st_ready,
  output logic [51:5]  st_addr,
  output logic [255:0] st_data,
  output logic [31:0]  st_mask,

  // TLB
  output logic         tlb_req_valid,
  input  logic         tlb_req_ready,
  output logic [51:0]  tlb_req_vpn,
  output logic         tlb_req_store,
  input  logic         tlb_rsp_valid,
  input  logic [39:0]  tlb_rsp_ppn,
  input  logic [2:0]   tlb_rsp_fault,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  // scan_in is read only by the chains that are stitched after placement.
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic reset;
  logic reg_reset;

  // sequencer to datapath
  mce_icfg_t icfg;
  logic      icfg_start;
  mce_read_t op1_rd;
  mce_read_t op2_rd;
  mce_read_t sb_rd;
  mce_step_t step;
  logic      op_flush;
  logic      sb_hold;

  // datapath to sequencer
  logic [SLOTS-1:0] op1_slot_valid;
  logic [SLOTS-1:0] op2_slot_valid;
  logic             op1_rd_ready;
  logic             op2_rd_ready;
  logic             sb_release;
  logic             cmp_found;
  logic [1:0]       cmp_cc;
  logic             cmp_done;

  // sequencer and registers
  logic       ctl_enable;
  logic       table_hold;
  logic       eng_busy;
  logic       xlate_busy;
  logic       ev_status;
  logic [2:0] ev_end;

  // page-crossing unit
  logic             pcu_start;
  logic             pcu_stop;
  logic [51:0]      pcu_vpn1;
  logic [51:0]      pcu_vpn2;
  logic [20:0]      pcu_pages1;
  logic [20:0]      pcu_pages2;
  logic             pcu_store1;
  logic             pcu_advance1;
  logic [1:0]       pcu_valid1;
  logic [1:0]       pcu_valid2;
  logic [1:0][2:0]  pcu_code1;
  logic [1:0][2:0]  pcu_code2;
  logic [1:0][39:0] pcu_ppn1;
  logic [1:0][39:0] pcu_ppn2;
  logic             pcu_first_fault;
  logic             pcu_first_op2;
  logic [2:0]       pcu_first_code;
  logic             pcu_idle;

  // fetch unit
  logic        fetch_start;
  logic        fetch_stop;
  logic [27:0] fetch_lines1;
  logic [27:0] fetch_lines2;
  logic [6:0]  fetch_line1;
  logic [6:0]  fetch_line2;
  logic        fetch_advance2;
  logic        fetch_done;
  logic        fetch_idle;
  logic        fetch_fault2;
  logic [6:0]  fetch_fault2_slot;
  logic [2:0]  fetch_fault2_code;

  // buffer lines to the aligner
  logic [255:0] op1_line;
  logic         op1_line_valid;
  logic [1:0]   op1_line_target;
  logic [255:0] op2_line;
  logic         op2_line_valid;
  logic [1:0]   op2_line_target;
  logic [255:0] sb_line;
  logic         sb_line_valid;
  logic [1:0]   sb_line_target;

  // aligner, merge and translate
  mce_step_t    align_step;
  mce_step_t    align_exec;
  logic [255:0] align_rot1;
  logic [255:0] align_rot2;
  logic [255:0] align_base;
  logic [255:0] merge_next;
  logic         merge_write;
  logic [255:0] merge_line;
  logic [46:0]  merge_addr;
  logic [4:0]   merge_lo;
  logic [4:0]   merge_hi;
  logic         xlate_release;
  logic         xlate_write;
  logic [255:0] xlate_line;
  logic [46:0]  xlate_addr;
  logic [4:0]   xlate_lo;
  logic [4:0]   xlate_hi;

  // table loading
  logic        tbl_we;
  logic        tbl_re;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic        tbl_rvalid;

  // register accesses
  logic        acc_valid;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_abort;
  logic        acc_done;
  logic [31:0] acc_rdata;

  // valids before the reset gate
  logic seq_cmd_ready;
  logic seq_sts_valid;
  logic fetch_fr_valid;
  logic pcu_tlb_req_valid;
  logic stbuf_st_valid;

  // operand and store buffer macros
  logic         op1_buf0_ce;
  logic         op1_buf0_we;
  logic [5:0]   op1_buf0_addr;
  logic [255:0] op1_buf0_wdata;
  logic [255:0] op1_buf0_rdata;
  logic         op1_buf1_ce;
  logic         op1_buf1_we;
  logic [5:0]   op1_buf1_addr;
  logic [255:0] op1_buf1_wdata;
  logic [255:0] op1_buf1_rdata;
  logic         op2_buf0_ce;
  logic         op2_buf0_we;
  logic [5:0]   op2_buf0_addr;
  logic [255:0] op2_buf0_wdata;
  logic [255:0] op2_buf0_rdata;
  logic         op2_buf1_ce;
  logic         op2_buf1_we;
  logic [5:0]   op2_buf1_addr;
  logic [255:0] op2_buf1_wdata;
  logic [255:0] op2_buf1_rdata;
  logic         st_buf0_ce;
  logic         st_buf0_we;
  logic [5:0]   st_buf0_addr;
  logic [255:0] st_buf0_wdata;
  logic [255:0] st_buf0_rdata;
  logic         st_buf1_ce;
  logic         st_buf1_we;
  logic [5:0]   st_buf1_addr;
  logic [255:0] st_buf1_wdata;
  logic [255:0] st_buf1_rdata;

  // translate table macros
  logic [LANES-1:0]        table_ce;
  logic                    table_we;
  logic [LANES-1:0][7:0]   table_addr;
  logic [31:0]             table_wdata;
  logic [LANES-1:0][31:0]  table_rdata;

  // reset synchronisers
  mce_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  mce_reset_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (reg_reset)
  );

  // valids held low in core reset
  // The reset synchroniser asserts asynchronously, so these drop as soon as
  // rst_n falls, before the synchronous resets of the units take effect.
  assign cmd_ready     = seq_cmd_ready && !reset;
  assign sts_valid     = seq_sts_valid && !reset;
  assign fr_valid      = fetch_fr_valid && !reset;
  assign tlb_req_valid = pcu_tlb_req_valid && !reset;
  assign st_valid      = stbuf_st_valid && !reset;

  // chains are stitched after placement
  assign scan_out = '0;

  // register block
  mce_regport u_regport (
    .*
  );

  mce_regs #(
    .LANES (LANES)
  ) u_regs (
    .*
  );

  // control
  mce_seq #(
    .LANES (LANES)
  ) u_seq (
    .cmd_ready (seq_cmd_ready),
    .sts_valid (seq_sts_valid),
    .*
  );

  mce_pcu u_pcu (
    .tlb_req_valid (pcu_tlb_req_valid),
    .*
  );

  mce_fetch u_fetch (
    .fr_valid (fetch_fr_valid),
    .*
  );

  // operand buffers
  mce_opbuf #(
    .OPERAND (1)
  ) u_op1 (
    .rd          (op1_rd),
    .flush       (op_flush),
    .slot_valid  (op1_slot_valid),
    .rd_ready    (op1_rd_ready),
    .line        (op1_line),
    .line_valid  (op1_line_valid),
    .line_target (op1_line_target),
    .ram0_ce     (op1_buf0_ce),
    .ram0_we     (op1_buf0_we),
    .ram0_addr   (op1_buf0_addr),
    .ram0_wdata  (op1_buf0_wdata),
    .ram0_rdata  (op1_buf0_rdata),
    .ram1_ce     (op1_buf1_ce),
    .ram1_we     (op1_buf1_we),
    .ram1_addr   (op1_buf1_addr),
    .ram1_wdata  (op1_buf1_wdata),
    .ram1_rdata  (op1_buf1_rdata),
    .*
  );

  mce_opbuf #(
    .OPERAND (2)
  ) u_op2 (
    .rd          (op2_rd),
    .flush       (op_flush),
    .slot_valid  (op2_slot_valid),
    .rd_ready    (op2_rd_ready),
    .line        (op2_line),
    .line_valid  (op2_line_valid),
    .line_target (op2_line_target),
    .ram0_ce     (op2_buf0_ce),
    .ram0_we     (op2_buf0_we),
    .ram0_addr   (op2_buf0_addr),
    .ram0_wdata  (op2_buf0_wdata),
    .ram0_rdata  (op2_buf0_rdata),
    .ram1_ce     (op2_buf1_ce),
    .ram1_we     (op2_buf1_we),
    .ram1_addr   (op2_buf1_addr),
    .ram1_wdata  (op2_buf1_wdata),
    .ram1_rdata  (op2_buf1_rdata),
    .*
  );

  // datapath
  mce_align u_align (
    .*
  );

  mce_merge u_merge (
    .*
  );

  mce_cmp u_cmp (
    .*
  );

  mce_xlate #(
    .LANES (LANES)
  ) u_xlate (
    .*
  );

  mce_stbuf u_stbuf (
    .st_valid (stbuf_st_valid),
    .*
  );

  // operand and store buffer macros
  mce_sram_64x256 u_op1_buf0 (
    .clk   (clk),
    .ce    (op1_buf0_ce),
    .we    (op1_buf0_we),
    .addr  (op1_buf0_addr),
    .wdata (op1_buf0_wdata),
    .rdata (op1_buf0_rdata)
  );

  mce_sram_64x256 u_op1_buf1 (
    .clk   (clk),
    .ce    (op1_buf1_ce),
    .we    (op1_buf1_we),
    .addr  (op1_buf1_addr),
    .wdata (op1_buf1_wdata),
    .rdata (op1_buf1_rdata)
  );

  mce_sram_64x256 u_op2_buf0 (
    .clk   (clk),
    .ce    (op2_buf0_ce),
    .we    (op2_buf0_we),
    .addr  (op2_buf0_addr),
    .wdata (op2_buf0_wdata),
    .rdata (op2_buf0_rdata)
  );

  mce_sram_64x256 u_op2_buf1 (
    .clk   (clk),
    .ce    (op2_buf1_ce),
    .we    (op2_buf1_we),
    .addr  (op2_buf1_addr),
    .wdata (op2_buf1_wdata),
    .rdata (op2_buf1_rdata)
  );

  mce_sram_64x256 u_st_buf0 (
    .clk   (clk),
    .ce    (st_buf0_ce),
    .we    (st_buf0_we),
    .addr  (st_buf0_addr),
    .wdata (st_buf0_wdata),
    .rdata (st_buf0_rdata)
  );

  mce_sram_64x256 u_st_buf1 (
    .clk   (clk),
    .ce    (st_buf1_ce),
    .we    (st_buf1_we),
    .addr  (st_buf1_addr),
    .wdata (st_buf1_wdata),
    .rdata (st_buf1_rdata)
  );

  // translate table replicas
  for (genvar lane = 0; lane < LANES; lane++) begin : u_table
    mce_sram_256x32 u_ram (
      .clk   (clk),
      .ce    (table_ce[lane]),
      .we    (table_we),
      .addr  (table_addr[lane]),
      .wdata (table_wdata),
      .rdata (table_rdata[lane])
    );
  end

endmodule
