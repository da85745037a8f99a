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

  if (DEPTH > 16) begin : too_deep
    $error("lib_register_file: %0d words do not fit TRELLIS_DPR16X4", DEPTH);
  end

`ifdef SYNTHESIS
  // 16 x 4 distributed ram cells side by side, each taking the slices of one
  // logic block, with the unused upper words left unwritten
  localparam int COUNT = (WIDTH + 3) / 4;

  logic [4*COUNT-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*COUNT-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = (4 * COUNT)'(write_data);
  assign read_data = read_word[WIDTH-1:0];

  for (genvar n = 0; n < COUNT; n++) begin : column
    TRELLIS_DPR16X4 ram (
      .DI (write_word[4*n +: 4]),
      .WAD(4'(write_address)),
      .WRE(write_enable),
      .WCK(clk),
      .RAD(4'(read_address)),
      .DO (read_word[4*n +: 4])
    );
  end
`else
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  assign read_data = memory[read_address];
`endif

endmodule
