module scheduler
  import shaper_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // frame commits, at most one per cycle
  input  logic                   commit_valid,
  input  commit_t                commit,
  output logic                   response_valid,
  output logic                   response_accept,
  output logic [1:0]             response_ingress,

  // link lists, read in cycle k + 3 with data in k + 4
  output logic                   link_read_valid,
  output logic [CELL_BITS-1:0]   link_read_cell,
  input  link_entry_t            link_in_data,
  input  link_entry_t            link_out_data,
  output logic                   link_out_write,
  output logic [CELL_BITS-1:0]   link_out_write_cell,
  output link_entry_t            link_out_write_data,

  // picked cells to the cell reader
  output logic                   pick_valid,
  output pick_t                  pick,
  input  logic [1:0]             reader_waiting,

  // transmit side and credits
  input  logic                   tx_ready,
  input  logic                   tx_flush,
  input  logic                   reader_sent,
  input  logic                   credit_valid,
  input  credit_message_t        credit_message,
  input  logic                   credit_tick,

  // registers at base 0x1000 + 0x100 * PORT
  input  logic                   reg_valid,
  input  logic                   reg_table_write,
  input  logic                   reg_write,
  input  logic [7:0]             reg_offset,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,

  // trace and events for the statistics
  output logic                   trace_valid,
  output trace_record_t          trace_record,
  output logic                   event_resync,
  output logic                   event_halt,
  output logic                   event_restart,
  output logic [15:0]            restart_cells,
  output logic                   event_committed_pick,

  // halt state for the PAUSE requests
  output logic                   port_halted
);

  localparam logic [1:0] PHASE = 2'(PORT);
  localparam int BUCKET_WIDTH = 72;
  localparam int QUEUE_WORD_WIDTH = $bits(descriptor_t) + 1;
  localparam logic [7:0] COMMITTED_GROUP = CAL_COMMITTED_BASE[10:3];

  typedef struct packed {
    logic        head_first;
    descriptor_t descriptor;
  } queue_word_t;

  typedef struct packed {
    logic [CAP_BITS-1:0]       cap;
    logic [INCREMENT_BITS-1:0] increment;
  } rate_t;

  typedef enum logic [1:0] {
    TABLE_NONE,
    TABLE_BUCKET,
    TABLE_CALENDAR,
    TABLE_DESCRIPTOR
  } table_operation_t;

  function automatic logic [TOKEN_BITS-1:0] refill(input logic [TOKEN_BITS-1:0] tokens,
                                                   input logic [INCREMENT_BITS-1:0] increment,
                                                   input logic [CAP_BITS-1:0] cap);
    logic [TOKEN_BITS:0]   sum;
    logic [TOKEN_BITS-1:0] ceiling;
    sum = {1'b0, tokens} + (TOKEN_BITS + 1)'(increment);
    ceiling = {cap, FRAC_BITS'(0)};
    refill = sum > (TOKEN_BITS + 1)'(ceiling) ? ceiling : sum[TOKEN_BITS-1:0];
  endfunction

  // one adder gives the difference and its borrow, because the whole-byte part
  // minus (count_m1 + 1) equals it plus the complement of count_m1. a debit
  // below zero leaves zero tokens, which only a refill to a cap below one cell
  // in the slot of the pick can cause
  function automatic logic [TOKEN_BITS-1:0] debit(input logic [TOKEN_BITS-1:0] tokens,
                                                  input logic [5:0] count_m1);
    localparam int WHOLE = TOKEN_BITS - FRAC_BITS;
    logic [WHOLE:0] difference;
    difference = {1'b0, tokens[TOKEN_BITS-1:FRAC_BITS]} + {1'b0, ~WHOLE'(count_m1)};
    debit = difference[WHOLE] ? {difference[WHOLE-1:0], tokens[FRAC_BITS-1:0]} : '0;
  endfunction

  function automatic logic covers_cell(input logic [TOKEN_BITS-1:0] tokens);
    covers_cell = tokens >= CELL_TOKENS;
  endfunction

  // slot timing
  // Each scheduler keeps its own copy of the core's cycle count, reset with
  // it, because one count would have to reach all four schedulers across the die.
  logic [31:0] cycle;
  logic initialized;
  logic at_k, at_k1, at_k2, at_k3, at_k4, at_k5, at_k6;
  logic calendar_first, calendar_second;
  logic [31:0] slot_cycle;

  assign at_k = initialized && cycle[1:0] == PHASE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cycle <= '0;
    else cycle <= cycle + 32'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      initialized <= 1'b0;
      {at_k1, at_k2, at_k3, at_k4, at_k5, at_k6} <= '0;
      calendar_second <= 1'b0;
      slot_cycle <= '0;
    end else begin
      if (cycle[9:0] == 10'(BUCKET_INIT_CYCLES - 1)) initialized <= 1'b1;
      {at_k1, at_k2, at_k3, at_k4, at_k5, at_k6} <= {at_k, at_k1, at_k2, at_k3, at_k4, at_k5};
      calendar_second <= calendar_first;
      if (at_k) slot_cycle <= cycle;
    end

  // slot 0 reads its calendar entries in cycles 1022 + PORT and 1023 + PORT,
  // inside the bucket initialization for the lower ports
  assign calendar_first = cycle[1:0] == PHASE + 2'd2
                       && (initialized || cycle[9:1] == 9'h1ff);

  // host registers
  logic                      port_enable;
  logic [15:0]               credit_depth;
  logic [15:0]               resync_wait;
  logic [15:0]               stall_timeout;
  logic                      cal_default;
  logic [11:0]               cal_length;
  logic [INCREMENT_BITS-1:0] port_increment;
  logic [CAP_BITS-1:0]       port_cap;
  logic [TOKEN_BITS-1:0]     port_tokens;
  logic [INCREMENT_BITS-1:0] class_increment [CLASSES];
  logic [CAP_BITS-1:0]       class_cap [CLASSES];
  logic [TOKEN_BITS-1:0]     class_tokens [CLASSES];
  logic [10:0]               table_index;
  logic [1:0]                table_select;
  logic [TOKEN_BITS-1:0]     table_data0;
  logic [INCREMENT_BITS-1:0] table_data1;
  logic [27:0]               table_data2;

  // request capture
  logic        busy;
  logic        request_taken;
  logic        early_request;
  logic        write_pending;
  logic [7:0]  write_offset;
  logic [31:0] write_data;
  logic        read_answer;
  logic [31:0] read_data;
  logic        read_failed;
  logic [31:0] read_value;
  logic        read_known;
  logic        host_write;
  logic        table_command;
  logic        command_write;
  logic        write_known;
  logic        refused;
  logic        host_bucket;
  logic        host_committed;
  table_operation_t table_operation;
  table_operation_t command_table;
  table_operation_t table_start;
  logic        table_write;
  logic        table_ack;

  assign request_taken = reg_valid && !busy;

  // before the first slot only PORT_STATUS can be read, and the rest is refused at once
  assign early_request = !initialized && (reg_write || reg_offset != 8'h04);
  assign host_write = write_pending && at_k;

  // credit state
  logic [15:0] sent_count;
  logic [15:0] credit_received;
  logic [15:0] credit_freed;
  logic [7:0]  credit_epoch;
  logic        credit_skip;
  logic        credit_positive;
  logic [1:0]  outstanding;
  logic        halted;
  logic        resyncing;
  logic        clock_lost;
  logic        tx_ready_seen;

  // eligibility and pick
  logic [QUEUES-1:0]        nonempty;
  logic                     nonempty_write;
  logic [QUEUE_BITS-1:0]    nonempty_queue;
  logic                     nonempty_value;
  logic [QUEUES-1:0]        qtok;
  logic [QUEUES-1:0]        qtok_next;
  logic [QUEUES-1:0]        eligible_next;
  logic [QUEUES-1:0]        eligible;
  logic                     bucket_write_request;
  logic [31:0]              exclude_row;
  logic [31:0]              exclude_column;
  // kept as nets, so that synthesis does not merge the register bus decode
  // into every eligibility bit
  (* keep *) logic [31:0]   exclude_row_next;
  (* keep *) logic [31:0]   exclude_column_next;
  logic [CLASSES-1:0][6:0]  rr_pointer;
  logic                     candidate_found;
  logic [2:0]               pick_class;
  logic [6:0]               pick_dest;
  logic                     gate;
  logic [CLASSES-1:0]       class_ok;
  logic                     gate_seen;
  logic                     pick_now;
  logic                     pick_k2, pick_k3, pick_k4, pick_k5;
  logic                     candidate_committed;
  logic                     pick_committed;
  logic [QUEUE_BITS-1:0]    pick_queue;
  logic [15:0]              pick_sequence;

  // calendar entries of the slot
  logic [10:0] entry_first, entry_second;
  logic        ra_is_queue, rb_is_queue;
  logic [10:0] cal_host_rdata;

  assign ra_is_queue = !entry_first[10];
  assign rb_is_queue = !entry_second[10];

  // commit fifo
  commit_t     commit_fifo [4];
  logic [1:0]  fifo_read, fifo_write;
  logic [2:0]  fifo_count;
  logic        commit_held_valid;
  commit_t     commit_held;
  logic        commit_pop;
  logic        commit_k3, commit_k4;
  commit_t     slot_commit;

  // bucket ram
  logic                    bucket_a_enable;
  logic [QUEUE_BITS-1:0]   bucket_a_address;
  // the top 5 bits of the 72-bit word pad the bucket to four 18-bit ram columns
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BUCKET_WIDTH-1:0] bucket_a_rdata;
  logic [BUCKET_WIDTH-1:0] bucket_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    bucket_b_enable;
  logic                    bucket_b_write;
  logic [QUEUE_BITS-1:0]   bucket_b_address;
  bucket_t                 bucket_b_word;
  bucket_t                 bucket_word;
  bucket_t                 bucket_read;
  bucket_t                 host_word;
  bucket_t                 bucket_source;
  bucket_t                 bucket_result;
  logic                    bucket_writes;
  bucket_t                 bucket_written;
  logic [QUEUE_BITS-1:0]   bucket_written_address;
  logic                    bucket_written_valid;
  logic                    bucket_bypass;
  logic [LIMIT_BITS-1:0]   commit_limit;

  // descriptor ram
  logic                        queue_a_enable;
  logic                        queue_a_write;
  logic [QUEUE_BITS-1:0]       queue_a_address;
  logic [QUEUE_WORD_WIDTH-1:0] queue_a_rdata;
  logic                        queue_b_enable;
  logic                        queue_b_write;
  logic [QUEUE_BITS-1:0]       queue_b_address;
  queue_word_t                 queue_b_word;
  logic [QUEUE_WORD_WIDTH-1:0] queue_b_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  queue_word_t                 queue_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        pick_bypass;
  logic                        host_bypass;
  queue_word_t                 picked;
  queue_word_t                 committed;
  queue_word_t                 dequeued, dequeued_held;
  logic                        dequeue_k6;
  logic [QUEUE_BITS-1:0]       dequeue_queue;
  logic                        merge;
  logic [CELL_BITS-1:0]        target_count;
  queue_word_t                 enqueued, enqueued_held;
  queue_word_t                 enqueue_word, enqueue_written;
  link_entry_t                 next_entry;
  logic [CELL_BITS-1:0]        remaining;
  logic [CELL_BITS-1:0]        total;
  logic                        accept;
  logic                        accept_k5;
  logic                        merge_k5;
  logic                        append_held;
  logic [QUEUE_BITS-1:0]       enqueue_queue;
  logic [CELL_BITS-1:0]        append_tail;
  link_entry_t                 append_entry;

  // class, committed and port buckets
  logic [10:0]           refill_entry;
  logic                  class_refill, committed_refill, port_refill;
  logic [2:0]            class_index, class_index_next;
  logic [TOKEN_BITS-1:0] class_selected, committed_selected;
  rate_t                 class_rate_selected, committed_rate_selected;
  logic                  class_write;
  logic [2:0]            class_write_index;
  logic [TOKEN_BITS-1:0] class_write_value;
  logic                  class_increment_write, class_cap_write;
  logic [2:0]            class_rate_index;
  logic [TOKEN_BITS-1:0] refill_tokens;
  rate_t                 refill_rate;
  logic [TOKEN_BITS-1:0] class_refilled, class_debited;
  logic [TOKEN_BITS-1:0] committed_tokens [CLASSES];
  logic [CLASSES-1:0]    committed_ok;
  logic [TOKEN_BITS-1:0] committed_debited, committed_next;
  logic                  committed_update;
  logic                  rate_write;
  logic [2:0]            rate_write_address;
  rate_t                 rate_read;
  logic [TOKEN_BITS-1:0] port_refilled, port_debited;
  logic [TOKEN_BITS-1:0] queue_tokens_after;

  // request capture and read answers
  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (reg_offset)
      8'h00: read_value[0] = port_enable;
      8'h04: read_value[4:0] = {credit_skip, initialized, clock_lost, resyncing, halted};
      8'h08: read_value[15:0] = credit_depth;
      8'h0c: read_value[15:0] = resync_wait;
      8'h10: read_value[15:0] = stall_timeout;
      8'h14: read_value[15:0] = sent_count;
      8'h18: read_value = {credit_freed, credit_received};
      8'h1c: read_value[7:0] = credit_epoch;
      8'h20: read_value[0] = cal_default;
      8'h24: read_value[11:0] = cal_length;
      8'h28: read_value[INCREMENT_BITS-1:0] = port_increment;
      8'h2c: read_value[CAP_BITS-1:0] = port_cap;
      8'h30: read_value[TOKEN_BITS-1:0] = port_tokens;
      8'hc0: read_value[13:0] = {table_select, 1'b0, table_index};
      8'hc4: read_value[TOKEN_BITS-1:0] = table_data0;
      8'hc8: read_value[INCREMENT_BITS-1:0] = table_data1;
      8'hcc: read_value[27:0] = table_data2;
      8'hd0: read_value = '0;
      default:
        if (reg_offset[7] != reg_offset[6] && reg_offset[1:0] == 2'd0)
          case (reg_offset[3:2])
            2'd0: read_value[INCREMENT_BITS-1:0] = class_increment[{reg_offset[7], reg_offset[5:4]}];
            2'd1: read_value[CAP_BITS-1:0] = class_cap[{reg_offset[7], reg_offset[5:4]}];
            2'd2: read_value[TOKEN_BITS-1:0] = class_tokens[{reg_offset[7], reg_offset[5:4]}];
            default: read_known = 1'b0;
          endcase
        else read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      write_pending <= 1'b0;
      write_offset <= '0;
      write_data <= '0;
      read_answer <= 1'b0;
      read_data <= '0;
      read_failed <= 1'b0;
      table_start <= TABLE_NONE;
    end else begin
      read_answer <= request_taken && (!reg_write || refused);
      if (request_taken) begin
        busy <= 1'b1;
        write_pending <= reg_write && !refused;
        write_offset <= reg_offset;
        write_data <= reg_wdata;
        table_start <= command_table;
        read_data <= read_known && !refused ? read_value : '0;
        read_failed <= !read_known || refused;
      end else begin
        if (host_write) write_pending <= 1'b0;
        if (reg_ack) busy <= 1'b0;
      end
    end

  // writes are checked when the request is taken, so a refused one is answered in t + 1
  always_comb begin
    write_known = 1'b1;
    case (reg_offset)
      8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h18, 8'h1c, 8'h20, 8'h28, 8'h2c, 8'h30,
      8'hc0, 8'hc4, 8'hc8, 8'hcc: write_known = 1'b1;
      8'hd0: write_known = command_table != TABLE_NONE;
      8'h24: write_known = reg_wdata >= 32'd2 && reg_wdata <= 32'(CAL_SLOTS_MAX);
      default: write_known = reg_offset[7] != reg_offset[6] && reg_offset[1:0] == 2'd0
                          && reg_offset[3:2] != 2'd3;
    endcase
  end

  always_comb begin
    command_table = TABLE_NONE;
    if (reg_wdata == 32'd1 || reg_wdata == 32'd2)
      case (table_select)
        2'd0: if (!table_index[10] || table_index[10:3] == COMMITTED_GROUP) command_table = TABLE_BUCKET;
        2'd1: if (!table_index[10] && reg_wdata == 32'd1) command_table = TABLE_DESCRIPTOR;
        2'd2: command_table = TABLE_CALENDAR;
        default: command_table = TABLE_NONE;
      endcase
  end

  assign refused = early_request || (reg_write && !write_known);
  assign table_command = write_offset == 8'hd0;
  assign command_write = write_data == 32'd2;
  assign host_bucket = host_write && table_command && table_start == TABLE_BUCKET;
  assign host_committed = host_bucket && table_index[10];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_enable <= 1'b0;
      credit_depth <= 16'd16;
      resync_wait <= 16'd128;
      stall_timeout <= 16'd1024;
      cal_default <= 1'b1;
      cal_length <= 12'(CAL_DEFAULT_LENGTH);
      port_increment <= '0;
      port_cap <= '0;
      table_index <= '0;
      table_select <= '0;
    end else if (host_write) begin
      case (write_offset)
        8'h00: port_enable <= write_data[0];
        8'h08: credit_depth <= write_data[15:0];
        8'h0c: resync_wait <= write_data[15:0];
        8'h10: stall_timeout <= write_data[15:0];
        8'h20: cal_default <= write_data[0];
        8'h24: cal_length <= write_data[11:0];
        8'h28: port_increment <= write_data[INCREMENT_BITS-1:0];
        8'h2c: port_cap <= write_data[CAP_BITS-1:0];
        8'hc0: {table_select, table_index} <= {write_data[13:12], write_data[10:0]};
        default: ;
      endcase
    end

  // class increments and caps
  always_comb begin
    class_increment_write = 1'b0;
    class_cap_write = 1'b0;
    if (host_write)
      case (write_offset)
        8'h00, 8'h08, 8'h0c, 8'h10, 8'h20, 8'h24, 8'h28, 8'h2c, 8'hc0,
        8'h04, 8'h14, 8'h18, 8'h1c, 8'h30, 8'hc4, 8'hc8, 8'hcc, 8'hd0: ;
        default:
          case (write_offset[3:2])
            2'd0: class_increment_write = 1'b1;
            2'd1: class_cap_write = 1'b1;
            default: ;
          endcase
      endcase
  end

  assign class_rate_index = {write_offset[7], write_offset[5:4]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int c = 0; c < CLASSES; c++) begin
        class_increment[c] <= '0;
        class_cap[c] <= '0;
      end
    else begin
      if (class_increment_write) class_increment[class_rate_index] <= write_data[INCREMENT_BITS-1:0];
      if (class_cap_write) class_cap[class_rate_index] <= write_data[CAP_BITS-1:0];
    end

  // table commands
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_operation <= TABLE_NONE;
      table_write <= 1'b0;
    end else if (host_write && table_command) begin
      table_operation <= table_start;
      table_write <= command_write;
    end else if (table_ack) begin
      table_operation <= TABLE_NONE;
    end

  assign table_ack = (at_k1 && table_operation == TABLE_BUCKET)
                  || (at_k2 && table_operation == TABLE_CALENDAR)
                  || (at_k3 && table_operation == TABLE_DESCRIPTOR);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_data0 <= '0;
      table_data1 <= '0;
      table_data2 <= '0;
    end else if (host_write && write_offset == 8'hc4) begin
      table_data0 <= write_data[TOKEN_BITS-1:0];
    end else if (host_write && write_offset == 8'hc8) begin
      table_data1 <= write_data[INCREMENT_BITS-1:0];
    end else if (host_write && write_offset == 8'hcc) begin
      table_data2 <= write_data[27:0];
    end else if (host_committed && !command_write) begin
      table_data0 <= committed_selected;
      table_data1 <= committed_rate_selected.increment;
      table_data2 <= 28'(committed_rate_selected.cap);
    end else if (table_ack && !table_write) begin
      case (table_operation)
        TABLE_BUCKET: if (!table_index[10]) begin
          table_data0 <= bucket_read.tokens;
          table_data1 <= bucket_read.increment;
          table_data2 <= {bucket_read.limit, bucket_read.cap};
        end
        TABLE_CALENDAR: table_data0 <= TOKEN_BITS'(cal_host_rdata);
        TABLE_DESCRIPTOR: begin
          table_data0 <= TOKEN_BITS'(queue_read.descriptor.head);
          table_data1 <= INCREMENT_BITS'(queue_read.descriptor.tail);
          table_data2 <= 28'({queue_read.descriptor.head_last,
                              queue_read.descriptor.head_count_m1,
                              queue_read.descriptor.count});
        end
        default: ;
      endcase
    end

  assign bucket_read = bucket_t'(bucket_b_rdata[$bits(bucket_t)-1:0]);

  assign reg_ack = read_answer || (host_write && !table_command) || table_ack;
  assign reg_rdata = read_answer ? read_data : '0;
  assign reg_error = read_answer && read_failed;

  // credit control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tx_ready_seen <= 1'b0;
    else tx_ready_seen <= tx_ready;

  scheduler_credit credit_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .credit_valid   (credit_valid),
    .credit_message (credit_message),
    .credit_tick    (credit_tick),
    .pick           (pick_now),
    .pick_in_flight (pick_now || pick_k2 || pick_k3),
    .reader_sent    (reader_sent),
    .tx_flush       (tx_flush),
    .reader_waiting (reader_waiting),
    .credit_depth   (credit_depth),
    .resync_wait    (resync_wait),
    .stall_timeout  (stall_timeout),
    .sent_count     (sent_count),
    .received       (credit_received),
    .freed          (credit_freed),
    .epoch          (credit_epoch),
    .skip           (credit_skip),
    .credit_positive(credit_positive),
    .outstanding    (outstanding),
    .halted         (halted),
    .resyncing      (resyncing),
    .clock_lost     (clock_lost),
    .event_resync   (event_resync),
    .event_halt     (event_halt),
    .event_restart  (event_restart),
    .restart_cells  (restart_cells)
  );

  assign port_halted = halted;

  // a queue whose bucket the host writes in cycle k sits out the slot, so the
  // debit never meets tokens the pick did not see. the queue is decoded into
  // row and column masks when the command is taken, to keep the decode out of
  // stage 1. the command itself comes decoded with the request
  // (reg_table_write), because the eligibility and the class ors of every queue
  // wait for the row mask. no other request is taken while the command waits,
  // so the row is clear whenever another request is taken, and table_index
  // cannot change before host_write
  assign bucket_write_request = reg_table_write && table_select == 2'd0 && !table_index[10];

  always_comb begin
    exclude_row_next = exclude_row;
    exclude_column_next = 32'd1 << table_index[4:0];
    if (bucket_write_request && !busy) begin
      exclude_row_next = initialized ? 32'd1 << table_index[9:5] : '0;
    end else if (host_write) begin
      exclude_row_next = '0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else begin
      if (reg_table_write != (reg_valid && reg_write && reg_offset == 8'hd0 && reg_wdata == 32'd2))
        $error("scheduler %0d: reg_table_write differs from the request's decode", PORT);
      if (request_taken && !(bucket_write_request && initialized) && exclude_row != '0)
        $error("scheduler %0d: a request was taken while a bucket write still excluded its queue", PORT);
    end
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      exclude_row <= '0;
      exclude_column <= '0;
    end else begin
      exclude_row <= exclude_row_next;
      exclude_column <= exclude_column_next;
    end

  // eligibility is registered a cycle ahead of stage 1. the nonempty bitmap is
  // written only in k, k + 1 and k + 2 of a slot (its k + 4, k + 5 and k + 2
  // writes), never in k - 1, so the bitmap of k - 1 is the one of k; qtok and
  // the exclusion masks enter at their next values. the register equals the
  // eligibility of the bitmaps in every k, the only cycle in which stage 1 loads
  always_comb
    for (int q = 0; q < QUEUES; q++)
      eligible_next[q] = nonempty[q] && qtok_next[q]
                      && !(exclude_row_next[q / 32] && exclude_column_next[q % 32]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) eligible <= '0;
    else eligible <= eligible_next;

`ifndef SYNTHESIS
  // a bucket write command is refused only before initialization, so the
  // masks above take initialized in place of the whole write check
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else if (request_taken && bucket_write_request && refused != !initialized)
      $error("scheduler %0d: a bucket write command was refused after initialization", PORT);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else if (at_k)
      for (int q = 0; q < QUEUES; q++)
        if (eligible[q] != (nonempty[q] && qtok[q] && !(exclude_row[q / 32] && exclude_column[q % 32])))
          $error("scheduler %0d: registered eligibility of queue %0d differs from the bitmaps in k", PORT, q);
`endif

  // find-first-set, stage 1 in cycle k and stage 2 in k + 1
  for (genvar c = 0; c < CLASSES; c++) begin : class_gate
    assign class_ok[c] = covers_cell(class_tokens[c]);
  end

  scheduler_select select (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (at_k),
    .eligible      (eligible),
    .class_ok      (class_ok),
    .committed_ok  (committed_ok),
    .pointer       (rr_pointer),
    .found         (candidate_found),
    .committed     (candidate_committed),
    .class_id      (pick_class),
    .dest          (pick_dest)
  );

  assign gate = port_enable && !halted && !resyncing && initialized && credit_positive
             && outstanding != 2'(OUTSTANDING_MAX) && tx_ready_seen && covers_cell(port_tokens);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) gate_seen <= 1'b0;
    else if (at_k) gate_seen <= gate;

  assign pick_now = at_k1 && gate_seen && candidate_found;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rr_pointer <= '0;
      pick_queue <= '0;
      pick_committed <= 1'b0;
      pick_sequence <= '0;
      {pick_k2, pick_k3, pick_k4, pick_k5} <= '0;
    end else begin
      {pick_k2, pick_k3, pick_k4, pick_k5} <= {pick_now, pick_k2, pick_k3, pick_k4};
      if (pick_now) begin
        pick_queue <= {pick_class, pick_dest};
        pick_committed <= candidate_committed;
        pick_sequence <= sent_count;
      end

      // the pointer moves in k + 2 from the registered pick, off the search
      // path, and the next stage 1 reads it in k + 4
      if (pick_k2) rr_pointer[pick_queue[QUEUE_BITS-1 -: 3]] <= pick_queue[6:0] + 7'd1;
    end

  // calendar
  scheduler_calendar calendar (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_first  (calendar_first),
    .read_second (calendar_second),
    .use_default (cal_default),
    .length      (cal_length),
    .entry_first (entry_first),
    .entry_second(entry_second),
    .clear       (!initialized),
    .clear_index (cycle[9:0]),
    .host_enable (at_k1 && table_operation == TABLE_CALENDAR),
    .host_write  (table_write),
    .host_index  (table_index),
    .host_wdata  (table_data0[10:0]),
    .host_rdata  (cal_host_rdata)
  );

  // commit fifo, popped in cycle k + 2
  // a commit waits a cycle in flip-flops of its own before it enters the
  // fifo, because it comes from the segmenters across the die. the fifo
  // holds one entry less for that cycle, and a pop takes the held commit
  // when the fifo is empty, so every commit leaves in the same slot as before
  assign commit_pop = at_k2 && (fifo_count != 3'd0 || commit_held_valid);

  always_ff @(posedge clk) begin
    commit_held <= commit;
    if (commit_held_valid) commit_fifo[fifo_write] <= commit_held;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_held_valid <= 1'b0;
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      commit_k3 <= 1'b0;
      commit_k4 <= 1'b0;
      slot_commit <= '0;
    end else begin
      commit_held_valid <= commit_valid;
      if (commit_held_valid) fifo_write <= fifo_write + 2'd1;
      if (commit_pop) begin
        slot_commit <= fifo_count != 3'd0 ? commit_fifo[fifo_read] : commit_held;
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(commit_held_valid) - 3'(commit_pop);
      commit_k3 <= commit_pop;
      commit_k4 <= commit_k3;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (commit_valid && fifo_count + 3'(commit_held_valid) == 3'd4 && !commit_pop)
      $error("scheduler %0d: commit fifo overflow", PORT);
`endif

  // bucket ram port A reads
  always_comb begin
    bucket_a_enable = 1'b0;
    bucket_a_address = '0;
    if (at_k) begin
      bucket_a_enable = ra_is_queue;
      bucket_a_address = entry_first[QUEUE_BITS-1:0];
    end else if (at_k1) begin
      bucket_a_enable = rb_is_queue;
      bucket_a_address = entry_second[QUEUE_BITS-1:0];
    end else if (at_k2) begin
      bucket_a_enable = pick_k2;
      bucket_a_address = pick_queue;
    end else if (at_k3) begin
      bucket_a_enable = commit_k3;
      bucket_a_address = slot_commit.queue;
    end
  end

  // a read that meets a write on port B takes the written word
  assign bucket_word = bucket_t'(bucket_a_rdata[$bits(bucket_t)-1:0]);
  assign bucket_source = bucket_bypass ? bucket_written : bucket_word;
  assign commit_limit = bucket_source.limit;

  // refill RA in k + 1 and RB in k + 2, debit D in k + 3
  always_comb begin
    bucket_result = bucket_source;
    if (at_k3) bucket_result.tokens = debit(bucket_source.tokens, picked.descriptor.head_count_m1);
    else bucket_result.tokens = refill(bucket_source.tokens, bucket_source.increment, bucket_source.cap);
  end

  assign host_word = {table_data2[27:17], table_data2[16:0], table_data1, table_data0};

  // bucket ram port B writes
  always_comb begin
    bucket_b_enable = 1'b0;
    bucket_b_write = 1'b1;
    bucket_b_address = '0;
    bucket_b_word = bucket_result;
    if (!initialized) begin
      bucket_b_enable = 1'b1;
      bucket_b_address = cycle[QUEUE_BITS-1:0];
      bucket_b_word = {{LIMIT_BITS{1'b1}}, {$bits(bucket_t) - LIMIT_BITS{1'b0}}};
    end else if (at_k) begin
      bucket_b_enable = host_bucket && !table_index[10];
      bucket_b_write = command_write;
      bucket_b_address = table_index[QUEUE_BITS-1:0];
      bucket_b_word = host_word;
    end else if (at_k1) begin
      bucket_b_enable = ra_is_queue;
      bucket_b_address = entry_first[QUEUE_BITS-1:0];
    end else if (at_k2) begin
      bucket_b_enable = rb_is_queue;
      bucket_b_address = entry_second[QUEUE_BITS-1:0];
    end else if (at_k3) begin
      bucket_b_enable = pick_k3;
      bucket_b_address = pick_queue;
    end
  end

  lib_ram_2rw #(
    .WIDTH(BUCKET_WIDTH),
    .DEPTH(QUEUES)
  ) bucket_ram (
    .clk      (clk),
    .a_enable (bucket_a_enable),
    .a_write  (1'b0),
    .a_address(bucket_a_address),
    .a_wdata  ('0),
    .a_rdata  (bucket_a_rdata),
    .b_enable (bucket_b_enable),
    .b_write  (bucket_b_write),
    .b_address(bucket_b_address),
    .b_wdata  (BUCKET_WIDTH'(bucket_b_word)),
    .b_rdata  (bucket_b_rdata)
  );

  assign bucket_writes = bucket_b_enable && bucket_b_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bucket_written <= '0;
      bucket_written_address <= '0;
      bucket_written_valid <= 1'b0;
      bucket_bypass <= 1'b0;
    end else begin
      bucket_written <= bucket_b_word;
      bucket_written_address <= bucket_b_address;
      bucket_written_valid <= bucket_writes;
      bucket_bypass <= bucket_a_enable && bucket_writes && bucket_a_address == bucket_b_address;
    end

  assign queue_tokens_after = bucket_written.tokens;

  // qtok follows each port B write one cycle late, to keep the compare off the
  // ram-to-ram path. writes in k to k + 2 still reach S(m + 1), and the debit
  // in k + 3 reaches S(m + 2), which is harmless because its queue cannot be
  // picked in slot m + 1
  always_comb begin
    qtok_next = qtok;
    if (bucket_written_valid) qtok_next[bucket_written_address] = covers_cell(bucket_written.tokens);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) qtok <= '0;
    else qtok <= qtok_next;

  // class, committed and port buckets, same order H, RA, RB, D
  assign refill_entry = at_k1 ? entry_first : entry_second;
  assign class_refill = (at_k1 || at_k2) && refill_entry[10:3] == CAL_CLASS_BASE[10:3];
  assign port_refill = (at_k1 || at_k2) && refill_entry == CAL_PORT;

  // the class of each cycle is registered a cycle ahead: the table command's
  // in k, the refills' in k + 1 and k + 2 and the pick's in k + 3
  always_comb
    if (calendar_second) class_index_next = table_index[2:0];
    else if (at_k) class_index_next = entry_first[2:0];
    else if (at_k1) class_index_next = entry_second[2:0];
    else if (at_k2) class_index_next = pick_queue[QUEUE_BITS-1 -: 3];
    else class_index_next = class_index;

  // the committed refill is registered a cycle ahead too. entry_first holds
  // from k to k + 1 and entry_second from k + 1 to k + 2
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      class_index <= '0;
      committed_refill <= 1'b0;
    end else begin
      class_index <= class_index_next;
      committed_refill <= (at_k && entry_first[10:3] == COMMITTED_GROUP)
                       || (at_k1 && entry_second[10:3] == COMMITTED_GROUP);
    end

  // the tokens and rates of the class are selected a cycle ahead as well, so
  // the 8:1 multiplexers stay off the refill. a write to the selected class
  // in the same cycle is taken over, which keeps each selection equal to its
  // entry in every cycle
  always_comb begin
    class_write = 1'b0;
    class_write_index = class_index;
    class_write_value = class_refill ? class_refilled : class_debited;
    if (host_write && write_offset[7] != write_offset[6] && write_offset[3:2] == 2'd2) begin
      class_write = 1'b1;
      class_write_index = {write_offset[7], write_offset[5:4]};
      class_write_value = write_data[TOKEN_BITS-1:0];
    end else if (class_refill || (at_k3 && pick_k3)) begin
      class_write = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      class_selected <= '0;
      committed_selected <= '0;
      class_rate_selected <= '0;
      committed_rate_selected <= '0;
    end else begin
      class_selected <= class_write && class_write_index == class_index_next
                      ? class_write_value : class_tokens[class_index_next];
      committed_selected <= committed_update && class_index == class_index_next
                          ? committed_next : committed_tokens[class_index_next];
      class_rate_selected.increment <= class_increment_write && class_rate_index == class_index_next
                                     ? write_data[INCREMENT_BITS-1:0] : class_increment[class_index_next];
      class_rate_selected.cap <= class_cap_write && class_rate_index == class_index_next
                               ? write_data[CAP_BITS-1:0] : class_cap[class_index_next];
      committed_rate_selected <= rate_write && rate_write_address == class_index_next
                               ? {table_data2[CAP_BITS-1:0], table_data1} : rate_read;
    end

  // one refill for class and committed buckets
  assign refill_tokens = committed_refill ? committed_selected : class_selected;
  assign refill_rate = committed_refill ? committed_rate_selected : class_rate_selected;
  assign class_refilled = refill(refill_tokens, refill_rate.increment, refill_rate.cap);
  assign class_debited = debit(class_selected, picked.descriptor.head_count_m1);
  assign committed_debited = debit(committed_selected, picked.descriptor.head_count_m1);
  assign port_refilled = refill(port_tokens, port_increment, port_cap);
  assign port_debited = debit(port_tokens, picked.descriptor.head_count_m1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) class_tokens[c] <= '0;
      port_tokens <= '0;
    end else begin
      if (host_write && write_offset == 8'h30)
        port_tokens <= write_data[TOKEN_BITS-1:0];
      else if (port_refill)
        port_tokens <= port_refilled;
      else if (at_k3 && pick_k3)
        port_tokens <= port_debited;

      if (class_write) class_tokens[class_write_index] <= class_write_value;
    end

  // committed tokens, written by the table command in k, the refills and a
  // committed pick in k + 3
  assign committed_update = (host_committed && command_write) || committed_refill
                         || (at_k3 && pick_k3 && pick_committed);

  always_comb
    if (at_k) committed_next = table_data0;
    else if (at_k3) committed_next = committed_debited;
    else committed_next = class_refilled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) for (int c = 0; c < CLASSES; c++) committed_tokens[c] <= '0;
    else if (committed_update) committed_tokens[class_index] <= committed_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else begin
      if (committed_refill != ((at_k1 || at_k2) && refill_entry[10:3] == COMMITTED_GROUP))
        $error("scheduler %0d: the registered committed refill differs from the entry", PORT);
      if (class_selected != class_tokens[class_index] || committed_selected != committed_tokens[class_index]
          || class_rate_selected != {class_cap[class_index], class_increment[class_index]})
        $error("scheduler %0d: a selected class bucket differs from its entry", PORT);
      if (initialized && committed_rate_selected != committed_rates.memory[class_index])
        $error("scheduler %0d: the selected committed rate differs from its entry", PORT);
    end
`endif

  // the whole bytes above 63 are tested bit by bit, which takes a few LUT4
  // where the compare of covers_cell becomes a carry chain
  for (genvar c = 0; c < CLASSES; c++) begin : committed_gate
    assign committed_ok[c] = |committed_tokens[c][TOKEN_BITS-1:FRAC_BITS+6];
  end

  // committed increments and caps
  // the clear in cycles 0 to 7 writes the table data registers, which keep
  // their reset value of zero because every write is refused until initialized
  assign rate_write = initialized ? host_committed && command_write : cycle[9:3] == '0;
  assign rate_write_address = initialized ? table_index[2:0] : cycle[2:0];

  lib_register_file #(
    .WIDTH($bits(rate_t)),
    .DEPTH(CLASSES)
  ) committed_rates (
    .clk          (clk),
    .write_enable (rate_write),
    .write_address(rate_write_address),
    .write_data   ({table_data2[CAP_BITS-1:0], table_data1}),
    .read_address (class_index_next),
    .read_data    (rate_read)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rate_write && !initialized && {table_data2[CAP_BITS-1:0], table_data1} != '0)
      $error("scheduler %0d: the committed rates were not cleared in initialization", PORT);
`endif

  // descriptor ram port A
  // the pick is read in k + 1 straight from the search, so the head cell
  // leaves the scheduler from a register in k + 3. the dequeue of the slot
  // before is written in k + 2, where port A is free
  always_comb begin
    queue_a_enable = 1'b0;
    queue_a_write = 1'b0;
    queue_a_address = slot_commit.queue;
    if (at_k1) begin
      queue_a_enable = pick_now;
      queue_a_address = {pick_class, pick_dest};
    end else if (at_k6) begin
      queue_a_enable = dequeue_k6;
      queue_a_write = 1'b1;
      queue_a_address = dequeue_queue;
    end else if (at_k3) begin
      queue_a_enable = commit_k3;
    end
  end

  // descriptor ram port B
  always_comb begin
    queue_b_enable = 1'b0;
    queue_b_write = 1'b0;
    queue_b_address = table_index[QUEUE_BITS-1:0];
    queue_b_word = enqueue_word;
    if (!initialized) begin
      queue_b_enable = 1'b1;
      queue_b_write = 1'b1;
      queue_b_address = cycle[QUEUE_BITS-1:0];
      queue_b_word = '0;
    end else if (at_k5) begin
      queue_b_enable = accept_k5;
      queue_b_write = 1'b1;
      queue_b_address = enqueue_queue;
    end else if (at_k2) begin
      queue_b_enable = table_operation == TABLE_DESCRIPTOR;
    end
  end

  lib_ram_2rw #(
    .WIDTH(QUEUE_WORD_WIDTH),
    .DEPTH(QUEUES)
  ) descriptor_ram (
    .clk      (clk),
    .a_enable (queue_a_enable),
    .a_write  (queue_a_write),
    .a_address(queue_a_address),
    .a_wdata  (dequeued_held),
    .a_rdata  (queue_a_rdata),
    .b_enable (queue_b_enable),
    .b_write  (queue_b_write),
    .b_address(queue_b_address),
    .b_wdata  (queue_b_word),
    .b_rdata  (queue_b_rdata)
  );

  // bypasses around the ram
  // the pick read in k + 1 can meet the enqueue of the slot before on port B,
  // and a host read in k + 2 can meet the dequeue of the slot before on port A
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pick_bypass <= 1'b0;
      host_bypass <= 1'b0;
      enqueue_written <= '0;
    end else begin
      pick_bypass <= queue_a_enable && !queue_a_write && queue_b_enable && queue_b_write
                  && queue_a_address == queue_b_address;
      host_bypass <= queue_b_enable && !queue_b_write && queue_a_enable && queue_a_write
                  && queue_a_address == queue_b_address;
      if (queue_b_enable && queue_b_write) enqueue_written <= queue_b_word;
    end

  assign queue_read = host_bypass ? dequeued_held : queue_word_t'(queue_b_rdata);
  assign committed = queue_word_t'(queue_a_rdata);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) picked <= '0;
    else if (at_k2 && pick_k2) picked <= pick_bypass ? enqueue_written : queue_word_t'(queue_a_rdata);

  // pick record and link list read in k + 3. the epoch in use changes only
  // when no picked cell is outstanding, so it is still that of the pick. the
  // valid leaves from a flip-flop of its own, because it crosses to the
  // reader and the link lists in the middle of the die
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pick_valid <= 1'b0;
    else pick_valid <= at_k2 && pick_k2;

  assign event_committed_pick = pick_valid && pick_committed;
  assign pick = {pick_queue, picked.descriptor.head, credit_epoch, pick_sequence};
  assign link_read_valid = pick_valid;
  assign link_read_cell = picked.descriptor.head;

  // link list entry, registered as it arrives in k + 4
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) next_entry <= '0;
    else if (at_k4) next_entry <= picked.descriptor.head_last ? link_out_data : link_in_data;

  // dequeue, decided in k + 4 and completed in k + 5
  // an emptied queue keeps its old head fields, so a host read of it is defined
  assign remaining = picked.descriptor.count - 11'd1;

  always_comb begin
    dequeued = picked;
    dequeued.descriptor.count = remaining;
    if (remaining != '0) begin
      dequeued.head_first = picked.descriptor.head_last;
      dequeued.descriptor.head = next_entry.cell_index;
      dequeued.descriptor.head_count_m1 = next_entry.count_m1;
      dequeued.descriptor.head_last = next_entry.last;
    end
  end

  // enqueue decision in k + 4
  // a commit to the queue picked in the slot works on the dequeued word. its
  // count and tail are known in k + 4, and the new head fields join in k + 5.
  // the pick and the commit of the slot are both fixed in k + 3, so the merge
  // and the merged total are registered there, and only the descriptor count
  // read in k + 3 meets an adder in k + 4
  logic                 merge_k4;
  logic [CELL_BITS:0]   merged_total;
  logic [CELL_BITS:0]   committed_total;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      merge_k4 <= 1'b0;
      merged_total <= '0;
    end else begin
      merge_k4 <= pick_k3 && pick_queue == slot_commit.queue;
      merged_total <= {1'b0, picked.descriptor.count - 11'd1} + (CELL_BITS + 1)'(slot_commit.cells);
    end

  assign merge = merge_k4;
  assign target_count = merge ? remaining : committed.descriptor.count;
  assign committed_total = {1'b0, committed.descriptor.count} + (CELL_BITS + 1)'(slot_commit.cells);
  assign total = merge ? merged_total[CELL_BITS-1:0] : committed_total[CELL_BITS-1:0];

  // the room left under the limit is a subtraction, so that synthesis keeps
  // the compare on a carry chain behind the adder
  logic [CELL_BITS+1:0] merged_room;
  logic [CELL_BITS+1:0] committed_room;

  assign merged_room = (CELL_BITS + 2)'(commit_limit) - {1'b0, merged_total};
  assign committed_room = (CELL_BITS + 2)'(commit_limit) - {1'b0, committed_total};
  assign accept = merge ? !merged_room[CELL_BITS+1] : !committed_room[CELL_BITS+1];

  always_comb begin
    enqueued = merge ? picked : committed;
    enqueued.descriptor.count = total[CELL_BITS-1:0];
    enqueued.descriptor.tail = slot_commit.tail;
    if (target_count == '0) begin
      enqueued.head_first = 1'b1;
      enqueued.descriptor.head = slot_commit.head;
      enqueued.descriptor.head_count_m1 = slot_commit.head_count_m1;
      enqueued.descriptor.head_last = slot_commit.head_last;
    end
  end

  // the response leaves registered in k + 5, because the accept comes from
  // the descriptor RAM output through two carry chains and the segmenters
  // lie across the die
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_ingress <= '0;
    end else begin
      response_valid <= at_k4 && commit_k4;
      if (at_k4) response_ingress <= slot_commit.ingress_port;
    end

  assign response_accept = accept_k5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accept_k5 <= 1'b0;
      merge_k5 <= 1'b0;
      append_held <= 1'b0;
      enqueue_queue <= '0;
      enqueued_held <= '0;
      append_tail <= '0;
      append_entry <= '0;
    end else if (at_k4) begin
      accept_k5 <= commit_k4 && accept;
      merge_k5 <= merge;
      append_held <= target_count != '0;
      enqueue_queue <= slot_commit.queue;
      enqueued_held <= enqueued;
      append_tail <= merge ? picked.descriptor.tail : committed.descriptor.tail;
      append_entry <= {slot_commit.head_last, slot_commit.head_count_m1, slot_commit.head};
    end

  always_comb begin
    enqueue_word = enqueued_held;
    if (merge_k5 && append_held) begin
      enqueue_word.head_first = dequeued.head_first;
      enqueue_word.descriptor.head = dequeued.descriptor.head;
      enqueue_word.descriptor.head_count_m1 = dequeued.descriptor.head_count_m1;
      enqueue_word.descriptor.head_last = dequeued.descriptor.head_last;
    end
  end

  // the dequeue is written in k + 6 unless the enqueue of k + 5 already holds it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dequeue_k6 <= 1'b0;
      dequeue_queue <= '0;
      dequeued_held <= '0;
    end else if (at_k5) begin
      dequeue_k6 <= pick_k5 && !(merge_k5 && accept_k5);
      dequeue_queue <= pick_queue;
      dequeued_held <= dequeued;
    end

  // link_out append in k + 5
  assign link_out_write = at_k5 && accept_k5 && append_held;
  assign link_out_write_cell = append_tail;
  assign link_out_write_data = append_entry;

  // nonempty bitmap
  // the picked queue is cleared in k + 2 and rewritten by its dequeue in
  // k + 4, so it drops out of slot m + 1 without a mask in the search. no
  // port reads the bitmap, and from S(m + 2) on it holds the specified value
  assign nonempty_write = (at_k2 && pick_k2) || (at_k4 && pick_k4) || (at_k5 && accept_k5);
  assign nonempty_queue = at_k5 ? enqueue_queue : pick_queue;
  assign nonempty_value = at_k5 || (at_k4 && remaining != '0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) nonempty <= '0;
    else if (nonempty_write) nonempty[nonempty_queue] <= nonempty_value;

  // trace record in k + 4
  assign trace_valid = at_k4 && pick_k4;
  assign trace_record = {
    pick_committed,
    port_tokens,
    class_tokens[pick_queue[QUEUE_BITS-1 -: 3]],
    queue_tokens_after,
    1'b0,
    picked.descriptor.head_last,
    picked.head_first,
    picked.descriptor.head_count_m1,
    picked.descriptor.head,
    pick_queue,
    PHASE,
    slot_cycle
  };

endmodule
