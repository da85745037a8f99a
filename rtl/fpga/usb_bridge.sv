module usb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // synchronous FIFO of the bridge chip, through the pin flops in fpga_top:
  // the pins as sampled at the last edge, and the pins for the next edge
  input  logic [7:0]  data_sample,
  input  logic        rxf_sample,
  input  logic        txe_sample,
  output logic [7:0]  data_next,
  output logic        release_next,
  output logic        rd_next,
  output logic        wr_next,
  output logic        oe_next,
  output logic        siwu_n,

  // register requests
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,

  // trace reads
  output logic        read_valid,
  output logic [20:0] read_first_record,
  output logic [15:0] read_count,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_cut,
  output logic        word_ready,

  // answer to a write of the USB reset bit sent, so the reset may start
  output logic        reset_ready
);

  localparam logic [7:0] REQUEST_START = 8'hA5;
  localparam logic [7:0] ANSWER_START = 8'h5A;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_TRACE = 8'h03;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_ERROR = 8'h01;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h02;

  localparam logic [15:0] ADDRESS_DOMAIN_RESET = 16'h0100;
  localparam int USB_RESET_BIT = 13;

  typedef enum logic [2:0] {RECEIVE, REQUEST, TURNAROUND, ANSWER, STREAM, HOLD} state_t;

  state_t      state;
  logic [2:0]  position;
  logic [7:0]  command;
  logic [55:0] answer;
  logic [2:0]  answer_left;
  logic        stream_after;
  logic        hold_after;

  // trace stream, four bytes per word, least significant byte first
  logic [31:0] stream_word;
  logic [2:0]  stream_bytes;
  logic [17:0] words_left;
  logic        padding;
  logic        word_needed;
  logic        word_taken;

  // the two bytes offered last, held until the bridge has taken them
  logic [7:0]  held_first;
  logic [7:0]  held_second;
  logic [1:0]  held_count;
  logic [1:0]  offered_count;
  logic        ignore_outcome;

  // strobes as driven for the next edge, and as they were at the edge that
  // the input flops last sampled
  logic        reading;
  logic        enabled;
  logic        writing;
  logic        driving;
  logic        read_at_sample;
  logic        write_at_sample;

  // next state
  state_t      state_next;
  logic [2:0]  position_next;
  logic [7:0]  command_next;
  logic        req_valid_next;
  logic        req_write_next;
  logic [15:0] req_address_next;
  logic [31:0] req_wdata_next;
  logic        read_valid_next;
  logic [55:0] answer_next;
  logic [2:0]  answer_left_next;
  logic        stream_after_next;
  logic        hold_after_next;
  logic [31:0] stream_word_next;
  logic [2:0]  stream_bytes_next;
  logic [17:0] words_left_next;
  logic        padding_next;
  logic        read_next;
  logic        enable_next;
  logic        write_next;
  logic        driving_next;
  logic [7:0]  held_first_next;
  logic [7:0]  held_second_next;
  logic [1:0]  held_count_next;
  logic [1:0]  offered_count_next;
  logic        ignore_next;

  logic        taken;
  logic        sent;
  logic        refused;
  logic        source_valid;
  logic [7:0]  source_byte;
  logic        take;
  logic        offer;
  logic        answer_entry;
  logic [7:0]  offer_byte;
  logic        known;
  logic        complete;
  logic [3:0]  bytes_owed;

  assign siwu_n = 1'b1;
  assign reset_ready = state == HOLD;
  assign rd_next = read_next;
  assign wr_next = write_next;
  assign oe_next = enable_next;
  assign data_next = offer_byte;
  assign release_next = !driving_next;

  // the five argument bytes of a trace read are parsed into the address and
  // data registers, so the first record is {address, wdata[23:16]}
  assign read_first_record = {req_address[12:0], req_wdata[23:16]};
  assign read_count = req_wdata[15:0];

  // transfers at the sampled edge, a byte read with RD# and RXF# low and a
  // byte written with WR# and TXE# low
  assign taken = read_at_sample && !rxf_sample;
  assign sent = write_at_sample && !ignore_outcome && !txe_sample;
  assign refused = write_at_sample && !ignore_outcome && txe_sample;
  assign known = data_sample == COMMAND_WRITE || data_sample == COMMAND_READ || data_sample == COMMAND_TRACE;

  always_comb begin
    complete = 1'b0;
    if (state == RECEIVE && taken)
      case (position)
        3'd1: complete = !known;
        3'd3: complete = command == COMMAND_READ;
        3'd6: complete = command == COMMAND_TRACE;
        3'd7: complete = 1'b1;
        default: complete = 1'b0;
      endcase
  end

  // the bytes that the request still certainly holds from position_next on,
  // which RD# never asks beyond, so that no byte of a later request is read
  // before this one is answered
  always_comb
    if (position_next == 3'd0) bytes_owed = 4'd2;
    else if (position_next == 3'd1) bytes_owed = 4'd1;
    else
      case (command_next)
        COMMAND_WRITE: bytes_owed = 4'd8 - 4'(position_next);
        COMMAND_READ: bytes_owed = 4'd4 - 4'(position_next);
        default: bytes_owed = 4'd7 - 4'(position_next);
      endcase

  // offers to the bridge
  // The input flops show TXE# one cycle late, so a byte is offered while the
  // outcome of the byte before is still open, but only after an edge with TXE#
  // low. The bridge is assumed to hold TXE# high for at least two edges (I/O
  // timing, USB bridge), so when it refuses a byte it refuses the one in flight
  // after it too. That outcome is ignored, the refused byte is offered again
  // alone, and the last two offered bytes are held until the bridge takes them,
  // so that no byte overtakes another.
  always_comb begin
    source_valid = 1'b0;
    source_byte = answer[55:48];
    if (state == ANSWER) source_valid = answer_left != '0;
    if (state == STREAM) begin
      source_valid = stream_bytes != '0;
      source_byte = stream_word[7:0];
    end
  end

  // the first byte of an answer is offered on the edge that starts it
  assign answer_entry = state == TURNAROUND || (state == REQUEST && (read_valid ? read_ack : resp_valid));

  always_comb begin
    held_first_next = held_first;
    held_second_next = held_second;
    held_count_next = held_count;
    offered_count_next = offered_count;
    ignore_next = 1'b0;
    take = 1'b0;
    offer = 1'b0;
    offer_byte = held_first;

    if (sent) begin
      held_first_next = held_second;
      held_count_next = held_count - 1'b1;
      offered_count_next = offered_count - 1'b1;
    end
    if (refused) begin
      offered_count_next = '0;
      ignore_next = writing;
    end

    if (answer_entry) begin
      offer = 1'b1;
      offer_byte = ANSWER_START;
      held_first_next = ANSWER_START;
      held_count_next = 2'd1;
      offered_count_next = 2'd1;
    end else if ((state == ANSWER || state == STREAM) && (!writing || !txe_sample)) begin
      if (offered_count_next < held_count_next) begin
        offer = 1'b1;
        offer_byte = offered_count_next == '0 ? held_first_next : held_second_next;
        offered_count_next = offered_count_next + 1'b1;
      end else if (source_valid && held_count_next != 2'd2) begin
        offer = 1'b1;
        take = 1'b1;
        offer_byte = source_byte;
        if (held_count_next == '0) held_first_next = source_byte;
        else held_second_next = source_byte;
        held_count_next = held_count_next + 1'b1;
        offered_count_next = offered_count_next + 1'b1;
      end
    end
  end

  // trace words are fetched as the last byte of the word before is offered
  assign word_needed = state == STREAM && words_left != '0 && (stream_bytes == '0 || (stream_bytes == 3'd1 && take));
  assign word_ready = word_needed && !padding;
  assign word_taken = word_needed && (padding || word_valid);

  always_comb begin
    state_next = state;
    position_next = position;
    command_next = command;
    req_valid_next = req_valid;
    req_write_next = req_write;
    req_address_next = req_address;
    req_wdata_next = req_wdata;
    read_valid_next = read_valid;
    answer_next = answer;
    answer_left_next = answer_left;
    stream_after_next = stream_after;
    hold_after_next = hold_after;
    stream_word_next = stream_word;
    stream_bytes_next = stream_bytes;
    words_left_next = words_left;
    padding_next = padding;
    read_next = !reading;
    enable_next = !enabled;
    write_next = !writing;
    driving_next = driving;

    case (state)
      RECEIVE: begin
        if (taken) begin
          position_next = position + 1'b1;
          if (position == 3'd0 && data_sample != REQUEST_START) position_next = '0;
          if (position == 3'd1) command_next = data_sample;
          if (position == 3'd2 || position == 3'd3) req_address_next = {req_address[7:0], data_sample};
          if (position >= 3'd4) req_wdata_next = {req_wdata[23:0], data_sample};
        end

        // OE# leads RD# by one cycle, and RD# stays low while a byte of the
        // request is owed beyond the one that may be in flight
        if (complete) begin
          enable_next = 1'b1;
          read_next = 1'b1;
          position_next = '0;
          if (position == 3'd1) begin
            state_next = TURNAROUND;
            answer_next = {ANSWER_START, data_sample, STATUS_UNKNOWN, 32'h0};
            answer_left_next = 3'd3;
          end else if (command == COMMAND_TRACE && req_address[15:13] != '0) begin
            state_next = TURNAROUND;
            answer_next = {ANSWER_START, COMMAND_TRACE, STATUS_ERROR, 32'h0};
            answer_left_next = 3'd3;
          end else begin
            state_next = REQUEST;
            req_valid_next = command != COMMAND_TRACE;
            req_write_next = command == COMMAND_WRITE;
            read_valid_next = command == COMMAND_TRACE;
          end
        end else if (rxf_sample) begin
          enable_next = 1'b1;
          read_next = 1'b1;
        end else begin
          enable_next = 1'b0;
          read_next = !enabled || bytes_owed <= 4'(reading);
        end
      end

      REQUEST:
        if (read_valid) begin
          if (read_ack) begin
            read_valid_next = 1'b0;
            state_next = ANSWER;
            driving_next = 1'b1;
            answer_next = {COMMAND_TRACE, read_error ? STATUS_ERROR : STATUS_OK, 40'h0};
            answer_left_next = 3'd2;
            stream_after_next = !read_error;
            words_left_next = {read_count, 2'b00};
            padding_next = 1'b0;
          end
        end else if (resp_valid) begin
          req_valid_next = 1'b0;
          state_next = ANSWER;
          driving_next = 1'b1;
          if (req_write) begin
            answer_next = {COMMAND_WRITE, resp_error ? STATUS_ERROR : STATUS_OK, 40'h0};
            answer_left_next = 3'd2;
            hold_after_next = !resp_error && req_address == ADDRESS_DOMAIN_RESET && req_wdata[USB_RESET_BIT];
          end else begin
            answer_next = {COMMAND_READ, resp_error ? STATUS_ERROR : STATUS_OK, resp_error ? 32'h0 : resp_rdata, 8'h0};
            answer_left_next = 3'd6;
          end
        end

      TURNAROUND: begin
        state_next = ANSWER;
        driving_next = 1'b1;
        answer_next = {answer[47:0], 8'h00};
        answer_left_next = answer_left - 1'b1;
      end

      // the answer ends once the bridge has taken its last byte
      ANSWER: begin
        if (take) begin
          answer_next = {answer[47:0], 8'h00};
          answer_left_next = answer_left - 1'b1;
        end
        if (!source_valid && held_count_next == '0) begin
          stream_after_next = 1'b0;
          if (stream_after) begin
            state_next = STREAM;
            stream_bytes_next = '0;
          end else if (hold_after) begin
            state_next = HOLD;
            driving_next = 1'b0;
          end else begin
            state_next = RECEIVE;
            driving_next = 1'b0;
          end
        end
      end

      // the reset controller starts the USB reset once it sees this state,
      // and no byte of a later request is read before the reset
      HOLD: ;

      default: begin
        if (take) begin
          stream_word_next = {8'h00, stream_word[31:8]};
          stream_bytes_next = stream_bytes - 1'b1;
        end
        if (word_taken) begin
          stream_word_next = padding ? '1 : word_data;
          stream_bytes_next = 3'd4;
          words_left_next = words_left - 1'b1;
        end
        if (!source_valid && words_left == '0 && held_count_next == '0) begin
          state_next = RECEIVE;
          driving_next = 1'b0;
        end
      end
    endcase

    // WR# is low on every edge that is offered a byte
    if (answer_entry || state == ANSWER || state == STREAM) write_next = !offer;

    // a read cut by a reset is completed with 0xFF bytes, which no record
    // can end with because bit 127 is always zero
    if (word_cut) padding_next = 1'b1;
  end

  // The state flops are kept, since synthesis would otherwise merge the copy
  // of a strobe here, even an inverted one, with its pin flop in fpga_top, and
  // a merged flop fits no I/O cell.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= RECEIVE;
      position <= '0;
      command <= '0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
      req_wdata <= '0;
      read_valid <= 1'b0;
      answer <= '0;
      answer_left <= '0;
      stream_after <= 1'b0;
      hold_after <= 1'b0;
      stream_word <= '0;
      stream_bytes <= '0;
      words_left <= '0;
      padding <= 1'b0;
      reading <= 1'b0;
      enabled <= 1'b0;
      writing <= 1'b0;
      driving <= 1'b0;
      read_at_sample <= 1'b0;
      write_at_sample <= 1'b0;
      held_first <= '0;
      held_second <= '0;
      held_count <= '0;
      offered_count <= '0;
      ignore_outcome <= 1'b0;
    end else begin
      state <= state_next;
      position <= position_next;
      command <= command_next;
      req_valid <= req_valid_next;
      req_write <= req_write_next;
      req_address <= req_address_next;
      req_wdata <= req_wdata_next;
      read_valid <= read_valid_next;
      answer <= answer_next;
      answer_left <= answer_left_next;
      stream_after <= stream_after_next;
      hold_after <= hold_after_next;
      stream_word <= stream_word_next;
      stream_bytes <= stream_bytes_next;
      words_left <= words_left_next;
      padding <= padding_next;
      reading <= !read_next;
      enabled <= !enable_next;
      writing <= !write_next;
      driving <= driving_next;
      read_at_sample <= reading;
      write_at_sample <= writing;
      held_first <= held_first_next;
      held_second <= held_second_next;
      held_count <= held_count_next;
      offered_count <= offered_count_next;
      ignore_outcome <= ignore_next;
    end

endmodule
