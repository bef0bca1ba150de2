// Four-state reset harness for dfe_top

`timescale 1ns/1ps

module reset_top_tb;
  localparam realtime CORE_HALF = 0.470588;
  localparam realtime ADC_HALF = 1.5625;
  localparam realtime RELEASE = 40.0;
  localparam realtime SETTLE = 80.0;
  localparam realtime WATCH = 400.0;
  localparam int OUTPUTS = 21;

  logic clk_core = 1'b0;
  logic [7:0] adc_clk = '0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [7:0] adc_rst_n = '1;

  logic [127:0] link_data [3];
  logic [2:0] link_valid;
  logic [3:0] link_lane_mask [3];
  logic [39:0] link_time [3];
  logic clk_cfg_out;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic [19:0] scan_out;

  always #(CORE_HALF) clk_core = !clk_core;

  // Every converter clock starts at its own odd phase.
  for (genvar lane = 0; lane < 8; lane++) begin : converter_clocks
    initial begin
      #(0.113 + 0.37 * lane);
      forever #(ADC_HALF) adc_clk[lane] = !adc_clk[lane];
    end
  end

  dfe_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .adc_clk0(adc_clk[0]), .adc0_rst_n(adc_rst_n[0]), .adc0_valid(1'b0), .adc0_data('0),
    .adc_clk1(adc_clk[1]), .adc1_rst_n(adc_rst_n[1]), .adc1_valid(1'b0), .adc1_data('0),
    .adc_clk2(adc_clk[2]), .adc2_rst_n(adc_rst_n[2]), .adc2_valid(1'b0), .adc2_data('0),
    .adc_clk3(adc_clk[3]), .adc3_rst_n(adc_rst_n[3]), .adc3_valid(1'b0), .adc3_data('0),
    .adc_clk4(adc_clk[4]), .adc4_rst_n(adc_rst_n[4]), .adc4_valid(1'b0), .adc4_data('0),
    .adc_clk5(adc_clk[5]), .adc5_rst_n(adc_rst_n[5]), .adc5_valid(1'b0), .adc5_data('0),
    .adc_clk6(adc_clk[6]), .adc6_rst_n(adc_rst_n[6]), .adc6_valid(1'b0), .adc6_data('0),
    .adc_clk7(adc_clk[7]), .adc7_rst_n(adc_rst_n[7]), .adc7_valid(1'b0), .adc7_data('0),
    .link0_data(link_data[0]), .link0_valid(link_valid[0]), .link0_lane_mask(link_lane_mask[0]),
    .link0_time(link_time[0]), .link0_ready(1'b0), .link0_boundary(1'b0),
    .link1_data(link_data[1]), .link1_valid(link_valid[1]), .link1_lane_mask(link_lane_mask[1]),
    .link1_time(link_time[1]), .link1_ready(1'b0), .link1_boundary(1'b0),
    .link2_data(link_data[2]), .link2_valid(link_valid[2]), .link2_lane_mask(link_lane_mask[2]),
    .link2_time(link_time[2]), .link2_ready(1'b0), .link2_boundary(1'b0),
    .clk_cfg_out(clk_cfg_out),
    .rst_cfg_n(rst_cfg_n),
    .axi_awaddr('0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_araddr('0),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .tsf_tick(1'b0),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  wire [OUTPUTS-1:0] control = {
    link_valid[0], link_lane_mask[0],
    link_valid[1], link_lane_mask[1],
    link_valid[2], link_lane_mask[2],
    clk_cfg_out, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  string names [OUTPUTS] = '{
    "link0_valid", "link0_lane_mask[3]", "link0_lane_mask[2]", "link0_lane_mask[1]", "link0_lane_mask[0]",
    "link1_valid", "link1_lane_mask[3]", "link1_lane_mask[2]", "link1_lane_mask[1]", "link1_lane_mask[0]",
    "link2_valid", "link2_lane_mask[3]", "link2_lane_mask[2]", "link2_lane_mask[1]", "link2_lane_mask[0]",
    "clk_cfg_out", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};

  // resets
  // Every reset is driven high first and then low, so that the asynchronous
  // clears of the reset synchronizers see an edge from the start. They are
  // released apart, each at a phase of its own.
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    adc_rst_n = '0;
    #(RELEASE - 1.0);
    rst_core_n = 1'b1;
    #3.1;
    rst_cfg_n = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      #0.9;
      adc_rst_n[lane] = 1'b1;
    end
  end

  // watch
  int unknown [OUTPUTS];
  initial begin
    #(RELEASE + SETTLE);
    while ($realtime < RELEASE + SETTLE + WATCH) begin
      @(posedge clk_core);
      #0.1;
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
        if ($isunknown(control[OUTPUTS - 1 - bit_index])) begin
          unknown[bit_index]++;
        end
      end
    end
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      $display("%s: unknown in %0d core cycles", names[bit_index], unknown[bit_index]);
    end
    if (unknown.sum() != 0) begin
      $display("reset check dfe_top: FAIL");
      $error("control output unknown after reset");
    end else begin
      $display("reset check dfe_top: PASS");
    end
    $finish;
  end
endmodule
