// Multi-flop synchronizer for a level signal
module dfe_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk) begin
    stage_q[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule
