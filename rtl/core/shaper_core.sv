module shaper_core
  import shaper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ingress FIFO read sides
  input  logic                 in_valid [PORTS],
  input  ingress_word_t        in_word [PORTS],
  output logic                 in_ready [PORTS],
  input  logic                 in_flush [PORTS],
  input  logic                 rx_tick [PORTS],
  output logic                 rx_clock_lost [PORTS],

  // transmit FIFO write sides
  output logic                 tx_valid [PORTS],
  output tx_word_t             tx_word [PORTS],
  input  logic                 tx_ready [PORTS],
  input  logic                 tx_flush [PORTS],
  input  logic                 cell_sent [PORTS],

  // credit receivers
  input  logic                 credit_valid [PORTS],
  input  credit_message_t      credit_message [PORTS],
  input  logic                 credit_tick [PORTS],

  // register bus
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [15:0]          reg_address,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,

  // scheduling trace
  output logic                 trace_valid,
  output trace_record_t        trace_record,
  input  logic                 trace_ready
);

endmodule
