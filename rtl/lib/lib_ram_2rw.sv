// two read/write ports on one clock, one-cycle read latency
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

  logic [WIDTH-1:0] memory [DEPTH];

  // a read that meets a write on the other port returns an undefined word in the
  // library cell, so the simulation model returns a marked pattern to expose it
  localparam logic [WIDTH-1:0] COLLISION = WIDTH'({(WIDTH+1)/2{2'b10}});

  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_wdata;
      else if (b_enable && b_write && b_address == a_address) a_rdata <= COLLISION;
      else a_rdata <= memory[a_address];
    end
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_wdata;
      else if (a_enable && a_write && a_address == b_address) b_rdata <= COLLISION;
      else b_rdata <= memory[b_address];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (a_enable && b_enable && a_write && b_write && a_address == b_address)
      $error("lib_ram_2rw %m: both ports write address %0d", a_address);
  end
`endif

endmodule
