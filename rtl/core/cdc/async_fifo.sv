module async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_flush,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic [ABITS:0]   read_level,
  output logic             read_flush
);

  function automatic logic [ABITS:0] to_gray(input logic [ABITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ABITS:0] from_gray(input logic [ABITS:0] gray);
    logic [ABITS:0] binary;
    binary[ABITS] = gray[ABITS];
    for (int i = ABITS - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // shared clear
  // either side's reset clears both pointers, and the and of the two resets only
  // releases through a synchronizer in each clock, so a glitch on it is harmless
  logic clear_n;
  logic write_clear_n;
  logic read_clear_n;

  assign clear_n = write_rst_n & read_rst_n;

  lib_reset_sync write_reset (.clk(write_clk), .arst_n(clear_n), .rst_n(write_clear_n));
  lib_reset_sync read_reset (.clk(read_clk), .arst_n(clear_n), .rst_n(read_clear_n));

  assign write_flush = !write_clear_n;
  assign read_flush = !read_clear_n;

  // pointers
  logic [ABITS:0] write_binary;
  logic [ABITS:0] write_gray;
  logic [ABITS:0] write_gray_synced;
  logic [ABITS:0] read_binary;
  logic [ABITS:0] read_gray;
  logic [ABITS:0] read_gray_synced;

  for (genvar i = 0; i <= ABITS; i++) begin : g_pointer_sync
    lib_sync2 to_read (.clk(read_clk), .rst_n(read_clear_n), .d(write_gray[i]), .q(write_gray_synced[i]));
    lib_sync2 to_write (.clk(write_clk), .rst_n(write_clear_n), .d(read_gray[i]), .q(read_gray_synced[i]));
  end

  // write side
  // the synchronized pointers are converted to binary in a register stage to
  // keep the 150 MHz read side short, which only makes the fifo look fuller
  logic [ABITS:0] read_binary_synced;
  logic           write_accept;

  assign write_ready = write_clear_n && (write_binary ^ read_binary_synced) != {1'b1, ABITS'(0)};
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge write_clear_n)
    if (!write_clear_n) begin
      write_binary <= '0;
      write_gray <= '0;
      read_binary_synced <= '0;
    end else begin
      read_binary_synced <= from_gray(read_gray_synced);
      if (write_accept) begin
        write_binary <= write_binary + 1'b1;
        write_gray <= to_gray(write_binary + 1'b1);
      end
    end

  // storage
  logic read_fetch;

  lib_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .write_clk(write_clk),
    .write_enable(write_accept),
    .write_address(write_binary[ABITS-1:0]),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(read_fetch),
    .read_address(read_binary[ABITS-1:0]),
    .read_data(read_data)
  );

  // read side
  // the ram output register holds the head word, and read_level counts the
  // words held after the current read, so it never counts a word that has left
  logic [ABITS:0] write_binary_synced;

  assign read_fetch = read_clear_n && write_binary_synced != read_binary && (!read_valid || read_ready);

  always_ff @(posedge read_clk or negedge read_clear_n)
    if (!read_clear_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_level <= '0;
      write_binary_synced <= '0;
    end else begin
      write_binary_synced <= from_gray(write_gray_synced);
      read_level <= write_binary_synced - read_binary + (ABITS+1)'(read_valid && !read_ready);
      if (read_fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= to_gray(read_binary + 1'b1);
      end
      if (read_fetch) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

endmodule
