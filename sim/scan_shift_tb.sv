// Scan shift harness for a stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] lfsr = 32'h1;

  `SCAN_TOP dut (
`include "scan_shift_ports.svh"
  );

  // The clock rises at every multiple of 10 ns and falls 5 ns later. The
  // inputs change 1 ns after a rising edge and the outputs are read 1 ns
  // before the next, so an element that moves on the falling edge shows too.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      #4 scan_clk = 1'b0;
      #4 $display("cycle %0d in %b out %b", cycle, scan_in, scan_out);
      #1 scan_clk = 1'b1;
    end
    $display("shift done");
    $finish;
  end
endmodule
