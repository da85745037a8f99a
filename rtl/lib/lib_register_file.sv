// one write port and one asynchronous read port on one clock, no reset
module lib_register_file #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 8,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [ABITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [ABITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  assign read_data = memory[read_address];

endmodule
