// a copy of rst_n for logic that rst_n does not clear, asserted and released
// in clk: low from the second or third edge after rst_n falls until the third
// edge after it rises
module lib_reset_view (
  input  logic clk,
  input  logic por_n,
  input  logic rst_n,
  output logic rst_view_n
);

  logic mark_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) mark_n <= 1'b0;
    else mark_n <= 1'b1;

  lib_sync2 mark_sync (.clk(clk), .rst_n(por_n), .d(mark_n), .q(rst_view_n));

endmodule
