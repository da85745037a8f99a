`timescale 1ps / 1fs

module fourstate_tb;

  localparam realtime RELEASE_TIMEOUT = 60.0e6;
  localparam realtime SETTLE = 2.0e6;
  localparam realtime WINDOW = 30.0e6;

  // the odd interval keeps samples off the clock edges
  localparam realtime SAMPLE_STEP = 997.3;

  logic       ref_clk = 1'b0;
  logic [3:0] rxc = '0;
  logic [3:0] credit_clk = '0;
  logic       usb_clk = 1'b0;

  // board clocks, each with its own phase
  always #20000.0 ref_clk = !ref_clk;

  for (genvar p = 0; p < 4; p++) begin : board_clock
    initial begin
      #(1234.5 * (p + 1));
      forever #4000.0 rxc[p] = !rxc[p];
    end

    initial begin
      #(2345.6 * (p + 1));
      forever #6666.667 credit_clk[p] = !credit_clk[p];
    end
  end

  initial begin
    #777.7;
    forever #8333.333 usb_clk = !usb_clk;
  end

  // pins
  wire        rgmii0_txc, rgmii1_txc, rgmii2_txc, rgmii3_txc;
  wire        rgmii0_tx_ctl, rgmii1_tx_ctl, rgmii2_tx_ctl, rgmii3_tx_ctl;
  wire [3:0]  rgmii0_txd, rgmii1_txd, rgmii2_txd, rgmii3_txd;
  wire        mdc;
  tri         mdio;
  wire        link0_clk, link1_clk, link2_clk, link3_clk;
  wire [3:0]  link0_lane, link1_lane, link2_lane, link3_lane;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  tri  [31:0] sdram_dq;
  tri  [7:0]  usb_data;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // the host drives the usb bus while the bridge holds OE# low
  assign usb_data = usb_oe_n === 1'b0 ? 8'h00 : 8'bz;

  fpga_top dut (
    .ref_clk(ref_clk),
    .rgmii0_rxc(rxc[0]), .rgmii0_rx_ctl(1'b0), .rgmii0_rxd(4'h0),
    .rgmii0_txc(rgmii0_txc), .rgmii0_tx_ctl(rgmii0_tx_ctl), .rgmii0_txd(rgmii0_txd),
    .rgmii1_rxc(rxc[1]), .rgmii1_rx_ctl(1'b0), .rgmii1_rxd(4'h0),
    .rgmii1_txc(rgmii1_txc), .rgmii1_tx_ctl(rgmii1_tx_ctl), .rgmii1_txd(rgmii1_txd),
    .rgmii2_rxc(rxc[2]), .rgmii2_rx_ctl(1'b0), .rgmii2_rxd(4'h0),
    .rgmii2_txc(rgmii2_txc), .rgmii2_tx_ctl(rgmii2_tx_ctl), .rgmii2_txd(rgmii2_txd),
    .rgmii3_rxc(rxc[3]), .rgmii3_rx_ctl(1'b0), .rgmii3_rxd(4'h0),
    .rgmii3_txc(rgmii3_txc), .rgmii3_tx_ctl(rgmii3_tx_ctl), .rgmii3_txd(rgmii3_txd),
    .mdc(mdc),
    .mdio(mdio),
    .link0_clk(link0_clk), .link0_lane(link0_lane),
    .link0_credit_clk(credit_clk[0]), .link0_credit(1'b0),
    .link1_clk(link1_clk), .link1_lane(link1_lane),
    .link1_credit_clk(credit_clk[1]), .link1_credit(1'b0),
    .link2_clk(link2_clk), .link2_lane(link2_lane),
    .link2_credit_clk(credit_clk[2]), .link2_credit(1'b0),
    .link3_clk(link3_clk), .link3_lane(link3_lane),
    .link3_credit_clk(credit_clk[3]), .link3_credit(1'b0),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq),
    .usb_clk(usb_clk),
    .usb_data(usb_data),
    .usb_rxf_n(1'b1),
    .usb_txe_n(1'b1),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n)
  );

  // checking
  logic   checking = 1'b0;
  logic   sample_clock = 1'b0;
  int     samples = 0;
  int     findings = 0;
  string  failing [$];

  task automatic check(input string name, input logic [31:0] value, input logic enabled = 1'b1);
    bit known;
    if (enabled !== 1'b0 && $isunknown(value)) begin
      known = 1'b0;
      foreach (failing[n]) if (failing[n] == name) known = 1'b1;
      if (!known) begin
        failing.push_back(name);
        $display("FAIL: %s is %0b at %0.3f us", name, value, $realtime / 1.0e6);
      end
      findings++;
    end
  endtask

  task automatic check_pins();
    check("rgmii0_txc", rgmii0_txc);
    check("rgmii1_txc", rgmii1_txc);
    check("rgmii2_txc", rgmii2_txc);
    check("rgmii3_txc", rgmii3_txc);
    check("rgmii0_tx_ctl", rgmii0_tx_ctl);
    check("rgmii1_tx_ctl", rgmii1_tx_ctl);
    check("rgmii2_tx_ctl", rgmii2_tx_ctl);
    check("rgmii3_tx_ctl", rgmii3_tx_ctl);
    check("rgmii0_txd", rgmii0_txd, rgmii0_tx_ctl);
    check("rgmii1_txd", rgmii1_txd, rgmii1_tx_ctl);
    check("rgmii2_txd", rgmii2_txd, rgmii2_tx_ctl);
    check("rgmii3_txd", rgmii3_txd, rgmii3_tx_ctl);
    check("mdc", mdc);
    check("link0_clk", link0_clk);
    check("link1_clk", link1_clk);
    check("link2_clk", link2_clk);
    check("link3_clk", link3_clk);
    check("link0_lane", link0_lane);
    check("link1_lane", link1_lane);
    check("link2_lane", link2_lane);
    check("link3_lane", link3_lane);
    check("sdram_clk", sdram_clk);
    check("sdram_cke", sdram_cke);
    check("sdram_cs_n", sdram_cs_n);
    check("sdram_ras_n", sdram_ras_n);
    check("sdram_cas_n", sdram_cas_n);
    check("sdram_we_n", sdram_we_n);
    check("sdram_dqm", sdram_dqm);
    check("sdram_ba", sdram_ba, !sdram_cs_n);
    check("sdram_a", sdram_a, !sdram_cs_n);
    check("usb_rd_n", usb_rd_n);
    check("usb_wr_n", usb_wr_n);
    check("usb_oe_n", usb_oe_n);
    check("usb_siwu_n", usb_siwu_n);
  endtask

  task automatic check_core();
    check("core.rst_n", dut.chip.core.rst_n);
    check("core.reg_valid", dut.chip.core.reg_valid);
    check("core.reg_write", dut.chip.core.reg_write, dut.chip.core.reg_valid);
    check("core.reg_ack", dut.chip.core.reg_ack);
    check("core.reg_error", dut.chip.core.reg_error, dut.chip.core.reg_ack);
    check("core.trace_valid", dut.chip.core.trace_valid);
    check("core.trace_ready", dut.chip.core.trace_ready);
  endtask

  for (genvar p = 0; p < 4; p++) begin : core_port
    always @(posedge checking or negedge sample_clock)
      if (checking) begin
        check($sformatf("core.in_valid[%0d]", p), dut.chip.core.in_valid[p]);
        check($sformatf("core.in_ready[%0d]", p), dut.chip.core.in_ready[p]);
        check($sformatf("core.in_flush[%0d]", p), dut.chip.core.in_flush[p]);
        check($sformatf("core.rx_tick[%0d]", p), dut.chip.core.rx_tick[p]);
        check($sformatf("core.rx_clock_lost[%0d]", p), dut.chip.core.rx_clock_lost[p]);
        check($sformatf("core.tx_valid[%0d]", p), dut.chip.core.tx_valid[p]);
        check($sformatf("core.tx_ready[%0d]", p), dut.chip.core.tx_ready[p]);
        check($sformatf("core.tx_flush[%0d]", p), dut.chip.core.tx_flush[p]);
        check($sformatf("core.cell_sent[%0d]", p), dut.chip.core.cell_sent[p]);
        check($sformatf("core.credit_valid[%0d]", p), dut.chip.core.credit_valid[p]);
        check($sformatf("core.credit_tick[%0d]", p), dut.chip.core.credit_tick[p]);
      end
  end

  always @(posedge checking or negedge sample_clock)
    if (checking) begin
      check_pins();
      check_core();
      samples++;
    end

  // run
  realtime released;

  initial begin
    fork
      wait (dut.domain_rst_n === '1);
      #(RELEASE_TIMEOUT);
    join_any
    if (dut.domain_rst_n !== '1) begin
      $display("FAIL: domain resets not all released after %0.1f us, domain_rst_n %b",
               RELEASE_TIMEOUT / 1.0e6, dut.domain_rst_n);
      $display("RESULT fail");
      $fatal(1);
    end
    released = $realtime;
    $display("every domain out of reset at %0.3f us", released / 1.0e6);

    #(SETTLE);
    checking = 1'b1;
    fork
      forever #(SAMPLE_STEP / 2.0) sample_clock = !sample_clock;
    join_none
    #(WINDOW);
    checking = 1'b0;

    $display("checked %0d samples from %0.3f us to %0.3f us, core cycle %0d",
             samples, (released + SETTLE) / 1.0e6, $realtime / 1.0e6, dut.chip.core.cycle);
    if (samples == 0 || findings != 0) begin
      $display("%0d unknown samples on %0d signals", findings, failing.size());
      $display("RESULT fail");
      $fatal(1);
    end
    $display("RESULT pass");
    $finish;
  end

endmodule
