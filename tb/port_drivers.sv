`timescale 1ps / 1fs

// Each block calls the harness on every edge of its domain clock with the
// values before the edge. The harness answers 1 to drive the port's transfer
// or its next word, 2 to drive it idle, 3 to release it and 4 to hold it quiet
// without releasing it, and the block does so at the next falling edge, so
// that no flop sees the change at the rising edge itself. A driven net is
// aliased with the variable of its driver, so it is driven idle for a cycle
// before it is released, to leave that variable at its idle value.
module first_cycle_drivers
  import shaper_pkg::*;
;

  import "DPI-C" function int tb_first_cycle(
    input int domain, input bit rst_n, input bit releasing, input bit offered, input bit taken,
    input bit error, input int unsigned answer, output longint unsigned data);

  localparam int CORE = 0;
  localparam int ETH_TX = 1;
  localparam int RX_FIRST = 2;
  localparam int WORD_FIRST = 6;
  localparam int CREDIT_FIRST = 8;
  localparam int SDRAM = 12;
  localparam int USB = 13;

  // a force follows its right-hand side, so each one drives from a variable
  // that keeps its value until the next transfer
  logic [15:0] core_address;
  logic [15:0] store_address;

  // register request at the core
  always @(posedge fpga_top.core_clk) begin
    automatic longint unsigned data = 0;
    automatic int action = tb_first_cycle(CORE, fpga_top.resets.g_domain[CORE].reset_sync.rst_n,
                                          fpga_top.resets.g_domain[CORE].reset_sync.meta,
                                          fpga_top.chip.reg_valid, fpga_top.chip.reg_ack,
                                          fpga_top.chip.reg_error, fpga_top.chip.reg_rdata, data);
    if (action != 0) @(negedge fpga_top.core_clk);
    case (action)
      1: begin
        core_address = data[15:0];
        force fpga_top.chip.reg_write = 1'b0;
        force fpga_top.chip.reg_address = core_address;
        force fpga_top.chip.reg_wdata = 32'd0;
        force fpga_top.chip.reg_valid = 1'b1;
      end
      2: force fpga_top.chip.reg_valid = 1'b0;
      3: begin
        release fpga_top.chip.reg_valid;
        release fpga_top.chip.reg_write;
        release fpga_top.chip.reg_address;
        release fpga_top.chip.reg_wdata;
      end
      default: ;
    endcase
  end

  // register request at the trace store
  always @(posedge fpga_top.sdram_ctrl_clk) begin
    automatic longint unsigned data = 0;
    automatic int action = tb_first_cycle(SDRAM, fpga_top.resets.g_domain[SDRAM].reset_sync.rst_n,
                                          fpga_top.resets.g_domain[SDRAM].reset_sync.meta,
                                          fpga_top.trace_reg_valid, fpga_top.trace_reg_ack,
                                          fpga_top.trace_reg_error, fpga_top.trace_reg_rdata, data);
    if (action != 0) @(negedge fpga_top.sdram_ctrl_clk);
    case (action)
      1: begin
        store_address = data[15:0];
        force fpga_top.trace_reg_write = 1'b0;
        force fpga_top.trace_reg_address = store_address;
        force fpga_top.trace_reg_wdata = 32'd0;
        force fpga_top.trace_reg_valid = 1'b1;
      end
      2: force fpga_top.trace_reg_valid = 1'b0;
      3: begin
        release fpga_top.trace_reg_valid;
        release fpga_top.trace_reg_write;
        release fpga_top.trace_reg_address;
        release fpga_top.trace_reg_wdata;
      end
      default: ;
    endcase
  end

  // a one-word frame with the error flag at each ingress FIFO, which the core drops and counts
  for (genvar i = 0; i < PORTS; i++) begin : g_ingress
    ingress_word_t word;

    always @(posedge fpga_top.rxc[i]) begin
      automatic longint unsigned data = 0;
      automatic int action = tb_first_cycle(RX_FIRST + i, fpga_top.resets.g_domain[RX_FIRST + i].reset_sync.rst_n,
                                            fpga_top.resets.g_domain[RX_FIRST + i].reset_sync.meta,
                                            fpga_top.rx_write[i], fpga_top.rx_write[i] && fpga_top.rx_ready[i],
                                            1'b0, 32'd0, data);
      if (action != 0) @(negedge fpga_top.rxc[i]);
      case (action)
        1: begin
          word = '{spare: 1'b0, oversize: 1'b0, error: 1'b1, last: 1'b1, first: 1'b1, count_m1: 3'd7,
                   data: 64'(data)};
          force fpga_top.rx_word[i] = word;
          force fpga_top.rx_write[i] = 1'b1;
        end
        2: force fpga_top.rx_write[i] = 1'b0;
        3: begin
          release fpga_top.rx_write[i];
          release fpga_top.rx_word[i];
        end
        default: ;
      endcase
    end
  end

  // a credit message with the far end's present counts at each credit crossing
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    credit_message_t message;

    always @(posedge fpga_top.credit_clk[p]) begin
      automatic longint unsigned data = 0;
      automatic int action = tb_first_cycle(
          CREDIT_FIRST + p, fpga_top.resets.g_domain[CREDIT_FIRST + p].reset_sync.rst_n,
          fpga_top.resets.g_domain[CREDIT_FIRST + p].reset_sync.meta, fpga_top.credit_received[p],
          fpga_top.credit_received[p]
              && fpga_top.chip.g_link[p].credit_crossing.send_toggle
                 == fpga_top.chip.g_link[p].credit_crossing.done_synced,
          1'b0, 32'd0, data);
      if (action != 0) @(negedge fpga_top.credit_clk[p]);
      case (action)
        1: begin
          message = credit_message_t'(data[39:0]);
          force fpga_top.credit_received_message[p] = message;
          force fpga_top.credit_received[p] = 1'b1;
        end
        2: force fpga_top.credit_received[p] = 1'b0;
        3: begin
          release fpga_top.credit_received[p];
          release fpga_top.credit_received_message[p];
        end
        default: ;
      endcase
    end
  end

  // A cell of nine words at the cell input of a link transmitter, the even link
  // of the side first and the odd one at the next reset. The core never picked
  // it, so the FIFO is kept from seeing the reads and the core from seeing its
  // cell_done. Each word follows at the falling edge after the one before is
  // read, and the idle cycle drives every net from its own source, so that each
  // keeps that value when it is released.
  typedef enum logic [1:0] {RELEASED, OFFER, QUIET, FOLLOW} drive_t;

  drive_t   link_drive [PORTS] = '{default: RELEASED};
  tx_word_t link_offer [PORTS];
  logic     link_taken [PORTS];
  logic     link_done [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_cell_input
    assign link_taken[p] = fpga_top.g_link[p].transmitter.fifo_read;
    assign link_done[p] = fpga_top.g_link[p].transmitter.cell_done;

    // Each net has one force, whose right-hand side selects by the drive state,
    // because Verilator follows only one right-hand side per forced net.
    always @(link_drive[p])
      if (link_drive[p] == RELEASED) begin
        release fpga_top.link_valid[p];
        release fpga_top.link_cell_ready[p];
        release fpga_top.link_word[p];
        release fpga_top.link_read[p];
        release fpga_top.link_cell_done[p];
      end else begin
        force fpga_top.link_valid[p] = link_drive[p] == FOLLOW ? fpga_top.chip.g_link[p].transmit_fifo.read_valid
                                                               : link_drive[p] == OFFER;
        force fpga_top.link_cell_ready[p] = link_drive[p] == FOLLOW
                                            ? fpga_top.chip.link_level[p] >= 10'(WORDS_PER_CELL)
                                            : link_drive[p] == OFFER;
        force fpga_top.link_word[p] = link_drive[p] == FOLLOW ? fpga_top.chip.g_link[p].transmit_fifo.read_data
                                                              : link_offer[p];
        force fpga_top.link_read[p] = link_drive[p] == FOLLOW && link_taken[p];
        force fpga_top.link_cell_done[p] = link_drive[p] == FOLLOW && link_done[p];
      end
  end

  for (genvar s = 0; s < 2; s++) begin : g_word
    localparam int DOMAIN = WORD_FIRST + s;

    logic word_clk;
    int   link = 2 * s;
    int   words = 0;

    assign word_clk = s == 0 ? fpga_top.word_clk_left : fpga_top.word_clk_right;

    always @(posedge word_clk) begin
      automatic longint unsigned data = 0;
      automatic int action = tb_first_cycle(DOMAIN, fpga_top.resets.g_domain[DOMAIN].reset_sync.rst_n,
                                            fpga_top.resets.g_domain[DOMAIN].reset_sync.meta,
                                            fpga_top.link_valid[link] && fpga_top.link_cell_ready[link]
                                                && fpga_top.link_word[link].first,
                                            link_taken[link], link_done[link], 32'd0, data);
      if (action != 0) @(negedge word_clk);
      case (action)
        1: begin
          link_offer[link] = '{spare: '0, first: words == 0, data: 64'(data)};
          words++;
          link_drive[link] = OFFER;
        end
        2: link_drive[link] = FOLLOW;
        3: begin
          link_drive[link] = RELEASED;
          words = 0;
          link = link ^ 1;
        end
        4: link_drive[link] = QUIET;
        default: ;
      endcase
    end
  end

  // A PAUSE request at the MAC of one port, driven from the first transmit cycle
  // in reset so that it is held through the release, one port after the other.
  drive_t      pause_drive [PORTS] = '{default: RELEASED};
  logic [15:0] pause_offer;
  logic [8:0]  pause_pins [PORTS];
  logic        pause_decided [PORTS];
  logic        eth_release [PORTS];
  logic        eth_meta [PORTS];

  for (genvar i = 0; i < PORTS; i++) begin : g_pause_input
    assign pause_pins[i] = {fpga_top.g_rgmii_tx[i].ctl_rise, fpga_top.g_rgmii_tx[i].txd_fall,
                            fpga_top.g_rgmii_tx[i].txd_rise};
    assign pause_decided[i] = fpga_top.g_rgmii_tx[i].mac.start;
    assign eth_release[i] = fpga_top.resets.g_eth_port[i].reset_sync.rst_n;
    assign eth_meta[i] = fpga_top.resets.g_eth_port[i].reset_sync.meta;

    always @(pause_drive[i])
      if (pause_drive[i] == RELEASED) begin
        release fpga_top.eth_pause_request[i];
        release fpga_top.eth_pause_quanta[i];
      end else begin
        force fpga_top.eth_pause_request[i] = pause_drive[i] == FOLLOW ? fpga_top.chip.pause_eth[17 * i + 16]
                                                                       : pause_drive[i] == OFFER;
        force fpga_top.eth_pause_quanta[i] = pause_drive[i] == FOLLOW ? fpga_top.chip.pause_eth[17 * i +: 16]
                                                                      : pause_offer;
      end
  end

  int pause_port = 0;

  always @(posedge fpga_top.eth_clk) begin
    automatic longint unsigned data = 0;
    automatic int action = tb_first_cycle(ETH_TX, eth_release[pause_port],
                                          eth_meta[pause_port],
                                          fpga_top.eth_pause_request[pause_port], pause_pins[pause_port][8],
                                          pause_decided[pause_port], 32'(pause_pins[pause_port]), data);
    if (action != 0) @(negedge fpga_top.eth_clk);
    case (action)
      1: begin
        pause_port = int'(data[17:16]);
        pause_offer = data[15:0];
        pause_drive[pause_port] = OFFER;
      end
      2: pause_drive[pause_port] = FOLLOW;
      3: pause_drive[pause_port] = RELEASED;
      4: pause_drive[pause_port] = QUIET;
      default: ;
    endcase
  end

  // the host's next request waits in the USB FIFO through the reset, so it is
  // only watched here
  always @(posedge fpga_top.bridge_clk) begin
    automatic longint unsigned data = 0;
    automatic int action = tb_first_cycle(USB, fpga_top.resets.g_domain[USB].reset_sync.rst_n,
                                          fpga_top.resets.g_domain[USB].reset_sync.meta, !fpga_top.usb_rxf_n,
                                          !fpga_top.usb_rxf_n && !fpga_top.usb_rd_n, 1'b0, 32'd0, data);
  end

endmodule

// domain resets forced by the harness where the host cannot request one, such
// as during a trace read, and asserted and released as the reset controller does
module forced_resets;

  import "DPI-C" function int unsigned tb_forced_resets();

  logic [13:0] forced;
  logic [13:0] held;

  always @(posedge reset_control.ref_clk) forced <= 14'(tb_forced_resets());

  // A word clock domain can also be held from an exact instant between
  // reference clock edges, which the harness sets against the rise of a link's
  // cell_done. The release still waits for the next reference clock edge.
  assign held = forced | {6'b0, tb_top.word_hold_forced, 6'b0};

  for (genvar d = 0; d < 14; d++) begin : g_domain
    always @(held[d])
      if (held[d]) force reset_control.domain_hold_n[d] = 1'b0;
      else release reset_control.domain_hold_n[d];
  end

  // A request is forced into the DOMAIN_RESET bits at a moment that a register
  // write, with its uncertain latency, cannot hit. The host's write of zero at
  // the release clears the bit, whichever value the release leaves.
  import "DPI-C" function int unsigned tb_forced_requests();

  logic [12:0] requested;

  always @(posedge reset_control.ref_clk) requested <= 13'(tb_forced_requests());

  for (genvar d = 0; d < 13; d++) begin : g_request
    always @(requested[d])
      if (requested[d]) force reset_control.domain_control[d] = 1'b1;
      else release reset_control.domain_control[d];
  end

endmodule

// record count forced into the trace store, and the row and refresh commands
module trace_store_hooks;

  import "DPI-C" function longint tb_store_preset();
  import "DPI-C" function void tb_controller_command(input bit active, input bit refresh);

  logic        preset_forced = 1'b0;
  logic [31:0] preset_value;

  always @(posedge trace_store.clk) begin
    automatic longint preset = tb_store_preset();
    if (preset >= 0) begin
      preset_value = 32'(preset);
      force trace_store.written = preset_value;
      preset_forced <= 1'b1;
    end else if (preset_forced) begin
      release trace_store.written;
      preset_forced <= 1'b0;
    end
    if (trace_store.controller.issue_active || trace_store.controller.issue_refresh)
      tb_controller_command(trace_store.controller.issue_active, trace_store.controller.issue_refresh);
  end

endmodule

// the host-read bypass of each scheduler, watched and, as a planted fault, held off
module bypass_hooks (
  input logic        clk,
  input logic [1:0]  port,
  input logic [31:0] cycle,
  input logic        host_bypass
);

  import "DPI-C" function bit tb_case_fault(input string kind);
  import "DPI-C" function void tb_host_bypass(input int port, input int unsigned cycle);

  initial if (tb_case_fault("bypass")) force scheduler.host_bypass = 1'b0;

  always @(posedge clk)
    if (host_bypass) tb_host_bypass(int'(port), cycle);

endmodule

// the rise of cell_done of every link transmitter at the input of shaper_chip
module cell_done_hooks
  import shaper_pkg::*;
;

  import "DPI-C" function void tb_cell_done(input int link);

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    always @(posedge fpga_top.link_cell_done[p]) tb_cell_done(p);
  end

endmodule

bind fpga_top first_cycle_drivers first_cycle_watch ();
bind fpga_top cell_done_hooks cell_done_watch ();
bind reset_control forced_resets forced_reset_watch ();
bind trace_store trace_store_hooks store_hooks ();
bind scheduler bypass_hooks bypass_watch (.clk, .port(2'(PORT)), .cycle, .host_bypass);

// the tier of stage 1 held at the excess tier, as a planted fault
module tier_hooks;

  import "DPI-C" function bit tb_case_fault(input string kind);

  initial if (tb_case_fault("committed_tier")) force scheduler_priority.committed_part = '0;

endmodule

bind scheduler_priority tier_hooks tier_watch ();
