// Four-state reset harness for dfe_lane

`timescale 1ns/1ps

module reset_lane_tb;
  localparam realtime CORE_HALF = 0.470588;
  localparam realtime ADC_HALF = 1.5625;
  localparam realtime RELEASE = 40.0;
  localparam realtime SETTLE = 60.0;
  localparam realtime WATCH = 300.0;

  logic clk_core = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic adc_rst_n = 1'b1;

  logic out_valid;
  logic [31:0] out_data;
  logic out_start;
  logic out_beat;
  logic out_overflow;
  logic out_flush;
  logic [1:0] scan_out;

  always #(CORE_HALF) clk_core = !clk_core;

  // The converter clock starts at an odd phase so that its edges never meet the core's.
  initial begin
    #0.213;
    forever #(ADC_HALF) adc_clk = !adc_clk;
  end

  dfe_lane dut (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_valid(1'b0),
    .adc_data('0),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lane_enable(1'b1),
    .lane_bandwidth(3'd0),
    .lane_bitmap(16'h0000),
    .lane_boundary(1'b0),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_start(out_start),
    .out_beat(out_beat),
    .out_overflow(out_overflow),
    .out_flush(out_flush),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  wire [4:0] control = {out_valid, out_start, out_beat, out_overflow, out_flush};
  string names [5] = '{"out_valid", "out_start", "out_beat", "out_overflow", "out_flush"};

  // resets
  // Both are driven high first and then low, so that the asynchronous
  // clears of the reset synchronizers see an edge from the start.
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    adc_rst_n = 1'b0;
    #(RELEASE - 1.0);
    rst_core_n = 1'b1;
    #7.3;
    adc_rst_n = 1'b1;
  end

  // watch
  int unknown [5];
  initial begin
    #(RELEASE + SETTLE);
    while ($realtime < RELEASE + SETTLE + WATCH) begin
      @(posedge clk_core);
      #0.1;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($isunknown(control[4 - bit_index])) begin
          unknown[bit_index]++;
        end
      end
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      $display("%s: unknown in %0d core cycles", names[bit_index], unknown[bit_index]);
    end
    if (unknown.sum() != 0) begin
      $display("reset check dfe_lane: FAIL");
      $error("control output unknown after reset");
    end else begin
      $display("reset check dfe_lane: PASS");
    end
    $finish;
  end
endmodule
