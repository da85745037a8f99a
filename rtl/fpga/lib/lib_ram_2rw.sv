module lib_ram_2rw #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  parameter bit OUTPUT_REGISTER = 1'b0,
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
  logic [WIDTH-1:0] a_read;
  logic [WIDTH-1:0] b_read;

  // the ports write from separate processes, so synthesis sees no write
  // priority between them, which DP16KD does not have
  /* verilator lint_off MULTIDRIVEN */
  always_ff @(posedge clk)
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_wdata;
      else a_read <= memory[a_address];
    end

  always_ff @(posedge clk)
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_wdata;
      else b_read <= memory[b_address];
    end
  /* verilator lint_on MULTIDRIVEN */

  // Yosys maps DP16KD with REGMODE NOREG only, so the output register is built in
  // fabric flip-flops behind the RAM. It has the same cycle behaviour as OUTREG.
  if (OUTPUT_REGISTER) begin : output_register
    always_ff @(posedge clk) begin
      a_rdata <= a_read;
      b_rdata <= b_read;
    end
  end else begin : direct_output
    assign a_rdata = a_read;
    assign b_rdata = b_read;
  end

endmodule
