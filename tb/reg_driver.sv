// Register-port requester on reg_clk

`timescale 1ns / 1ps

module reg_driver
  import tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // requests change on the falling edge, away from the port's sampling edge
  initial begin
    reg_request_t request;
    int waited;

    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;

    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || reg_requests.size() == 0)
        continue;

      request = reg_requests.pop_front();
      reg_req = 1;
      reg_we = request.we;
      reg_addr = request.addr;
      reg_wdata = request.wdata;

      // a table access waits for a TR, and any access for the core to leave reset
      waited = 0;
      forever begin
        @(negedge reg_clk or negedge reg_rst_n);
        if (!reg_rst_n) begin
          reg_req = 0;
          reg_abandoned[reg_finished] = 1;
          break;
        end
        if (reg_ack) begin
          reg_result[reg_finished] = request.we ? 32'd0 : reg_rdata;
          if (request.we && reg_rdata != 0)
            fail($sformatf("write to register %h acknowledged with read data %h", request.addr, reg_rdata));
          @(negedge reg_clk);
          reg_req = 0;
          break;
        end
        waited++;
        if (waited > 5000) begin
          fail($sformatf("register access to %h not acknowledged", request.addr));
          reg_req = 0;
          break;
        end
      end
      reg_done_time[reg_finished] = $realtime;
      reg_finished++;
    end
  end

endmodule
