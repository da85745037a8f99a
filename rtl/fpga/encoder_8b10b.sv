module encoder_8b10b
  import line_code_pkg::*;
(
  input  logic [7:0] data,
  input  logic       k,
  input  logic       disparity_in,
  output logic [9:0] symbol,
  output logic       disparity_out
);

  assign {disparity_out, symbol} = encode(data, k, disparity_in);

endmodule
