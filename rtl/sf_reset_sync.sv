// Reset synchronizer

module sf_reset_sync #(
  parameter bit PORT_STAGE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  // Bypass the synchronizer in test mode so the tester controls reset directly
  assign port_reset = test_mode ? ~reset_n : ~second_stage;

  // Delay the reset of the logic behind the ports by one edge
  // The port ready flops load port_reset on the edge that asserts reset, so the ports close before the logic behind
  // them is held in reset, whichever edge the first stage settles on.
  if (PORT_STAGE) begin : gen_port_stage
    logic third_stage;

    always_ff @(posedge clk) begin
      third_stage <= second_stage;
    end

    assign reset = test_mode ? ~reset_n : ~third_stage;
  end else begin : gen_no_port_stage
    assign reset = port_reset;
  end

endmodule
