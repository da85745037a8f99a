module lib_reset_sync (
  input  logic clk,
  input  logic arst_n,
  // rst_n may also be read as data in clk, which is safe because it is
  // released in clk
  /* verilator lint_off SYNCASYNCNET */
  output logic rst_n
  /* verilator lint_on SYNCASYNCNET */
);

  (* keep *) logic meta;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) {rst_n, meta} <= 2'b00;
    else {rst_n, meta} <= {meta, 1'b1};

endmodule
