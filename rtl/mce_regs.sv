// Control, status and counter registers, and table loading.
//
// Accesses come from mce_regport one at a time and are answered with
// acc_done. Ordinary registers answer in the next cycle. A table access
// raises table_hold, waits until no TR is running and then writes entry i to
// every lane's replica at once, or reads it back from replica 0.

module mce_regs
  import mce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,

  // register port
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [9:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic        acc_abort,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // sequencer
  output logic        ctl_enable,
  output logic        table_hold,
  input  logic        eng_busy,
  input  logic        xlate_busy,
  input  logic        ev_status,
  input  logic [2:0]  ev_end,
  input  logic        sb_release,

  // translate tables
  output logic        tbl_we,
  output logic        tbl_re,
  output logic [7:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata,
  input  logic        tbl_rvalid
);

  localparam logic [9:0]  ADDR_ID           = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL      = 10'h001;
  localparam logic [9:0]  ADDR_STATE        = 10'h002;
  localparam logic [9:0]  ADDR_ERRORS       = 10'h003;
  localparam logic [9:0]  ADDR_INSTRUCTIONS = 10'h004;
  localparam logic [9:0]  ADDR_STORES       = 10'h005;
  localparam logic [31:0] ID_VALUE          = 32'h4D43_4500 + 32'(LANES);

  localparam int COUNT_INSTRUCTIONS = 0;
  localparam int COUNT_STORES       = 1;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_SETTLE,
    TABLE_WAIT,
    TABLE_READ
  } table_state_t;

  table_state_t     table_state;
  logic             control_enable;
  logic [3:0]       errors;
  logic [1:0][31:0] counters;
  logic [1:0]       counter_events;
  logic [1:0]       counter_clears;

  logic             table_access;
  logic             register_access;
  logic             register_write;
  logic [3:0]       error_events;
  logic [31:0]      register_value;

  assign table_access    = acc_addr[9:8] == 2'b01;
  assign register_access = acc_valid && table_state == TABLE_IDLE && !table_access;
  assign register_write  = register_access && acc_we;

  // access sequence
  // A table access spends one cycle in TABLE_SETTLE with table_hold already
  // high before it looks at xlate_busy. That covers a TR taken in the cycle in
  // which the access arrived, whose xlate_busy may rise a cycle late.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_state <= TABLE_IDLE;
      acc_done    <= 1'b0;
      tbl_we      <= 1'b0;
      tbl_re      <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      tbl_we   <= 1'b0;
      tbl_re   <= 1'b0;

      case (table_state)
        TABLE_IDLE: begin
          if (acc_valid && table_access) begin
            table_state <= TABLE_SETTLE;
          end else if (acc_valid) begin
            acc_done <= 1'b1;
          end
        end

        TABLE_SETTLE: begin
          if (acc_abort) begin
            acc_done    <= 1'b1;
            table_state <= TABLE_IDLE;
          end else begin
            table_state <= TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          if (acc_abort) begin
            acc_done    <= 1'b1;
            table_state <= TABLE_IDLE;
          end else if (!xlate_busy && acc_we) begin
            tbl_we      <= 1'b1;
            acc_done    <= 1'b1;
            table_state <= TABLE_IDLE;
          end else if (!xlate_busy) begin
            tbl_re      <= 1'b1;
            table_state <= TABLE_READ;
          end
        end

        // A read in flight is finished even when aborted, so that its
        // tbl_rvalid is never taken for a later access.
        TABLE_READ: begin
          if (tbl_rvalid) begin
            acc_done    <= 1'b1;
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  assign table_hold = table_state != TABLE_IDLE || tbl_we;
  assign tbl_index  = acc_addr[7:0];
  assign tbl_wdata  = acc_wdata;

  // read data
  always_comb begin
    case (acc_addr)
      ADDR_ID:           register_value = ID_VALUE;
      ADDR_CONTROL:      register_value = {31'b0, control_enable};
      ADDR_STATE:        register_value = {31'b0, eng_busy};
      ADDR_ERRORS:       register_value = {28'b0, errors};
      ADDR_INSTRUCTIONS: register_value = counters[COUNT_INSTRUCTIONS];
      ADDR_STORES:       register_value = counters[COUNT_STORES];
      default:           register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      acc_rdata <= acc_we ? '0 : register_value;
    end else if (table_state == TABLE_WAIT && acc_we) begin
      acc_rdata <= '0;
    end else if (table_state == TABLE_READ && tbl_rvalid) begin
      acc_rdata <= tbl_rdata;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      control_enable <= 1'b1;
    end else if (register_write && acc_addr == ADDR_CONTROL) begin
      control_enable <= acc_wdata[0];
    end
  end

  assign ctl_enable = control_enable;

  // sticky errors
  // A clear and a new error of the same kind in one cycle leave the bit set.
  assign error_events[0] = ev_status && ev_end == END_SPEC;
  assign error_events[1] = ev_status && ev_end == END_OP1_XLATE;
  assign error_events[2] = ev_status && ev_end == END_OP2_XLATE;
  assign error_events[3] = ev_status && ev_end == END_INTERRUPTED;

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
    end else if (register_write && acc_addr == ADDR_ERRORS) begin
      errors <= (errors & ~acc_wdata[3:0]) | error_events;
    end else begin
      errors <= errors | error_events;
    end
  end

  // counters
  // A write clears a counter, and an event in the same cycle still counts.
  assign counter_events[COUNT_INSTRUCTIONS] = ev_status;
  assign counter_events[COUNT_STORES]       = sb_release;
  assign counter_clears[COUNT_INSTRUCTIONS] = register_write && acc_addr == ADDR_INSTRUCTIONS;
  assign counter_clears[COUNT_STORES]       = register_write && acc_addr == ADDR_STORES;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (reset) begin
        counters[index] <= '0;
      end else if (counter_clears[index]) begin
        counters[index] <= 32'(counter_events[index]);
      end else begin
        counters[index] <= counters[index] + 32'(counter_events[index]);
      end
    end
  end

endmodule
