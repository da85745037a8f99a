module scheduler
  import shaper_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0]            cycle,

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
  input  logic                   cell_sent,
  input  logic                   credit_valid,
  input  credit_message_t        credit_message,
  input  logic                   credit_tick,

  // registers at base 0x1000 + 0x100 * PORT
  input  logic                   reg_valid,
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
  output logic                   event_halt
);

endmodule
