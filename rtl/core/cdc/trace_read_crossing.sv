module trace_read_crossing #(
  parameter int TIMEOUT = 256,
  parameter int DEPTH = 512
) (
  input  logic        master_clk,
  input  logic        master_por_n,
  input  logic        master_rst_n,
  input  logic        read_valid,
  input  logic [20:0] read_first_record,
  input  logic [15:0] read_count,
  output logic        read_ack,
  output logic        read_error,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_cut,
  input  logic        word_ready,

  input  logic        slave_clk,
  input  logic        slave_por_n,
  input  logic        slave_rst_n,
  output logic        store_valid,
  output logic [20:0] store_first_record,
  output logic [15:0] store_count,
  input  logic        store_ack,
  input  logic        store_error,
  input  logic        store_word_valid,
  input  logic [31:0] store_word_data,
  input  logic        store_word_last,
  output logic        store_word_ready
);

  localparam int COUNT_BITS = $clog2(TIMEOUT);

  // word FIFO, each word tagged with the request toggle of its read
  logic        fifo_write_ready;
  logic        fifo_valid;
  logic [33:0] fifo_word;
  logic        fifo_ready;
  logic        fifo_flush;
  logic        stream_tag;

  // a usb reset leaves the words in the FIFO, and the master end drops the
  // words of the read that it abandoned
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(34), .DEPTH(DEPTH)) word_fifo (
    .write_clk(slave_clk),
    .write_rst_n(slave_rst_n),
    .write_valid(store_word_valid),
    .write_data({stream_tag, store_word_last, store_word_data}),
    .write_ready(fifo_write_ready),
    .write_flush(),
    .read_clk(master_clk),
    .read_rst_n(master_por_n),
    .read_valid(fifo_valid),
    .read_data(fifo_word),
    .read_ready(fifo_ready),
    .read_level(),
    .read_flush(fifo_flush)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign store_word_ready = fifo_write_ready;

  // master end
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_synced;
  logic        pending;
  logic        discard;
  logic        abandoned;
  logic        flushed;
  logic        streaming;
  logic        accept;
  logic        finish;
  logic        answer_error;
  logic        current;
  logic        pop;
  logic        master_view_n;

  lib_reset_view master_reset (.clk(master_clk), .por_n(master_por_n), .rst_n(master_rst_n), .rst_view_n(master_view_n));
  lib_sync2 ack_sync (.clk(master_clk), .rst_n(master_por_n), .d(ack_toggle), .q(ack_synced));

  assign accept = read_valid && master_view_n && !pending && !streaming && !read_ack;
  assign finish = pending && ack_synced == request_toggle;

  // words of an abandoned or earlier read are popped and dropped here
  assign current = fifo_word[33] == request_toggle && !abandoned;
  assign word_valid = fifo_valid && current && streaming;
  assign word_data = fifo_word[31:0];
  assign pop = word_valid && word_ready;
  assign fifo_ready = pop || !current;

  always_ff @(posedge master_clk or negedge master_por_n)
    if (!master_por_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
      discard <= 1'b0;
      abandoned <= 1'b0;
      flushed <= 1'b0;
      streaming <= 1'b0;
      store_first_record <= '0;
      store_count <= '0;
      read_ack <= 1'b0;
      read_error <= 1'b0;
      word_cut <= 1'b0;
    end else begin
      read_ack <= 1'b0;
      word_cut <= 1'b0;

      if (accept) begin
        store_first_record <= read_first_record;
        store_count <= read_count;
        request_toggle <= !request_toggle;
        pending <= 1'b1;
        abandoned <= 1'b0;
        flushed <= 1'b0;
      end

      // A FIFO clear after the request was sent means that a reset has cut
      // the read, and the bridge pads the rest of its answer.
      if ((pending || streaming) && fifo_flush) flushed <= 1'b1;

      if (finish) begin
        pending <= 1'b0;
        discard <= 1'b0;
        read_ack <= !discard && master_view_n;
        read_error <= answer_error;
        streaming <= !discard && master_view_n && !answer_error;
      end

      if (streaming && (flushed || fifo_flush)) begin
        streaming <= 1'b0;
        word_cut <= 1'b1;
      end else if (pop && fifo_word[32]) begin
        streaming <= 1'b0;
      end

      if (!master_view_n) begin
        if (pending) discard <= 1'b1;
        if (pending || streaming) abandoned <= 1'b1;
        streaming <= 1'b0;
      end
    end

  // slave end
  // A request waits while the words of an earlier read still leave trace_store,
  // which only happens after a USB reset has abandoned that read.
  logic                  request_synced;
  logic                  issued;
  logic                  draining;
  logic [COUNT_BITS-1:0] wait_count;
  logic                  slave_view_n;

  lib_reset_view slave_reset (.clk(slave_clk), .por_n(slave_por_n), .rst_n(slave_rst_n), .rst_view_n(slave_view_n));
  lib_sync2 request_sync (.clk(slave_clk), .rst_n(slave_por_n), .d(request_toggle), .q(request_synced));

  always_ff @(posedge slave_clk or negedge slave_por_n)
    if (!slave_por_n) begin
      ack_toggle <= 1'b0;
      issued <= 1'b0;
      draining <= 1'b0;
      stream_tag <= 1'b0;
      wait_count <= '0;
      store_valid <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      if (store_word_valid && store_word_ready && store_word_last) draining <= 1'b0;

      if (issued) begin
        wait_count <= wait_count + 1'b1;
        if (store_ack || !slave_view_n || wait_count == COUNT_BITS'(TIMEOUT - 1)) begin
          issued <= 1'b0;
          store_valid <= 1'b0;
          answer_error <= !store_ack || store_error;
          draining <= store_ack && !store_error;
          stream_tag <= request_synced;
          ack_toggle <= !ack_toggle;
        end
      end else if (request_synced != ack_toggle && !draining) begin
        if (slave_view_n) begin
          issued <= 1'b1;
          store_valid <= 1'b1;
          wait_count <= '0;
        end else begin
          answer_error <= 1'b1;
          ack_toggle <= !ack_toggle;
        end
      end

      // a reset of the sdram domain ends the read inside trace_store
      if (!slave_view_n) draining <= 1'b0;
    end

endmodule
