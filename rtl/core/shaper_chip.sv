module shaper_chip
  import shaper_pkg::*;
(
  // reference clock domain, reset control registers
  input  logic            ref_clk,
  input  logic            ref_por_n,
  output logic            control_valid,
  output logic            control_write,
  output logic [15:0]     control_address,
  output logic [31:0]     control_wdata,
  input  logic            control_ack,
  input  logic [31:0]     control_rdata,
  input  logic            control_error,

  // core domain
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            core_por_n,
  output logic            rx_clock_lost [PORTS],

  // core domain, management pins
  output logic            mdc,
  output logic            mdio_out,
  output logic            mdio_enable,
  input  logic            mdio_in,

  // receive domains, ingress FIFO write sides
  input  logic            rx_clk [PORTS],
  input  logic            rx_rst_n [PORTS],
  input  logic            rx_write [PORTS],
  input  ingress_word_t   rx_word [PORTS],
  output logic            rx_ready [PORTS],
  input  logic            rx_toggle [PORTS],

  // word clock domains, left for links 0 and 1, right for links 2 and 3
  input  logic            word_clk [2],
  input  logic            word_rst_n [2],
  input  logic            word_por_n [2],
  output logic            link_valid [PORTS],
  output tx_word_t        link_word [PORTS],
  input  logic            link_read [PORTS],
  output logic            link_cell_ready [PORTS],
  input  logic            link_cell_done [PORTS],

  // credit domains
  input  logic            credit_clk [PORTS],
  input  logic            credit_por_n [PORTS],
  input  logic            credit_received [PORTS],
  input  credit_message_t credit_received_message [PORTS],
  input  logic            credit_toggle [PORTS],

  // ethernet transmit domain, pause requests to the MACs
  input  logic            eth_clk,
  input  logic            eth_por_n,
  output logic            eth_pause_request [PORTS],
  output logic [15:0]     eth_pause_quanta [PORTS],

  // usb domain, host register requests and trace reads
  input  logic            usb_clk,
  input  logic            usb_rst_n,
  input  logic            usb_por_n,
  input  logic            req_valid,
  input  logic            req_write,
  input  logic [15:0]     req_address,
  input  logic [31:0]     req_wdata,
  output logic            resp_valid,
  output logic [31:0]     resp_rdata,
  output logic            resp_error,
  input  logic            host_read_valid,
  input  logic [20:0]     host_read_first_record,
  input  logic [15:0]     host_read_count,
  output logic            host_read_ack,
  output logic            host_read_error,
  output logic            host_word_valid,
  output logic [31:0]     host_word_data,
  output logic            host_word_cut,
  input  logic            host_word_ready,

  // sdram domain, trace FIFO read side, trace registers and trace reads
  input  logic            sdram_clk,
  input  logic            sdram_rst_n,
  input  logic            sdram_por_n,
  output logic            trace_out_valid,
  output trace_record_t   trace_out_record,
  input  logic            trace_out_ready,
  output logic            trace_reg_valid,
  output logic            trace_reg_write,
  output logic [15:0]     trace_reg_address,
  output logic [31:0]     trace_reg_wdata,
  input  logic            trace_reg_ack,
  input  logic [31:0]     trace_reg_rdata,
  input  logic            trace_reg_error,
  output logic            trace_read_valid,
  output logic [20:0]     trace_read_first_record,
  output logic [15:0]     trace_read_count,
  input  logic            trace_read_ack,
  input  logic            trace_read_error,
  input  logic            trace_word_valid,
  input  logic [31:0]     trace_word_data,
  input  logic            trace_word_last,
  output logic            trace_word_ready
);

  // core side signals
  logic            in_valid [PORTS];
  ingress_word_t   in_word [PORTS];
  logic            in_ready [PORTS];
  logic            in_flush [PORTS];
  logic            rx_tick [PORTS];
  logic            tx_valid [PORTS];
  tx_word_t        tx_word [PORTS];
  logic            tx_ready [PORTS];
  logic            tx_clear [PORTS];
  logic            tx_flush [PORTS];
  logic            cell_sent [PORTS];
  logic            credit_valid [PORTS];
  credit_message_t credit_message [PORTS];
  logic            credit_tick [PORTS];
  logic            reg_valid;
  logic            reg_table_write;
  logic            reg_write;
  logic [15:0]     reg_address;
  logic [31:0]     reg_wdata;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic            reg_error;
  logic            trace_valid;
  trace_record_t   trace_record;
  logic            trace_ready;
  logic [9:0]      link_level [PORTS];
  logic            pause_request [PORTS];
  logic [15:0]     pause_quanta [PORTS];

  // ingress ports
  for (genvar i = 0; i < PORTS; i++) begin : g_ingress
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH($bits(ingress_word_t)), .DEPTH(512)) ingress_fifo (
      .write_clk(rx_clk[i]),
      .write_rst_n(rx_rst_n[i]),
      .write_valid(rx_write[i]),
      .write_data(rx_word[i]),
      .write_ready(rx_ready[i]),
      .write_flush(),
      .read_clk(core_clk),
      .read_rst_n(core_rst_n),
      .read_valid(in_valid[i]),
      .read_data(in_word[i]),
      .read_ready(in_ready[i]),
      .read_level(),
      .read_flush(in_flush[i])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    lib_sync2 rx_tick_sync (.clk(core_clk), .rst_n(core_rst_n), .d(rx_toggle[i]), .q(rx_tick[i]));
  end

  // fabric links
  for (genvar p = 0; p < PORTS; p++) begin : g_link
    logic write_ready;
    logic write_hold;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH($bits(tx_word_t)), .DEPTH(512)) transmit_fifo (
      .write_clk(core_clk),
      .write_rst_n(core_rst_n),
      .write_valid(tx_valid[p] && !write_hold),
      .write_data(tx_word[p]),
      .write_ready(write_ready),
      .write_flush(tx_clear[p]),
      .read_clk(word_clk[p / 2]),
      .read_rst_n(word_rst_n[p / 2]),
      .read_valid(link_valid[p]),
      .read_data(link_word[p]),
      .read_ready(link_read[p]),
      .read_level(link_level[p]),
      .read_flush()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign link_cell_ready[p] = link_level[p] >= 10'(WORDS_PER_CELL);

    // The cell_sent of a cell that ended before a word clock reset reaches the
    // core up to two cycles after the FIFO's clear, so the core sees the flush
    // until three cycles after the clear, and every such cell end within it.
    // The FIFO is ready again during the hold, so the core's ready and the
    // FIFO's write are held off too. write_hold equals flush_tail != 0 as a
    // flop of its own, which keeps the FIFO's write enable apart from the
    // reader's word enables.
    logic [1:0] flush_tail;

    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) begin
        flush_tail <= '0;
        write_hold <= 1'b0;
      end else begin
        if (tx_clear[p]) flush_tail <= 2'd3;
        else if (flush_tail != '0) flush_tail <= flush_tail - 2'd1;
        write_hold <= tx_clear[p] || flush_tail > 2'd1;
      end

    assign tx_flush[p] = tx_clear[p] || flush_tail != '0;
    assign tx_ready[p] = write_ready && !tx_flush[p];

    pulse_crossing cell_sent_crossing (
      .source_clk(word_clk[p / 2]),
      .source_por_n(word_por_n[p / 2]),
      .source_pulse(link_cell_done[p]),
      .target_clk(core_clk),
      .target_por_n(core_por_n),
      .target_rst_n(core_rst_n),
      .target_pulse(cell_sent[p])
    );

    message_crossing #(.WIDTH($bits(credit_message_t))) credit_crossing (
      .source_clk(credit_clk[p]),
      .source_por_n(credit_por_n[p]),
      .source_valid(credit_received[p]),
      .source_data(credit_received_message[p]),
      .target_clk(core_clk),
      .target_por_n(core_por_n),
      .target_rst_n(core_rst_n),
      .target_valid(credit_valid[p]),
      .target_data(credit_message[p])
    );

    lib_sync2 credit_tick_sync (.clk(core_clk), .rst_n(core_rst_n), .d(credit_toggle[p]), .q(credit_tick[p]));
  end

  // pause requests to the ethernet transmit domain
  // The handshake is started again as soon as the last one completes, so the
  // held word follows the core outputs without a valid strobe. Both ends are
  // reset only at power-on and keep running through either domain's reset.
  localparam int PAUSE_BITS = PORTS * 17;

  logic [PAUSE_BITS-1:0] pause_core;
  logic [PAUSE_BITS-1:0] pause_eth;

  for (genvar i = 0; i < PORTS; i++) begin : g_pause
    assign pause_core[17 * i +: 17] = {pause_request[i], pause_quanta[i]};
    assign {eth_pause_request[i], eth_pause_quanta[i]} = pause_eth[17 * i +: 17];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  message_crossing #(.WIDTH(PAUSE_BITS)) pause_crossing (
    .source_clk(core_clk),
    .source_por_n(core_por_n),
    .source_valid(1'b1),
    .source_data(pause_core),
    .target_clk(eth_clk),
    .target_por_n(eth_por_n),
    .target_rst_n(1'b1),
    .target_valid(),
    .target_data(pause_eth)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register requests, 0x01xx to the reset control, 0x0280 to 0x0287 to the
  // mdio block, 0x0380 to 0x03BF to the trace store and the rest to the core
  logic        select_control;
  logic        select_mdio;
  logic        select_trace;
  logic        select_core;
  logic        core_resp_valid;
  logic [31:0] core_resp_rdata;
  logic        core_resp_error;
  logic        control_resp_valid;
  logic [31:0] control_resp_rdata;
  logic        control_resp_error;
  logic        trace_resp_valid;
  logic [31:0] trace_resp_rdata;
  logic        trace_resp_error;

  assign select_control = req_address[15:8] == 8'h01;
  assign select_mdio = req_address[15:3] == 13'h0050;
  assign select_trace = req_address[15:6] == 10'h00E;
  assign select_core = !select_control && !select_mdio && !select_trace;

  logic        crossing_valid;
  logic        crossing_write;
  logic [15:0] crossing_address;
  logic [31:0] crossing_wdata;

  reg_crossing core_crossing (
    .master_clk(usb_clk),
    .master_por_n(usb_por_n),
    .master_rst_n(usb_rst_n),
    .req_valid(req_valid && select_core),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .resp_valid(core_resp_valid),
    .resp_rdata(core_resp_rdata),
    .resp_error(core_resp_error),
    .slave_clk(core_clk),
    .slave_por_n(core_por_n),
    .slave_rst_n(core_rst_n),
    .reg_valid(crossing_valid),
    .reg_write(crossing_write),
    .reg_address(crossing_address),
    .reg_wdata(crossing_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // core request stage
  // The crossing sits by the bridge and the core's register decode across the
  // die, so the request is registered once more in the core clock. The stage
  // drops the request in the cycle after the core's answer, and the crossing
  // drops it in the same cycle, so a request is never taken twice.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      reg_valid <= 1'b0;
      reg_table_write <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_wdata <= '0;
    end else begin
      reg_valid <= crossing_valid && !reg_ack;
      reg_table_write <= crossing_write && crossing_address[15:10] == 6'b0001_00
                      && crossing_address[7:0] == 8'hd0 && crossing_wdata == 32'd2;
      reg_write <= crossing_write;
      reg_address <= crossing_address;
      reg_wdata <= crossing_wdata;
    end

  reg_crossing control_crossing (
    .master_clk(usb_clk),
    .master_por_n(usb_por_n),
    .master_rst_n(usb_rst_n),
    .req_valid(req_valid && select_control),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .resp_valid(control_resp_valid),
    .resp_rdata(control_resp_rdata),
    .resp_error(control_resp_error),
    .slave_clk(ref_clk),
    .slave_por_n(ref_por_n),
    .slave_rst_n(1'b1),
    .reg_valid(control_valid),
    .reg_write(control_write),
    .reg_address(control_address),
    .reg_wdata(control_wdata),
    .reg_ack(control_ack),
    .reg_rdata(control_rdata),
    .reg_error(control_error)
  );

  reg_crossing trace_crossing (
    .master_clk(usb_clk),
    .master_por_n(usb_por_n),
    .master_rst_n(usb_rst_n),
    .req_valid(req_valid && select_trace),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .resp_valid(trace_resp_valid),
    .resp_rdata(trace_resp_rdata),
    .resp_error(trace_resp_error),
    .slave_clk(sdram_clk),
    .slave_por_n(sdram_por_n),
    .slave_rst_n(sdram_rst_n),
    .reg_valid(trace_reg_valid),
    .reg_write(trace_reg_write),
    .reg_address(trace_reg_address),
    .reg_wdata(trace_reg_wdata),
    .reg_ack(trace_reg_ack),
    .reg_rdata(trace_reg_rdata),
    .reg_error(trace_reg_error)
  );

  // mdio block beside the core, with its own crossing in the core clock and reset
  logic        mdio_resp_valid;
  logic [31:0] mdio_resp_rdata;
  logic        mdio_resp_error;
  logic        mdio_reg_valid;
  logic        mdio_reg_write;
  logic [15:0] mdio_reg_address;
  logic [31:0] mdio_reg_wdata;
  logic        mdio_reg_ack;
  logic [31:0] mdio_reg_rdata;
  logic        mdio_reg_error;
  logic        mdc_rise_phase;

  reg_crossing mdio_crossing (
    .master_clk(usb_clk),
    .master_por_n(usb_por_n),
    .master_rst_n(usb_rst_n),
    .req_valid(req_valid && select_mdio),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .resp_valid(mdio_resp_valid),
    .resp_rdata(mdio_resp_rdata),
    .resp_error(mdio_resp_error),
    .slave_clk(core_clk),
    .slave_por_n(core_por_n),
    .slave_rst_n(core_rst_n),
    .reg_valid(mdio_reg_valid),
    .reg_write(mdio_reg_write),
    .reg_address(mdio_reg_address),
    .reg_wdata(mdio_reg_wdata),
    .reg_ack(mdio_reg_ack),
    .reg_rdata(mdio_reg_rdata),
    .reg_error(mdio_reg_error)
  );

  lib_clock_divider #(.DIVIDE(20)) mdc_divider (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .divided_clk(mdc),
    .rise_phase(mdc_rise_phase)
  );

  mdio_master mdio (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rise_phase(mdc_rise_phase),
    .reg_valid(mdio_reg_valid),
    .reg_write(mdio_reg_write),
    .reg_address(mdio_reg_address),
    .reg_wdata(mdio_reg_wdata),
    .reg_ack(mdio_reg_ack),
    .reg_rdata(mdio_reg_rdata),
    .reg_error(mdio_reg_error),
    .mdio_out(mdio_out),
    .mdio_enable(mdio_enable),
    .mdio_in(mdio_in)
  );

  // at most one crossing answers in a cycle, because the bridge waits for each answer
  assign resp_valid = core_resp_valid || control_resp_valid || trace_resp_valid || mdio_resp_valid;
  assign resp_rdata = control_resp_valid ? control_resp_rdata
                    : trace_resp_valid ? trace_resp_rdata
                    : mdio_resp_valid ? mdio_resp_rdata : core_resp_rdata;
  assign resp_error = control_resp_valid ? control_resp_error
                    : trace_resp_valid ? trace_resp_error
                    : mdio_resp_valid ? mdio_resp_error : core_resp_error;

  // trace reads from the host
  trace_read_crossing read_crossing (
    .master_clk(usb_clk),
    .master_por_n(usb_por_n),
    .master_rst_n(usb_rst_n),
    .read_valid(host_read_valid),
    .read_first_record(host_read_first_record),
    .read_count(host_read_count),
    .read_ack(host_read_ack),
    .read_error(host_read_error),
    .word_valid(host_word_valid),
    .word_data(host_word_data),
    .word_cut(host_word_cut),
    .word_ready(host_word_ready),
    .slave_clk(sdram_clk),
    .slave_por_n(sdram_por_n),
    .slave_rst_n(sdram_rst_n),
    .store_valid(trace_read_valid),
    .store_first_record(trace_read_first_record),
    .store_count(trace_read_count),
    .store_ack(trace_read_ack),
    .store_error(trace_read_error),
    .store_word_valid(trace_word_valid),
    .store_word_data(trace_word_data),
    .store_word_last(trace_word_last),
    .store_word_ready(trace_word_ready)
  );

  // scheduling trace to the sdram domain
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(trace_record_t)), .DEPTH(1024)) trace_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_rst_n),
    .write_valid(trace_valid),
    .write_data(trace_record),
    .write_ready(trace_ready),
    .write_flush(),
    .read_clk(sdram_clk),
    .read_rst_n(sdram_rst_n),
    .read_valid(trace_out_valid),
    .read_data(trace_out_record),
    .read_ready(trace_out_ready),
    .read_level(),
    .read_flush()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  shaper_core core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_word(in_word),
    .in_ready(in_ready),
    .in_flush(in_flush),
    .rx_tick(rx_tick),
    .rx_clock_lost(rx_clock_lost),
    .tx_valid(tx_valid),
    .tx_word(tx_word),
    .tx_ready(tx_ready),
    .tx_flush(tx_flush),
    .cell_sent(cell_sent),
    .credit_valid(credit_valid),
    .credit_message(credit_message),
    .credit_tick(credit_tick),
    .reg_valid(reg_valid),
    .reg_table_write(reg_table_write),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .trace_valid(trace_valid),
    .trace_record(trace_record),
    .trace_ready(trace_ready),
    .pause_request(pause_request),
    .pause_quanta(pause_quanta)
  );

endmodule
