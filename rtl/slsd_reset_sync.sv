// Reset synchronizer

module slsd_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // sample both edges of the pin reset
  // Assertion is synchronized as well as release, because registers are
  // reset through D and a skewed assertion would tear transfers between clocks.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : stage3_n;

endmodule
