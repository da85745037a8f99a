`timescale 1ps / 1fs

module tb_top (
  input  logic        ref_clk,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic        mdc,
  // the harness resolves the shared line from mdio__en and mdio__out with the PHYs and the pull-up
  inout  tri          mdio,

  output logic [3:0]  link_clk,
  output logic [15:0] link_lane,
  input  logic [3:0]  link_credit_clk,
  input  logic [3:0]  link_credit,

  input  logic        usb_clk,
  input  logic [7:0]  usb_host_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic [7:0]  usb_data_seen,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // conditions that the ECP5 clock models read by these names
  input  logic [1:0]  side_lock_lost,
  input  logic        edge_stop_ignored,

  // word clock domains held in reset from an exact instant, read by the bound reset hooks
  input  logic [1:0]  word_hold_forced,

  // the USB pins of the FPGA passed to the host on change only
  input  logic        usb_pins_on_change
);

  tri   [7:0]  usb_data;
  logic        usb_clk_at_fpga = 1'b0;
  logic [7:0]  usb_host_data_at_fpga;
  logic        usb_host_drives;
  logic        usb_rxf_n_at_fpga = 1'b1;
  logic        usb_txe_n_at_fpga = 1'b1;
  logic        fpga_usb_rd_n;
  logic        fpga_usb_wr_n;
  logic        fpga_usb_oe_n;
  logic        fpga_usb_siwu_n;
  tri   [31:0] sdram_dq;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;

  fpga_top dut (
    .ref_clk,
    .rgmii0_rxc(rgmii_rxc[0]),
    .rgmii0_rx_ctl(rgmii_rx_ctl[0]),
    .rgmii0_rxd(rgmii_rxd[3:0]),
    .rgmii0_txc(rgmii_txc[0]),
    .rgmii0_tx_ctl(rgmii_tx_ctl[0]),
    .rgmii0_txd(rgmii_txd[3:0]),
    .rgmii1_rxc(rgmii_rxc[1]),
    .rgmii1_rx_ctl(rgmii_rx_ctl[1]),
    .rgmii1_rxd(rgmii_rxd[7:4]),
    .rgmii1_txc(rgmii_txc[1]),
    .rgmii1_tx_ctl(rgmii_tx_ctl[1]),
    .rgmii1_txd(rgmii_txd[7:4]),
    .rgmii2_rxc(rgmii_rxc[2]),
    .rgmii2_rx_ctl(rgmii_rx_ctl[2]),
    .rgmii2_rxd(rgmii_rxd[11:8]),
    .rgmii2_txc(rgmii_txc[2]),
    .rgmii2_tx_ctl(rgmii_tx_ctl[2]),
    .rgmii2_txd(rgmii_txd[11:8]),
    .rgmii3_rxc(rgmii_rxc[3]),
    .rgmii3_rx_ctl(rgmii_rx_ctl[3]),
    .rgmii3_rxd(rgmii_rxd[15:12]),
    .rgmii3_txc(rgmii_txc[3]),
    .rgmii3_tx_ctl(rgmii_tx_ctl[3]),
    .rgmii3_txd(rgmii_txd[15:12]),
    .mdc,
    .mdio,
    .link0_clk(link_clk[0]),
    .link0_lane(link_lane[3:0]),
    .link0_credit_clk(link_credit_clk[0]),
    .link0_credit(link_credit[0]),
    .link1_clk(link_clk[1]),
    .link1_lane(link_lane[7:4]),
    .link1_credit_clk(link_credit_clk[1]),
    .link1_credit(link_credit[1]),
    .link2_clk(link_clk[2]),
    .link2_lane(link_lane[11:8]),
    .link2_credit_clk(link_credit_clk[2]),
    .link2_credit(link_credit[2]),
    .link3_clk(link_clk[3]),
    .link3_lane(link_lane[15:12]),
    .link3_credit_clk(link_credit_clk[3]),
    .link3_credit(link_credit[3]),
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq,
    .usb_clk(usb_clk_at_fpga),
    .usb_data,
    .usb_rxf_n(usb_rxf_n_at_fpga),
    .usb_txe_n(usb_txe_n_at_fpga),
    .usb_rd_n(fpga_usb_rd_n),
    .usb_wr_n(fpga_usb_wr_n),
    .usb_oe_n(fpga_usb_oe_n),
    .usb_siwu_n(fpga_usb_siwu_n)
  );

  // usb board and pin delays
  // The FPGA clocks its bridge pins ahead of usb_clk at its pins, and only the
  // delays of the board, the pins and the clock network put those edges after
  // the bridge's own. The typical values of the assumed figures of the I/O
  // timing budget are used: usb_clk reaches the FPGA's clock network 4.1 ns
  // after the bridge sends it, an FPGA output reaches the bridge 3.25 ns after
  // the FPGA's edge, and a bridge output reaches the FPGA's flop 1.7 ns after
  // the bridge drives it.
  localparam realtime USB_CLOCK_DELAY = 4100.0;
  localparam realtime USB_OUTPUT_DELAY = 3250.0;
  localparam realtime USB_INPUT_DELAY = 1700.0;

  always @(usb_clk) usb_clk_at_fpga <= #(USB_CLOCK_DELAY) usb_clk;
  always @(usb_rxf_n) usb_rxf_n_at_fpga <= #(USB_INPUT_DELAY) usb_rxf_n;
  always @(usb_txe_n) usb_txe_n_at_fpga <= #(USB_INPUT_DELAY) usb_txe_n;
  always @(usb_host_data) usb_host_data_at_fpga <= #(USB_INPUT_DELAY) usb_host_data;

  // The FPGA's outputs are delayed by continuous assignments, because a pin
  // that holds its power-up value through reset, as every pin flop of the
  // netlist does, makes no event for an always block to pass on. A case can
  // select that always block instead (usb_pins_on_change) to show the failure.
  pin_delay #(.DELAY(USB_OUTPUT_DELAY)) rd_delay (.on_change(usb_pins_on_change), .in(fpga_usb_rd_n), .out(usb_rd_n));
  pin_delay #(.DELAY(USB_OUTPUT_DELAY)) wr_delay (.on_change(usb_pins_on_change), .in(fpga_usb_wr_n), .out(usb_wr_n));
  pin_delay #(.DELAY(USB_OUTPUT_DELAY)) oe_delay (.on_change(usb_pins_on_change), .in(fpga_usb_oe_n), .out(usb_oe_n));
  pin_delay #(.DELAY(USB_OUTPUT_DELAY)) siwu_delay (.on_change(usb_pins_on_change), .in(fpga_usb_siwu_n),
                                                    .out(usb_siwu_n));
  pin_delay #(.DELAY(USB_OUTPUT_DELAY), .WIDTH(8)) data_delay (.on_change(usb_pins_on_change), .in(usb_data),
                                                               .out(usb_data_seen));

  // the bridge drives the bus while output enable is low at its pin
  pin_delay #(.DELAY(USB_INPUT_DELAY)) drive_delay (.on_change(usb_pins_on_change), .in(!usb_oe_n),
                                                    .out(usb_host_drives));
  assign usb_data = usb_host_drives ? usb_host_data_at_fpga : 8'bz;

  sdram_model sdram (
    .clk(sdram_clk),
    .cke(sdram_cke),
    .cs_n(sdram_cs_n),
    .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n),
    .we_n(sdram_we_n),
    .ba(sdram_ba),
    .a(sdram_a),
    .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

endmodule

// A delayed continuous assignment is inertial in Verilator. It passes every
// pulse of the USB pins, since none is shorter than a half cycle of usb_clk.
module pin_delay #(
  parameter realtime DELAY = 0.0,
  parameter int WIDTH = 1
) (
  input  logic             on_change,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] delayed;
  logic [WIDTH-1:0] changed;

  assign #(DELAY) delayed = in;
  always @(in) changed <= #(DELAY) in;

  assign out = on_change ? changed : delayed;

endmodule
