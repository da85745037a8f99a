module rgmii_tx_idle (
  input  logic       clk,
  input  logic       rst_n,

  // ODDRX1F inputs for TXD and TX_CTL
  output logic [3:0] txd_rise,
  output logic [3:0] txd_fall,
  output logic       ctl_rise,
  output logic       ctl_fall
);

  // the transmit side only idles: TX_EN and TX_ER low, TXD zero
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {txd_rise, txd_fall, ctl_rise, ctl_fall} <= '0;
    else {txd_rise, txd_fall, ctl_rise, ctl_fall} <= '0;

endmodule
