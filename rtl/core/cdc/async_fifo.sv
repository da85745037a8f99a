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

  // clears
  // Each side is cleared at once by its own reset and by the other side's
  // reset only through a synchronizer in its own clock, so that the logic
  // around the FIFO never sees a clear at an arbitrary point of its cycle. The
  // other side's pointer drops to zero after its mark, and a pointer sample
  // reaches no output flop before the third edge after it, so the clear holds
  // every output first while the mark's route stays within one period.
  logic write_mark_n;
  logic read_mark_n;
  logic write_clear_n;
  logic read_clear_n;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) write_mark_n <= 1'b0;
    else write_mark_n <= 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) read_mark_n <= 1'b0;
    else read_mark_n <= 1'b1;

  lib_sync2 write_clear (.clk(write_clk), .rst_n(write_rst_n), .d(read_mark_n), .q(write_clear_n));
  lib_sync2 read_clear (.clk(read_clk), .rst_n(read_rst_n), .d(write_mark_n), .q(read_clear_n));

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
  // The full flag is registered from the pointer after this cycle's write and
  // the synchronized read pointer of the cycle before, which can only make the
  // fifo look fuller. A word is held in a stage register for one cycle before
  // the ram, and its pointer is published to the read side in the cycle of the
  // ram write, so the ram port can sit anywhere on the die.
  logic [ABITS:0]   read_binary_synced;
  logic [ABITS:0]   write_level;
  logic             write_accept;
  logic             stage_valid;
  logic [ABITS-1:0] stage_address;
  logic [WIDTH-1:0] stage_data;

  assign write_accept = write_valid && write_ready;
  assign write_level = write_binary - read_binary_synced;

  always_ff @(posedge write_clk or negedge write_clear_n)
    if (!write_clear_n) begin
      write_binary <= '0;
      write_gray <= '0;
      read_binary_synced <= '0;
      write_ready <= 1'b0;
      stage_valid <= 1'b0;
      stage_address <= '0;
    end else begin
      read_binary_synced <= from_gray(read_gray_synced);
      if (write_accept) write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary);
      write_ready <= write_level != (ABITS+1)'(DEPTH) && !(write_accept && write_level == (ABITS+1)'(DEPTH - 1));
      stage_valid <= write_accept;
      stage_address <= write_binary[ABITS-1:0];
    end

  always_ff @(posedge write_clk)
    if (write_accept) stage_data <= write_data;

  // storage
  logic read_fetch;
  logic advance;

  lib_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(1'b1)) storage (
    .write_clk(write_clk),
    .write_enable(stage_valid),
    .write_address(stage_address),
    .write_data(stage_data),
    .read_clk(read_clk),
    .read_enable(read_fetch),
    .read_address(read_binary[ABITS-1:0]),
    .output_enable(advance),
    .read_data(read_data)
  );

  // read side
  // The ram read is the first read stage and its output register, which holds
  // read_data, the second. A fetch depends on registered state only, so
  // read_ready reaches no pointer, at the cost of one idle cycle in three while
  // the reader takes a word every cycle. The fetch is registered from the next
  // cycle's state, with the empty test on gray pointers, so that the ram clock
  // enable comes straight from a flip-flop. read_level counts the words held
  // after the current read, so it never counts a word that has left.
  logic [ABITS:0] write_binary_synced;
  logic [ABITS:0] read_gray_ahead;
  logic [ABITS:0] read_gray_next;
  logic [ABITS:0] read_taken;
  logic [ABITS:0] level_kept;
  logic [ABITS:0] level_taken;
  logic           fetched;
  logic           fetched_next;
  logic           read_valid_next;
  logic           take;

  assign advance = fetched && (!read_valid || read_ready);
  assign take = read_valid && read_ready;
  assign fetched_next = read_fetch || (fetched && !advance);
  assign read_valid_next = advance || (read_valid && !read_ready);
  assign read_gray_next = read_fetch ? read_gray_ahead : read_gray;
  assign level_kept = write_binary_synced - read_taken;
  assign level_taken = write_binary_synced + ~read_taken;

  always_ff @(posedge read_clk or negedge read_clear_n)
    if (!read_clear_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_gray_ahead <= (ABITS+1)'(1);
      read_fetch <= 1'b0;
      read_taken <= '0;
      fetched <= 1'b0;
      read_valid <= 1'b0;
      read_level <= '0;
      write_binary_synced <= '0;
    end else begin
      write_binary_synced <= from_gray(write_gray_synced);
      read_level <= take ? level_taken : level_kept;
      if (read_fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= read_gray_ahead;
        read_gray_ahead <= to_gray(read_binary + (ABITS+1)'(2));
      end
      read_fetch <= write_gray_synced != read_gray_next && (!fetched_next || !read_valid_next);
      if (take) read_taken <= read_taken + 1'b1;
      fetched <= fetched_next;
      read_valid <= read_valid_next;
    end

endmodule
