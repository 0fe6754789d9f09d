// Reset synchronizer

module slsd_reset_sync #(
  parameter int DELAY_STAGES = 1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_early_n,
  output logic reset_out_n
);

  logic                  stage1_n;
  logic                  stage2_n;
  logic                  stage3_n;
  logic [DELAY_STAGES:0] delay_n;

  // sample both edges of the pin reset
  // Assertion is synchronized as well as release, because registers are
  // reset through D and a skewed assertion would tear transfers between clocks.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // delay the domain's reset behind the synchronized one
  // A port whose ready is registered sees the synchronized reset this many
  // cycles early, so it can withdraw the ready before its logic is in reset.
  assign delay_n[0] = stage3_n;

  for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : gen_delay
    always_ff @(posedge clk) begin
      delay_n[stage+1] <= delay_n[stage];
    end
  end

  // bypass in test mode
  assign reset_early_n = test_mode ? reset_in_n : stage3_n;
  assign reset_out_n   = test_mode ? reset_in_n : delay_n[DELAY_STAGES];

endmodule
