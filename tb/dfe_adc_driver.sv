// Converter port: forwarded clock, reset and the model's beats
module dfe_adc_driver (
  input  int          lane,
  output logic        adc_clk,
  output logic        adc_rst_n,
  output logic        adc_valid,
  output logic [95:0] adc_data
);

  import dfe_tb_pkg::*;

  // Data is launched 0.7 ns after the rising edge, inside the converter's window of
  // 0.15 ns hold and 1.25 ns settling, and is captured on the falling edge.
  localparam realtime LAUNCH_DELAY_NS = 0.7;

  // a reset pulse that falls and rises between two clock edges
  localparam realtime RESET_PULSE_NS = 1.0;

  // full-scale beat offered while the port is in reset, which no lane may take
  localparam logic [95:0] RESET_BEAT = {8{12'h7FF}};

  int edges = 0;

  // the reset falls after time 0, so that its asynchronous clear acts before the first edge
  initial begin
    adc_clk = 1'b0;
    adc_rst_n = 1'b1;
    adc_valid = 1'b0;
    adc_data = '0;
    #(0.05);
    adc_rst_n = 1'b0;
  end

  // Forwarded clock, edges at exact multiples of the half period. A parked clock stops low
  // and starts again with a rising edge on the same grid.
  initial begin
    realtime origin;
    longint edge_count;
    while (!adc_clock_on[lane]) begin
      #1;
    end
    #(adc_phase_ns[lane]);
    origin = $realtime;
    edge_count = 0;
    forever begin
      if (adc_clock_parked[lane] && !adc_clk) begin
        wait (!adc_clock_parked[lane]);
        edge_count = 2 * longint'($ceil(($realtime - origin) / ADC_PERIOD_NS));
        #(origin + edge_count * ADC_PERIOD_NS / 2.0 - $realtime);
      end
      adc_clk = !adc_clk;
      edge_count++;
      #(origin + edge_count * ADC_PERIOD_NS / 2.0 - $realtime);
    end
  end

  // one beat per edge while sending
  always @(posedge adc_clk) begin
    bit launch;
    bit junk;
    realtime edge_time;
    edge_time = $realtime;
    edges++;
    launch = adc_sending[lane] && !adc_paused[lane] && !adc_reset[lane] && adc_rst_n;
    if (launch && adc_gap_period[lane] > 0) begin
      launch = ($urandom(lane * 7919 + edges) % adc_gap_period[lane]) != 0;
    end
    if (launch && adc_next_beat[lane] >= adc_beat_count[lane]) begin
      launch = 1'b0;
    end
    junk = adc_junk_in_reset[lane] && !adc_rst_n;

    #(LAUNCH_DELAY_NS);
    adc_rst_n = !adc_reset[lane];
    if (launch) begin
      adc_valid = 1'b1;
      adc_data = adc_beats[lane][adc_next_beat[lane]];
      beat_time[lane][adc_next_beat[lane]] = edge_time;
      adc_next_beat[lane]++;
      adc_samples_sent[lane] += 4;
    end else if (junk) begin
      adc_valid = 1'b1;
      adc_data = RESET_BEAT;
    end else begin
      adc_valid = 1'b0;
      adc_data = {3{32'hDEAD_BEEF}};
    end

    if (adc_reset_pulse[lane]) begin
      adc_reset_pulse[lane] = 1'b0;
      adc_rst_n = 1'b0;
      #(RESET_PULSE_NS);
      adc_rst_n = !adc_reset[lane];
    end
  end

endmodule
