module lib_clock_divider #(
  parameter int DIVIDE = 20
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic rise_phase
);

  localparam int BITS = $clog2(DIVIDE);

  logic [BITS-1:0] count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) count <= '0;
    else if (count == BITS'(DIVIDE - 1)) count <= '0;
    else count <= count + 1'b1;

  // divided_clk is fabric logic, so the logic it serves must use rise_phase as an
  // enable in clk rather than clock on divided_clk
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) divided_clk <= 1'b0;
    else divided_clk <= count < BITS'(DIVIDE / 2);

  assign rise_phase = count == BITS'(DIVIDE - 1);

endmodule
