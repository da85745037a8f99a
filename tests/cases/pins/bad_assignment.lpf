# the pin plan with one fault for every rule of scripts/check_pins.py
# expect: parse port pin duplicate io-type bank voltage clock-pin lvds-pad link-bank frequency generator

# clocks
FREQUENCY PORT "ref_clk" 25.000 MHZ;
FREQUENCY NET "core_clk" 25.000 MHZ;
FREQUENCY NET "eth_clk" 125.000 MHZ;
FREQUENCY NET "sdram_ctrl_clk" 100.000 MHZ;
FREQUENCY PORT "rgmii0_rxc" 125.000 MHZ;
FREQUENCY PORT "rgmii1_rxc" 125.000 MHZ;
FREQUENCY PORT "rgmii2_rxc" 125.000 MHZ;
FREQUENCY PORT "rgmii3_rxc" 125.000 MHZ;
FREQUENCY NET "edge_clk_left" 300.000 MHZ;
FREQUENCY NET "edge_clk_right" 300.000 MHZ;
FREQUENCY NET "word_clk_left" 150.000 MHZ;
FREQUENCY NET "word_clk_right" 150.000 MHZ;
FREQUENCY PORT "link0_credit_clk" 75.000 MHZ;
FREQUENCY PORT "link1_credit_clk" 75.000 MHZ;
FREQUENCY PORT "link2_credit_clk" 75.000 MHZ;
FREQUENCY PORT "link3_credit_clk" 75.000 MHZ;
FREQUENCY PORT "usb_clk" 60.000 MHZ;

# reference clock
LOCATE COMP "ref_clk" SITE "B3";
LOCATE COMP ref_clk SITE B3;
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;

# rgmii port 0
LOCATE COMP "rgmii0_rxc" SITE "C17";
IOBUF PORT "rgmii0_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rx_ctl" SITE "D14";
IOBUF PORT "rgmii0_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[0]" SITE "B14";
IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[1]" SITE "B14";
IOBUF PORT "rgmii0_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[2]" SITE "A14";
IOBUF PORT "rgmii0_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[3]" SITE "F15";
IOBUF PORT "rgmii0_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txc" SITE "D15";
IOBUF PORT "rgmii0_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_tx_ctl" SITE "C15";
IOBUF PORT "rgmii0_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[0]" SITE "A15";
IOBUF PORT "rgmii0_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[1]" SITE "F16";
IOBUF PORT "rgmii0_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[2]" SITE "E16";
IOBUF PORT "rgmii0_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[3]" SITE "D16";
IOBUF PORT "rgmii0_txd[3]" IO_TYPE=LVCMOS25;

# rgmii port 1
LOCATE COMP "rgmii1_rxc" SITE "A17";
IOBUF PORT "rgmii1_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rx_ctl" SITE "C9";
IOBUF PORT "rgmii1_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[0]" SITE "A9";
IOBUF PORT "rgmii1_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[1]" SITE "F10";
IOBUF PORT "rgmii1_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[2]" SITE "E10";
IOBUF PORT "rgmii1_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rxd[3]" SITE "D10";
IOBUF PORT "rgmii1_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txc" SITE "C10";
IOBUF PORT "rgmii1_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_tx_ctl" SITE "B10";
IOBUF PORT "rgmii1_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[0]" SITE "A10";
IOBUF PORT "rgmii1_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[1]" SITE "F11";
IOBUF PORT "rgmii1_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[2]" SITE "E11";
IOBUF PORT "rgmii1_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[3]" SITE "D11";
IOBUF PORT "rgmii1_txd[3]" IO_TYPE=LVCMOS25;

# rgmii port 2
LOCATE COMP "rgmii2_rxc" SITE "B22";
IOBUF PORT "rgmii2_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rx_ctl" SITE "A19";
IOBUF PORT "rgmii2_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rxd[0]" SITE "B19";
IOBUF PORT "rgmii2_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rxd[1]" SITE "C19";
IOBUF PORT "rgmii2_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rxd[2]" SITE "D19";
IOBUF PORT "rgmii2_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rxd[3]" SITE "E19";
IOBUF PORT "rgmii2_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txc" SITE "F19";
IOBUF PORT "rgmii2_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_tx_ctl" SITE "A20";
IOBUF PORT "rgmii2_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[0]" SITE "C20";
IOBUF PORT "rgmii2_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[1]" SITE "D20";
IOBUF PORT "rgmii2_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[2]" SITE "F20";
IOBUF PORT "rgmii2_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[3]" SITE "A22";
IOBUF PORT "rgmii2_txd[3]" IO_TYPE=LVCMOS25;

# rgmii port 3
LOCATE COMP "rgmii3_rxc" SITE "E17";
IOBUF PORT "rgmii3_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rx_ctl" SITE "E22";
IOBUF PORT "rgmii3_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rxd[0]" SITE "F22";
IOBUF PORT "rgmii3_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rxd[1]" SITE "A23";
IOBUF PORT "rgmii3_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rxd[2]" SITE "B23";
IOBUF PORT "rgmii3_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rxd[3]" SITE "C23";
IOBUF PORT "rgmii3_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txc" SITE "D23";
IOBUF PORT "rgmii3_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_tx_ctl" SITE "E23";
IOBUF PORT "rgmii3_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[0]" SITE "F23";
IOBUF PORT "rgmii3_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[1]" SITE "A24";
IOBUF PORT "rgmii3_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[2]" SITE "C24";
IOBUF PORT "rgmii3_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[3]" SITE "Z99";
IOBUF PORT "rgmii3_txd[3]" IO_TYPE=LVCMOS25;

# management
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio" SITE "A7";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25;

# fabric link 0
LOCATE COMP "link0_lane[0]" SITE "D4";
IOBUF PORT "link0_lane[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "link0_lane[1]" SITE "B1";
IOBUF PORT "link0_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link0_lane[2]" SITE "F2";
IOBUF PORT "link0_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link0_lane[3]" SITE "H2";
IOBUF PORT "link0_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link0_clk" SITE "F3";
IOBUF PORT "link0_clk" IO_TYPE=LVDS;
LOCATE COMP "link0_credit_clk" SITE "P6";
IOBUF PORT "link0_credit_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_credit" SITE "K5";
IOBUF PORT "link0_credit" IO_TYPE=LVDS DIFFRESISTOR=100;

# fabric link 1
LOCATE COMP "link1_lane[0]" SITE "K2";
IOBUF PORT "link1_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "link1_lane[1]" SITE "L2";
IOBUF PORT "link1_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link1_lane[2]" SITE "K6";
IOBUF PORT "link1_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link1_lane[3]" SITE "C28";
IOBUF PORT "link1_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link1_clk" SITE "H6";
IOBUF PORT "link1_clk" IO_TYPE=LVDS;
LOCATE COMP "link1_credit_clk" SITE "N6";
IOBUF PORT "link1_credit_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_credit" SITE "L7";
IOBUF PORT "link1_credit" IO_TYPE=LVDS DIFFRESISTOR=100;

# fabric link 2
LOCATE COMP "link2_lane[0]" SITE "D29";
IOBUF PORT "link2_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "link2_lane[1]" SITE "C31";
IOBUF PORT "link2_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link2_lane[2]" SITE "F31";
IOBUF PORT "link2_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link2_lane[3]" SITE "H31";
IOBUF PORT "link2_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link2_clk" SITE "F30";
IOBUF PORT "link2_clk" IO_TYPE=LVDS;
LOCATE COMP "link2_credit_clk" SITE "P27";
IOBUF PORT "link2_credit_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_credit" SITE "K28";
IOBUF PORT "link2_credit" IO_TYPE=LVDS DIFFRESISTOR=100;

# fabric link 3
LOCATE COMP "link3_lane[0]" SITE "K31";
IOBUF PORT "link3_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "link3_lane[1]" SITE "L31";
IOBUF PORT "link3_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link3_lane[2]" SITE "K27";
IOBUF PORT "link3_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link3_lane[3]" SITE "N30";
IOBUF PORT "link3_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link3_clk" SITE "H27";
IOBUF PORT "link3_clk" IO_TYPE=LVDS;
LOCATE COMP "link3_credit_clk" SITE "N27";
IOBUF PORT "link3_credit_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_credit" SITE "L26";
IOBUF PORT "link3_credit" IO_TYPE=LVDS DIFFRESISTOR=100;

# sdram
LOCATE COMP "sdram_clk" SITE "AM28";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "AM29";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n" SITE "AL28";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "AK28";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "AK32";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "AJ32";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "AM30";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]" SITE "AL30";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[0]" SITE "J30";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[1]" SITE "AJ31";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[2]" SITE "AM31";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[3]" SITE "AL32";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[4]" SITE "AG28";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[5]" SITE "AG29";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[6]" SITE "AJ28";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[7]" SITE "AH28";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[8]" SITE "AH30";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[9]" SITE "AG30";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[10]" SITE "AK29";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[11]" SITE "AK30";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[12]" SITE "AH32";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[0]" SITE "R32";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "T31";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "W30";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "Y30";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "T32";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "U32";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]" SITE "V32";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]" SITE "W32";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "Y26";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[8]" SITE "Y27";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]" SITE "Y28";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "W28";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "Y29";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "W29";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "AB26";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "AC27";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "AB28";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "AB27";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[16]" SITE "AC26";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[17]" SITE "AD26";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[18]" SITE "AD27";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[19]" SITE "AE27";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[20]" SITE "AE28";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[21]" SITE "AE29";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[22]" SITE "AB30";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[23]" SITE "AB29";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[2]" SITE "AC28";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[24]" SITE "AD29";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[25]" SITE "W31";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[26]" SITE "Y32";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[27]" SITE "AD30";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[28]" SITE "AE30";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[29]" SITE "AC30";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[30]" SITE "AB31";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[31]" SITE "AC31";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[3]" SITE "AE31";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;

# usb bridge
LOCATE COMP "usb_clk" SITE "P28";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "R29";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "T28";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]" SITE "T29";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]" SITE "U28";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]" SITE "U29";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]" SITE "V27";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]" SITE "V26";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]" SITE "P31";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "P30";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "R30";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "T30";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "N32";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "P32";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "U31";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;
