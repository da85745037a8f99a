module lib_sync2 #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* keep *) logic meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {q, meta} <= {2{RESET_VALUE}};
    else {q, meta} <= {meta, d};

endmodule
