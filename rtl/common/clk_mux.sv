// Test clock mux: the core clock replaces the functional clock in test mode.
module clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the select never changes under a running clock
  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
