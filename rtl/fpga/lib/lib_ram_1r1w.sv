module lib_ram_1r1w #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [ABITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [ABITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  (* syn_ramstyle = "block_ram" *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    if (read_enable) read_data <= memory[read_address];

endmodule
