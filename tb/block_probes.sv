`timescale 1ps / 1fs

module scheduler_probe
  import shaper_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  port,
  input logic [31:0] cycle,
  input logic        response_valid,
  input logic        response_accept,
  input logic        commit_valid,
  input commit_t     commit,
  input logic        pick_valid,
  input pick_t       pick,
  input logic        reg_valid,
  input logic        reg_write,
  input logic [7:0]  reg_offset,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic        reg_error
);

  import "DPI-C" function void tb_scheduler_cycle(
    input int port, input int unsigned cycle,
    input bit commit_valid, input int unsigned commit_queue,
    input bit response_valid, input bit response_accept,
    input bit pick_valid, input int unsigned pick_queue,
    input bit reg_valid, input bit reg_write, input int unsigned reg_offset,
    input int unsigned reg_wdata, input bit reg_ack, input bit reg_error);

  always @(posedge clk)
    if (rst_n)
      tb_scheduler_cycle(int'(port), cycle, commit_valid, 32'(commit.queue), response_valid,
                         response_accept, pick_valid, 32'(pick.queue), reg_valid, reg_write,
                         32'(reg_offset), reg_wdata, reg_ack, reg_error);

endmodule

module trace_store_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        req_valid,
  input logic        req_write,
  input logic [15:0] req_address,
  input logic        resp_valid,
  input logic        resp_error,
  input logic        read_valid,
  input logic        read_ack
);

  import "DPI-C" function void tb_store_cycle(
    input bit rst_n, input bit req_valid, input bit req_write, input int unsigned req_address,
    input bit resp_valid, input bit resp_error, input bit read_valid, input bit read_ack);

  always @(posedge clk)
    tb_store_cycle(rst_n, req_valid, req_write, {16'd0, req_address}, resp_valid, resp_error,
                   read_valid, read_ack);

endmodule

bind scheduler scheduler_probe scheduler_watch (
  .clk, .rst_n, .port(2'(PORT)), .cycle, .response_valid, .response_accept, .commit_valid,
  .commit, .pick_valid, .pick, .reg_valid, .reg_write, .reg_offset, .reg_wdata, .reg_ack,
  .reg_error
);

bind trace_store trace_store_probe store_watch (.*);

// the read side of every transmit FIFO at the link transmitter, with the
// resets that clear it
module transmit_fifo_probe
  import shaper_pkg::*;
(
  input logic     word_clk [2],
  input logic     word_rst_n [2],
  input logic     core_rst_n,
  input logic     link_valid [PORTS],
  input tx_word_t link_word [PORTS],
  input logic     link_read [PORTS]
);

  import "DPI-C" function void tb_transmit_read(
    input int link, input bit cleared, input bit moved, input longint unsigned data, input bit first);

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    always @(posedge word_clk[p / 2])
      if ((link_valid[p] && link_read[p]) || !word_rst_n[p / 2] || !core_rst_n)
        tb_transmit_read(p, !word_rst_n[p / 2] || !core_rst_n, link_valid[p] && link_read[p],
                         link_word[p].data, link_word[p].first);
  end

endmodule

bind shaper_chip transmit_fifo_probe transmit_fifo_watch (.*);
