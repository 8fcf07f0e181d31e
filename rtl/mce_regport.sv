// Register port and its crossing from reg_clk into clk.
//
// The reg_clk side captures an access into holding registers, raises request
// and waits for the synchronised acknowledge, then returns the read data with
// a one-cycle reg_ack and drops request. The clk side performs the access on
// mce_regs while its synchronised request is high, raises acknowledge when the
// access is done and drops it once request has fallen. Only the handshake
// flops and their synchronisers are reset, so a reset on either side never
// disturbs the address, data or read data that the other side may be sampling.

module mce_regport (
  // register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register block, clk
  input  logic        clk,
  input  logic        reset,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic        acc_abort,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        request;
  logic        ack_seen;
  logic        port_idle;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;

  logic        request_seen;
  logic        acknowledge;
  logic        in_flight;
  logic        dropped;
  logic        core_start;
  logic [31:0] read_data;

  // reg_clk side

  // The acknowledge synchroniser comes out of reset showing acknowledge high.
  // After a register-port reset alone, the next access then waits until the
  // clk side has dropped any acknowledge left from the abandoned one, which
  // would otherwise complete the new access at once or be taken for it.
  mce_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .reset (reg_reset),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  assign port_idle = !request && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request && ack_seen;
      if (request && ack_seen) begin
        request <= 1'b0;
      end else if (port_idle && reg_req) begin
        request <= 1'b1;
      end
    end
  end

  // holding registers
  always_ff @(posedge reg_clk) begin
    if (port_idle && reg_req) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // read data, stable while acknowledge is high
  always_ff @(posedge reg_clk) begin
    if (request && ack_seen) begin
      reg_rdata <= read_data;
    end
  end

  // clk side

  mce_sync u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_seen)
  );

  assign core_start = request_seen && !acknowledge && !in_flight;

  // An access whose request fell before it finished is marked dropped, so
  // that its late acc_done is never taken for the next request.
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid   <= 1'b0;
      in_flight   <= 1'b0;
      dropped     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      acc_valid <= core_start;

      if (core_start) begin
        in_flight <= 1'b1;
      end else if (acc_done) begin
        in_flight <= 1'b0;
      end

      if (acc_done) begin
        dropped <= 1'b0;
      end else if (in_flight && !request_seen) begin
        dropped <= 1'b1;
      end

      if (!request_seen) begin
        acknowledge <= 1'b0;
      end else if (acc_done && !dropped) begin
        acknowledge <= 1'b1;
      end
    end
  end

  assign acc_abort = dropped || !request_seen;

  // access fields, taken while the holding registers are stable
  always_ff @(posedge clk) begin
    if (core_start) begin
      acc_we    <= hold_we;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      read_data <= acc_rdata;
    end
  end

endmodule
