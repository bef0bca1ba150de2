// AXI4-Lite master for the register block
module dfe_axi_master (
  input  logic        clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import dfe_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 200;

  // Inputs change a quarter period after the edge, so the register block never sees
  // them move in the same time step as its own clock.
  localparam realtime DRIVE_DELAY_NS = 0.4;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // handshake tasks
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int cycles;
    #(DRIVE_DELAY_NS);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;

    // address and data are offered together and may be taken in either order
    cycles = 0;
    while ((awvalid || wvalid) && cycles < TIMEOUT_CYCLES) begin
      bit address_taken;
      bit data_taken;
      @(posedge clk);
      cycles++;
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      #(DRIVE_DELAY_NS);
      if (address_taken) begin
        awvalid = 1'b0;
      end
      if (data_taken) begin
        wvalid = 1'b0;
      end
    end
    check(!awvalid && !wvalid, $sformatf("AXI write to 0x%03h not accepted", address));
    awvalid = 1'b0;
    wvalid = 1'b0;

    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!bvalid && cycles < TIMEOUT_CYCLES);
    check(bvalid, $sformatf("AXI write to 0x%03h got no response", address));
    check(bresp == 2'b00, $sformatf("AXI write to 0x%03h response %0d", address, bresp));
    #(DRIVE_DELAY_NS);
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    #(DRIVE_DELAY_NS);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!arready && cycles < TIMEOUT_CYCLES);
    check(arready, $sformatf("AXI read address 0x%03h not accepted", address));
    if (!rvalid) begin
      #(DRIVE_DELAY_NS);
      arvalid = 1'b0;
      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (!rvalid && cycles < TIMEOUT_CYCLES);
    end
    check(rvalid, $sformatf("AXI read of 0x%03h got no data", address));
    check(rresp == 2'b00, $sformatf("AXI read of 0x%03h response %0d", address, rresp));
    data = rdata;
    #(DRIVE_DELAY_NS);
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // Read and write one address with both requests offered in the same cycle
  task automatic read_write(input logic [11:0] address, input logic [31:0] write_value,
                            output logic [31:0] read_value);
    fork
      write(address, write_value);
      read(address, read_value);
    join
  endtask

  // reads that are expected to return a given value
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value, mask));
  endtask

endmodule
