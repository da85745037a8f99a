module lib_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  // the clock passes straight through because a dcca per gate would use up the
  // primary clock networks, and the core keeps the logic behind a gate idle anyway
  assign gated_clk = clk;

endmodule
