module cell_reader
  import shaper_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           phase,

  // picks from the scheduler
  input  logic                 pick_valid,
  input  pick_t                pick,
  output logic [1:0]           reader_waiting,

  // cell banks
  output logic                 next_read_request,
  output logic [CELL_BITS-1:0] next_read_index,
  output logic                 read_request,
  output logic [CELL_BITS-1:0] read_index,
  input  logic                 read_valid,
  input  logic [63:0]          read_words [WORDS_PER_CELL],
  input  logic                 read_error,

  // transmit FIFO
  output logic                 tx_valid,
  output tx_word_t             tx_word,
  input  logic                 tx_ready,
  input  logic                 tx_flush,
  input  logic                 cell_sent,
  output logic                 sent_counted,
  output logic [1:0]           cells_lost
);

  pick_t       queue [OUTSTANDING_MAX];
  logic [1:0]  queue_count;
  logic [1:0]  next_queue_count;
  logic        reading;
  logic        staged;
  logic        next_staged;
  logic [3:0]  word_index;
  logic [3:0]  next_word_index;
  logic [63:0] words [1:WORDS_PER_CELL-1];
  logic        move;
  logic        partial;
  /* verilator lint_off UNUSEDSIGNAL */
  pick_t       next_head;
  /* verilator lint_on UNUSEDSIGNAL */

  // pick queue
  assign next_queue_count = queue_count + 2'(pick_valid) - 2'(read_request);
  assign read_index   = queue[0].cell_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) queue_count <= '0;
    else queue_count <= next_queue_count;

  always_ff @(posedge clk) begin
    if (read_request) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (pick_valid) queue[queue_count - 2'(read_request)] <= pick;
  end

  // bank read decided a cycle ahead, because the banks register their output
  always_comb begin
    next_head = read_request ? queue[1] : queue[0];
    if (pick_valid && queue_count == 2'(read_request)) next_head = pick;
  end

  assign next_read_request = phase + 2'd1 == 2'(PORT) && !next_staged && next_queue_count != '0;
  assign next_read_index   = next_head.cell_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_request <= 1'b0;
    else read_request <= next_read_request;

  // staging register
  assign move    = tx_valid && tx_ready && !tx_flush;
  assign partial = staged && word_index != '0;

  always_comb begin
    next_staged     = staged;
    next_word_index = word_index;
    if (read_valid) begin
      next_staged     = 1'b1;
      next_word_index = '0;
    end else if (tx_flush && partial) begin
      next_staged     = 1'b0;
      next_word_index = '0;
    end else if (move) begin
      next_staged     = word_index != 4'd8;
      next_word_index = word_index == 4'd8 ? 4'd0 : word_index + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading    <= 1'b0;
      staged     <= 1'b0;
      word_index <= '0;
    end else begin
      reading    <= read_request;
      staged     <= next_staged;
      word_index <= next_word_index;
    end

  // link header, its check added as the word leaves
  logic [15:0]  sequence_number;
  logic [7:0]   epoch;
  link_header_t header;
  link_header_t staged_header;
  logic [7:0]   check;

  always_ff @(posedge clk)
    if (read_request) begin
      sequence_number <= queue[0].sequence_number;
      epoch           <= queue[0].epoch;
    end

  /* verilator lint_off UNUSEDSIGNAL */
  stored_header_t stored;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stored = stored_header_t'(read_words[0]);

  always_comb begin
    header = '0;
    header.dest            = stored.dest;
    header.class_id        = stored.class_id;
    header.ingress_port    = stored.ingress_port;
    header.first           = stored.first;
    header.last            = stored.last;
    header.count_m1        = stored.count_m1;
    header.error           = read_error;
    header.fabric_port     = 2'(PORT);
    header.epoch           = epoch;
    header.sequence_number = sequence_number;
  end

  always_comb begin
    check = '0;
    for (int b = 0; b < 7; b++) check = crc8_byte(check, staged_header[8*b +: 8]);
  end

  // the data words shift towards words[1] as they move, so the output selects
  // between two registers, and each word's register takes its load from one bank
  // and its shift from the next word's register
  always_ff @(posedge clk)
    if (read_valid) staged_header <= header;

  always_ff @(posedge clk)
    if (read_valid) begin
      for (int w = 1; w < WORDS_PER_CELL; w++) words[w] <= read_words[w];
    end else if (move && word_index != '0) begin
      for (int w = 1; w < WORDS_PER_CELL - 1; w++) words[w] <= words[w + 1];
    end

  assign tx_valid = staged;

  always_comb begin
    tx_word       = '0;
    tx_word.data  = word_index == '0 ? {check, staged_header[55:0]} : words[1];
    tx_word.first = word_index == '0;
  end

  // cells not yet started, and started cells not yet sent
  // A cell end that arrives during a flush takes its cell off the unsent
  // count, and the cells still unsent when the flush ends are the lost ones. A
  // cell end after that belongs to no started cell and is not passed on.
  logic [2:0] waiting;
  logic [1:0] unsent;
  logic [1:0] unsent_after_sent;
  logic       flushing;
  logic       flush_end;

  assign waiting        = 3'(queue_count) + 3'(reading) + 3'(staged && word_index == '0);
  assign reader_waiting = waiting > 3'd3 ? 2'd3 : waiting[1:0];

  assign flush_end         = flushing && !tx_flush;
  assign unsent_after_sent = unsent - 2'(cell_sent && unsent != '0);
  assign sent_counted      = cell_sent && unsent != '0 && !flushing && !tx_flush;
  assign cells_lost        = flush_end ? unsent : 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      unsent   <= '0;
      flushing <= 1'b0;
    end else begin
      flushing <= tx_flush;
      if (tx_flush) unsent <= unsent_after_sent;
      else if (flush_end) unsent <= 2'(move && word_index == '0);
      else unsent <= unsent_after_sent + 2'(move && word_index == '0);
    end

endmodule
