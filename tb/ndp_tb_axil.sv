// AXI4-Lite master for the register port
`timescale 1ns/1ps

module ndp_tb_axil (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  bit          monitor_on,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import craton_ndp_bench_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  int responses_owed = 0;
  int data_owed = 0;
  int reset_cycles = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  // A call right after a clock edge is seen on the next one
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    bit address_done, data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    #(DRIVE_SKEW);
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = strobes;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (!address_done && awready) begin
        address_done = 1;
      end
      if (!data_done && wready) begin
        data_done = 1;
      end
      #(DRIVE_SKEW);
      awvalid = !address_done;
      wvalid = !data_done;
      if (++waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI4-Lite write to 0x%02h not accepted", address));
        awvalid = 0;
        wvalid = 0;
        response = 2'b11;
        return;
      end
    end
    bready = 1;
    forever begin
      @(posedge cfg_clk);
      if (bvalid) begin
        response = bresp;
        #(DRIVE_SKEW);
        bready = 0;
        break;
      end
      if (++waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI4-Lite write to 0x%02h got no response", address));
        bready = 0;
        response = 2'b11;
        break;
      end
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    #(DRIVE_SKEW);
    arvalid = 1;
    araddr = address;
    forever begin
      @(posedge cfg_clk);
      if (arready) begin
        #(DRIVE_SKEW);
        arvalid = 0;
        break;
      end
      if (++waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI4-Lite read of 0x%02h not accepted", address));
        arvalid = 0;
        data = '0;
        response = 2'b11;
        return;
      end
    end
    rready = 1;
    forever begin
      @(posedge cfg_clk);
      if (rvalid) begin
        data = rdata;
        response = rresp;
        #(DRIVE_SKEW);
        rready = 0;
        break;
      end
      if (++waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI4-Lite read of 0x%02h got no response", address));
        rready = 0;
        data = '0;
        response = 2'b11;
        break;
      end
    end
  endtask

  // A write and a read to one address, both offered on the same edge
  task automatic write_and_read(input logic [7:0] address, input logic [31:0] data,
                                output logic [1:0] write_response, output logic [31:0] read_data,
                                output logic [1:0] read_response);
    fork
      write(address, data, 4'hF, write_response);
      read(address, read_data, read_response);
    join
  endtask

  // Protocol and reset checks
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reset_cycles++;
      responses_owed = 0;
      data_owed = 0;
    end else begin
      reset_cycles = 0;
    end
    if (monitor_on) begin
      if (reset_cycles > 4 && (awready || wready || bvalid || arready || rvalid)) begin
        fail("AXI4-Lite handshake output high during cfg reset");
      end
      if (bvalid && responses_owed == 0) begin
        fail("AXI4-Lite write response with no write open");
      end
      if (rvalid && data_owed == 0) begin
        fail("AXI4-Lite read response with no read open");
      end
    end
    if (awvalid && awready) begin
      responses_owed++;
    end
    if (bvalid && bready) begin
      responses_owed--;
    end
    if (arvalid && arready) begin
      data_owed++;
    end
    if (rvalid && rready) begin
      data_owed--;
    end
  end

endmodule
