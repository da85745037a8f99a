module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) {rst_n, meta} <= 2'b00;
    else {rst_n, meta} <= {meta, 1'b1};

endmodule

module sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {q, meta} <= 2'b00;
    else {q, meta} <= {meta, d};

endmodule

// read_valid clears from either reset, like the pointers
module async_fifo (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       write_valid,
  input  logic [7:0] write_data,
  output logic       write_ready,

  input  logic       read_clk,
  input  logic       read_rst_n,
  output logic       read_valid,
  output logic [7:0] read_data,
  input  logic       read_ready
);

  logic clear_n;
  logic write_clear_n;
  logic read_clear_n;
  logic write_own_n;

  assign clear_n = write_rst_n & read_rst_n;

  reset_sync write_clear (.clk(write_clk), .arst_n(clear_n), .rst_n(write_clear_n));
  reset_sync read_clear (.clk(read_clk), .arst_n(clear_n), .rst_n(read_clear_n));
  reset_sync write_own (.clk(write_clk), .arst_n(write_rst_n), .rst_n(write_own_n));

  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_gray_synced;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;

  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync2 to_read (.clk(read_clk), .rst_n(read_clear_n), .d(write_gray[i]), .q(write_gray_synced[i]));
    sync2 to_write (.clk(write_clk), .rst_n(write_clear_n), .d(read_gray[i]), .q(read_gray_synced[i]));
  end

  logic [7:0] memory [8];
  logic       full;
  logic       empty;
  logic       write_accept;
  logic       read_accept;

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign empty = read_gray == write_gray_synced;
  assign write_accept = write_valid && write_ready;
  assign read_accept = read_ready && read_valid;

  always_ff @(posedge write_clk or negedge write_clear_n)
    if (!write_clear_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end

  always_ff @(posedge write_clk)
    if (write_accept) memory[write_pointer[2:0]] <= write_data;

  always_ff @(posedge write_clk or negedge write_own_n)
    if (!write_own_n) write_ready <= 1'b0;
    else write_ready <= write_clear_n && !full;

  always_ff @(posedge read_clk or negedge read_clear_n)
    if (!read_clear_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end

  always_ff @(posedge read_clk or negedge read_clear_n)
    if (!read_clear_n) read_valid <= 1'b0;
    else read_valid <= read_clear_n && !empty && !read_accept;

  always_ff @(posedge read_clk)
    read_data <= memory[read_pointer[2:0]];

endmodule

module foreign_clear (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       write_valid,
  input  logic [7:0] write_data,
  output logic       write_ready,

  input  logic       read_clk,
  input  logic       read_rst_n,
  output logic       read_valid,
  output logic [7:0] consumer_count
);

  logic [7:0] read_data;

  async_fifo fifo (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_ready(1'b1)
  );

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) consumer_count <= '0;
    else if (read_valid) consumer_count <= consumer_count + read_data;

endmodule
