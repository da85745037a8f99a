// two read/write ports on one clock, read data one cycle after the address, or two with OUTPUT_REGISTER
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

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] a_read;
  logic [WIDTH-1:0] b_read;

  // a read that meets a write on the other port returns an undefined word in the
  // library cell, so the simulation model returns a marked pattern to expose it.
  // the collision is decided in the address cycle, and the output register only delays the word
  localparam logic [WIDTH-1:0] COLLISION = WIDTH'({(WIDTH+1)/2{2'b10}});

  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_wdata;
      else if (b_enable && b_write && b_address == a_address) a_read <= COLLISION;
      else a_read <= memory[a_address];
    end
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_wdata;
      else if (a_enable && a_write && a_address == b_address) b_read <= COLLISION;
      else b_read <= memory[b_address];
    end
  end

  // output register, loaded in every cycle
  if (OUTPUT_REGISTER) begin : output_register
    always_ff @(posedge clk) begin
      a_rdata <= a_read;
      b_rdata <= b_read;
    end
  end else begin : direct_output
    assign a_rdata = a_read;
    assign b_rdata = b_read;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (a_enable && b_enable && a_write && b_write && a_address == b_address)
      $error("lib_ram_2rw %m: both ports write address %0d", a_address);
  end
`endif

endmodule
