// Reset synchronizer: asynchronous assertion, release after three edges, then two plain
// flops so that every user sees the reset change only just after an edge of its own clock.
// In test mode the output is held inactive so that scan shift is not disturbed.
module dfe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [2:0] sync_q;
  logic [1:0] retime_q;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_q <= 3'b000;
    end else begin
      sync_q <= {sync_q[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    retime_q <= {retime_q[0], sync_q[2]};
  end

  assign reset_n_out = retime_q[1] | test_mode;

endmodule
