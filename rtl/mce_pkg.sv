// Shared types and codes of the move-character engine

package mce_pkg;

  // opcodes
  localparam logic [3:0] OP_MVC  = 4'd1;
  localparam logic [3:0] OP_MVCL = 4'd2;
  localparam logic [3:0] OP_CLC  = 4'd3;
  localparam logic [3:0] OP_TR   = 4'd4;

  // end codes
  localparam logic [2:0] END_COMPLETE    = 3'd0;
  localparam logic [2:0] END_INTERRUPTED = 3'd1;
  localparam logic [2:0] END_OP1_XLATE   = 3'd2;
  localparam logic [2:0] END_OP2_XLATE   = 3'd3;
  localparam logic [2:0] END_SPEC        = 3'd4;

  // buffer sizes
  localparam int SLOTS    = 128;
  localparam int SB_DEPTH = 32;

  // step kinds
  localparam logic [2:0] STEP_NONE       = 3'd0;
  localparam logic [2:0] STEP_MOVE       = 3'd1;
  localparam logic [2:0] STEP_CMP        = 3'd2;
  localparam logic [2:0] STEP_XLATE      = 3'd3;
  localparam logic [2:0] STEP_PAT_LOAD   = 3'd4;
  localparam logic [2:0] STEP_PAT_DOUBLE = 3'd5;
  localparam logic [2:0] STEP_XFLUSH     = 3'd6;

  // source of a move step's rotator input
  localparam logic [1:0] SRC_WINDOW  = 2'd0;
  localparam logic [1:0] SRC_PATTERN = 2'd1;
  localparam logic [1:0] SRC_HISTORY = 2'd2;

  // targets of operand 2 and store-buffer read data
  localparam logic [1:0] TGT_WINDOW = 2'd0;
  localparam logic [1:0] TGT_H1     = 2'd1;
  localparam logic [1:0] TGT_H2     = 2'd2;
  localparam logic [1:0] TGT_BASE   = 2'd3;

  // history update after a move step
  localparam logic [1:0] FWD_NONE  = 2'd0;
  localparam logic [1:0] FWD_SHIFT = 2'd1;
  localparam logic [1:0] FWD_TO_H2 = 2'd2;

  // Read request to one operand buffer. Issued in cycle t, the line reaches
  // the aligner input stage at the edge that ends cycle t+3.
  typedef struct packed {
    logic       valid;
    logic [6:0] slot;
    logic       free;
    logic [1:0] target;
  } mce_read_t;

  // One step of the aligner pipeline, issued with the reads that complete
  // its inputs and delayed to meet their data.
  typedef struct packed {
    logic [2:0]  kind;
    logic        adv1;
    logic        adv2;
    logic [4:0]  sh1;
    logic [4:0]  sh2;
    logic [1:0]  src;
    logic [1:0]  fwd;
    logic        use_base;
    logic [4:0]  lo;
    logic [4:0]  hi;
    logic [5:0]  pad_from;
    logic [5:0]  pat_m;
    logic [4:0]  xpos;
    logic [3:0]  xcount;
    logic        xrelease;
    logic        st_write;
    logic [46:0] st_addr;
    logic        last;
  } mce_step_t;

  // Instruction settings, held from the command until the status
  typedef struct packed {
    logic [3:0] op;
    logic [1:0] tsel;
    logic [7:0] pad;
    logic       overlap;
  } mce_icfg_t;

endpackage
