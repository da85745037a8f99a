module ram_check_design (
  input  logic         write_clk,
  input  logic         read_clk,
  input  logic         clk,

  input  logic         ingress_write,
  input  logic [8:0]   ingress_write_address,
  input  logic [71:0]  ingress_write_data,
  input  logic         ingress_read,
  input  logic         ingress_output,
  input  logic [8:0]   ingress_read_address,
  output logic [71:0]  ingress_read_data,

  input  logic         trace_write,
  input  logic [9:0]   trace_write_address,
  input  logic [33:0]  trace_write_data,
  input  logic         trace_read,
  input  logic         trace_output,
  input  logic [9:0]   trace_read_address,
  output logic [33:0]  trace_read_data,

  input  logic [1:0]   cell_enable,
  input  logic [1:0]   cell_write,
  input  logic [21:0]  cell_address,
  input  logic [143:0] cell_wdata,
  output logic [143:0] cell_rdata,

  input  logic [1:0]   table_enable,
  input  logic [1:0]   table_write,
  input  logic [19:0]  table_address,
  input  logic [35:0]  table_wdata,
  output logic [35:0]  table_rdata,

  input  logic         rates_write,
  input  logic [2:0]   rates_write_address,
  input  logic [34:0]  rates_write_data,
  input  logic [2:0]   rates_read_address,
  output logic [34:0]  rates_read_data
);

  // dual-clock storage as in the crossing fifos
  lib_ram_1r1w #(.WIDTH(72), .DEPTH(512), .OUTPUT_REGISTER(1'b1)) ingress (
    .write_clk(write_clk),
    .write_enable(ingress_write),
    .write_address(ingress_write_address),
    .write_data(ingress_write_data),
    .read_clk(read_clk),
    .read_enable(ingress_read),
    .read_address(ingress_read_address),
    .output_enable(ingress_output),
    .read_data(ingress_read_data)
  );

  lib_ram_1r1w #(.WIDTH(34), .DEPTH(1024), .OUTPUT_REGISTER(1'b1)) trace (
    .write_clk(write_clk),
    .write_enable(trace_write),
    .write_address(trace_write_address),
    .write_data(trace_write_data),
    .read_clk(read_clk),
    .read_enable(trace_read),
    .read_address(trace_read_address),
    .output_enable(trace_output),
    .read_data(trace_read_data)
  );

  // two-port tables as in the buffer and the schedulers
  lib_ram_2rw #(.WIDTH(72), .DEPTH(2048)) cells (
    .clk(clk),
    .a_enable(cell_enable[0]),
    .a_write(cell_write[0]),
    .a_address(cell_address[10:0]),
    .a_wdata(cell_wdata[71:0]),
    .a_rdata(cell_rdata[71:0]),
    .b_enable(cell_enable[1]),
    .b_write(cell_write[1]),
    .b_address(cell_address[21:11]),
    .b_wdata(cell_wdata[143:72]),
    .b_rdata(cell_rdata[143:72])
  );

  lib_ram_2rw #(.WIDTH(18), .DEPTH(1024)) table_ram (
    .clk(clk),
    .a_enable(table_enable[0]),
    .a_write(table_write[0]),
    .a_address(table_address[9:0]),
    .a_wdata(table_wdata[17:0]),
    .a_rdata(table_rdata[17:0]),
    .b_enable(table_enable[1]),
    .b_write(table_write[1]),
    .b_address(table_address[19:10]),
    .b_wdata(table_wdata[35:18]),
    .b_rdata(table_rdata[35:18])
  );

  // register file as in the schedulers
  lib_register_file #(.WIDTH(35), .DEPTH(8)) rates (
    .clk(clk),
    .write_enable(rates_write),
    .write_address(rates_write_address),
    .write_data(rates_write_data),
    .read_address(rates_read_address),
    .read_data(rates_read_data)
  );

endmodule
