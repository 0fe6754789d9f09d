// Clock and reset generation

module slsd_crg (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_clk,
  input  logic axil_rst_n,
  input  logic test_mode,
  input  logic scan_enable,
  output logic core_rst_n,
  output logic core_rst_early_n,
  output logic bus_rst_n,
  output logic bus_rst_early_n,
  output logic clock_test_enable
);

  // synchronize the core reset
  // The bus slave samples the early copy at axil_clk edges, which can fall
  // one clk cycle after a clk edge, so the core waits two cycles for it.
  slsd_reset_sync #(
    .DELAY_STAGES(2)
  ) u_core_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .reset_early_n(core_rst_early_n),
    .reset_out_n  (core_rst_n)
  );

  // synchronize the bus reset
  slsd_reset_sync #(
    .DELAY_STAGES(1)
  ) u_bus_reset (
    .clk          (axil_clk),
    .reset_in_n   (axil_rst_n),
    .test_mode    (test_mode),
    .reset_early_n(bus_rst_early_n),
    .reset_out_n  (bus_rst_n)
  );

  // open every clock gate in test
  assign clock_test_enable = test_mode | scan_enable;

endmodule
