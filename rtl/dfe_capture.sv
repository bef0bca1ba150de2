// Converter input capture, falling edge then rising edge
module dfe_capture (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                adc_valid,
  input  logic [dfe_pkg::ADC_BEAT_BITS-1:0]   adc_data,
  output logic                                beat_valid,
  output logic [dfe_pkg::ADC_BEAT_BITS-1:0]   beat_data
);

  import dfe_pkg::*;

  logic                     fall_valid_q;
  logic [ADC_BEAT_BITS-1:0] fall_data_q;

  // The converter data is sampled on the falling edge, about 310 ps into its valid
  // window, and moved to the rising edge before it reaches the FIFO.
  always_ff @(negedge clk) begin
    if (!reset_n) begin
      fall_valid_q <= 1'b0;
    end else begin
      fall_valid_q <= adc_valid;
    end
  end

  always_ff @(negedge clk) begin
    fall_data_q <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fall_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fall_data_q;
  end

endmodule
