// Reset synchronizer

module sf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic early_reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  // Bypass the synchronizer in test mode so the tester controls reset directly
  assign reset = test_mode ? ~reset_n : ~second_stage;

  // Assert early_reset one cycle ahead of reset
  // Flops that load early_reset act as second stages beside second_stage, with the cycle less their input logic to
  // settle in. Only a first stage that is still unsettled at that edge can let one of them follow a cycle late.
  assign early_reset = test_mode ? ~reset_n : ~first_stage;

endmodule
