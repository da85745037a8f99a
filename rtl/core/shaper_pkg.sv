package shaper_pkg;

  // sizes
  localparam int PORTS        = 4;
  localparam int CLASSES      = 8;
  localparam int DESTS        = 128;
  localparam int QUEUES       = CLASSES * DESTS;
  localparam int CELLS        = 2048;
  localparam int CELL_BITS    = 11;
  localparam int QUEUE_BITS   = 10;
  localparam int WORDS_PER_CELL = 9;
  localparam int CAL_SLOTS_MAX = 2048;
  localparam int CAL_DEFAULT_LENGTH = 1280;
  localparam int MAX_FRAME_BYTES = 1522;
  localparam int MAX_FRAME_CELLS = 24;
  localparam int OUTSTANDING_MAX = 3;
  localparam int WATCHDOG_CYCLES = 32;
  localparam int BUCKET_INIT_CYCLES = 1024;

  // the 16 pair limits together stay within the cells that can be written
  // while every segmenter holds a ready index, 16 x 127 = 2,032 of 2,044
  localparam int PAIR_LIMIT_RESET = 127;

  // token arithmetic, 4 fraction bits
  localparam int FRAC_BITS       = 4;
  localparam int TOKEN_BITS      = 21;
  localparam int INCREMENT_BITS  = 18;
  localparam int CAP_BITS        = 17;
  localparam int LIMIT_BITS      = 11;
  localparam logic [TOKEN_BITS-1:0] CELL_TOKENS = 21'(64 << FRAC_BITS);

  // ingress word, MAC to core
  typedef struct packed {
    logic        spare;
    logic        oversize;
    logic        error;
    logic        last;
    logic        first;
    logic [2:0]  count_m1;
    logic [63:0] data;
  } ingress_word_t;

  // transmit word, core to link
  typedef struct packed {
    logic [6:0]  spare;
    logic        first;
    logic [63:0] data;
  } tx_word_t;

  // cell header as stored in bank 0
  typedef struct packed {
    logic [41:0] spare;
    logic [1:0]  fabric_port;
    logic [5:0]  count_m1;
    logic        last;
    logic        first;
    logic [1:0]  ingress_port;
    logic [2:0]  class_id;
    logic [6:0]  dest;
  } stored_header_t;

  // cell header on the link
  typedef struct packed {
    logic [7:0]  check;
    logic [7:0]  zero;
    logic [7:0]  epoch;
    logic [15:0] sequence_number;
    logic [1:0]  fabric_port;
    logic        reserved;
    logic        error;
    logic [5:0]  count_m1;
    logic        last;
    logic        first;
    logic [1:0]  ingress_port;
    logic [2:0]  class_id;
    logic [6:0]  dest;
  } link_header_t;

  // link list entry, link_in within a frame and link_out between frames
  typedef struct packed {
    logic                 last;
    logic [5:0]           count_m1;
    logic [CELL_BITS-1:0] cell_index;
  } link_entry_t;

  // queue descriptor
  typedef struct packed {
    logic [CELL_BITS-1:0] count;
    logic [CELL_BITS-1:0] tail;
    logic                 head_last;
    logic [5:0]           head_count_m1;
    logic [CELL_BITS-1:0] head;
  } descriptor_t;

  // queue bucket word
  typedef struct packed {
    logic [LIMIT_BITS-1:0]     limit;
    logic [CAP_BITS-1:0]       cap;
    logic [INCREMENT_BITS-1:0] increment;
    logic [TOKEN_BITS-1:0]     tokens;
  } bucket_t;

  // frame commit, segmenter to scheduler
  typedef struct packed {
    logic [1:0]            ingress_port;
    logic [QUEUE_BITS-1:0] queue;
    logic [CELL_BITS-1:0]  head;
    logic [CELL_BITS-1:0]  tail;
    logic [4:0]            cells;
    logic [5:0]            head_count_m1;
    logic                  head_last;
  } commit_t;

  // picked cell, scheduler to cell reader
  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue;
    logic [CELL_BITS-1:0]  cell_index;
    logic [7:0]            epoch;
    logic [15:0]           sequence_number;
  } pick_t;

  // credit message as seen in the core
  typedef struct packed {
    logic [7:0]  epoch;
    logic [15:0] received;
    logic [15:0] freed;
  } credit_message_t;

  // trace record
  typedef struct packed {
    logic                  committed;
    logic [TOKEN_BITS-1:0] port_tokens;
    logic [TOKEN_BITS-1:0] class_tokens;
    logic [TOKEN_BITS-1:0] queue_tokens;
    logic                  lost_before;
    logic                  last;
    logic                  first;
    logic [5:0]            count_m1;
    logic [CELL_BITS-1:0]  cell_index;
    logic [QUEUE_BITS-1:0] queue;
    logic [1:0]            port;
    logic [31:0]           timestamp;
  } trace_record_t;

  // calendar entry codes
  localparam logic [10:0] CAL_CLASS_BASE     = 11'd1024;
  localparam logic [10:0] CAL_PORT           = 11'd1032;
  localparam logic [10:0] CAL_COMMITTED_BASE = 11'd1040;
  localparam logic [10:0] CAL_EMPTY          = 11'd2047;

  // 8b/10b control symbols
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_0 = 8'h1C;

  // crc-8, polynomial x^8+x^2+x+1, initial value zero, bits taken lsb first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      if (c[7] ^ data[i]) c = {c[6:0], 1'b0} ^ 8'h07;
      else c = {c[6:0], 1'b0};
    end
    return c;
  endfunction

endpackage
