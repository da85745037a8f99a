module lib_ram_2rw #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             a_enable,
  input  logic             a_write,
  input  logic [ABITS-1:0] a_address,
  input  logic [WIDTH-1:0] a_wdata,
  output logic [WIDTH-1:0] a_rdata,
  input  logic             b_enable,
  input  logic             b_write,
  input  logic [ABITS-1:0] b_address,
  input  logic [WIDTH-1:0] b_wdata,
  output logic [WIDTH-1:0] b_rdata
);

  // no_rw_check lets a DP16KD take the memory, and a read that meets a write to
  // its address on the other port then returns an undefined word, as in the asic cell
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  // the ports write from separate processes, so synthesis sees no write
  // priority between them, which DP16KD does not have
  /* verilator lint_off MULTIDRIVEN */
  always_ff @(posedge clk)
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_wdata;
      else a_rdata <= memory[a_address];
    end

  always_ff @(posedge clk)
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_wdata;
      else b_rdata <= memory[b_address];
    end
  /* verilator lint_on MULTIDRIVEN */

endmodule
