# Pins and clocks of gt_top on the LFE5U-85F-7 in CABGA554

SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# timing system, bank 7, 2.5 V
LOCATE COMP "ttc_clk" SITE "C2";
LOCATE COMP "ttc_cmd" SITE "D4";
IOBUF PORT "ttc_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "ttc_cmd" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ttc_clk" 40 MHZ;

# Links 0 and 1 share bank 7, and links 2 and 3 bank 2, so that each link
# takes its own edge clock index and nextpnr pairs it with its own CLKDIVF.

# link 0, bank 7, 2.5 V
LOCATE COMP "link0_clk" SITE "N6";
LOCATE COMP "link0_data[0]" SITE "K5";
LOCATE COMP "link0_data[1]" SITE "M6";
LOCATE COMP "link0_data[2]" SITE "J6";
LOCATE COMP "link0_data[3]" SITE "H4";
LOCATE COMP "link0_data[4]" SITE "F5";
IOBUF PORT "link0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link0_clk" 240 MHZ;

# link 1, bank 7, 2.5 V
LOCATE COMP "link1_clk" SITE "K4";
LOCATE COMP "link1_data[0]" SITE "H5";
LOCATE COMP "link1_data[1]" SITE "F2";
LOCATE COMP "link1_data[2]" SITE "E4";
LOCATE COMP "link1_data[3]" SITE "D2";
LOCATE COMP "link1_data[4]" SITE "E3";
IOBUF PORT "link1_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link1_clk" 240 MHZ;

# link 2, bank 2, 2.5 V
LOCATE COMP "link2_clk" SITE "N21";
LOCATE COMP "link2_data[0]" SITE "K22";
LOCATE COMP "link2_data[1]" SITE "M21";
LOCATE COMP "link2_data[2]" SITE "J21";
LOCATE COMP "link2_data[3]" SITE "H23";
LOCATE COMP "link2_data[4]" SITE "F22";
IOBUF PORT "link2_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link2_clk" 240 MHZ;

# link 3, bank 2, 2.5 V
LOCATE COMP "link3_clk" SITE "K23";
LOCATE COMP "link3_data[0]" SITE "H22";
LOCATE COMP "link3_data[1]" SITE "F25";
LOCATE COMP "link3_data[2]" SITE "E23";
LOCATE COMP "link3_data[3]" SITE "D25";
LOCATE COMP "link3_data[4]" SITE "E24";
IOBUF PORT "link3_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link3_clk" 240 MHZ;

# output link, bank 6, true LVDS drivers on A pads only
LOCATE COMP "out_data[0]" SITE "P4";
LOCATE COMP "out_clk" SITE "R4";
LOCATE COMP "out_data[1]" SITE "V4";
IOBUF PORT "out_data[0]" IO_TYPE=LVDS;
IOBUF PORT "out_data[1]" IO_TYPE=LVDS;
IOBUF PORT "out_clk" IO_TYPE=LVDS;

# local oscillator, bank 1, dedicated input of the upper-right PLL
LOCATE COMP "osc25" SITE "A24";
IOBUF PORT "osc25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc25" 25 MHZ;

# RGMII, bank 1, 2.5 V
LOCATE COMP "eth_rxc" SITE "D13";
LOCATE COMP "eth_rx_ctl" SITE "C13";
LOCATE COMP "eth_rxd[0]" SITE "C14";
LOCATE COMP "eth_rxd[1]" SITE "B13";
LOCATE COMP "eth_rxd[2]" SITE "B14";
LOCATE COMP "eth_rxd[3]" SITE "A14";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_rxc" 125 MHZ;

LOCATE COMP "eth_txc" SITE "A15";
LOCATE COMP "eth_tx_ctl" SITE "D16";
LOCATE COMP "eth_txd[0]" SITE "E16";
LOCATE COMP "eth_txd[1]" SITE "B16";
LOCATE COMP "eth_txd[2]" SITE "C16";
LOCATE COMP "eth_txd[3]" SITE "A16";
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management and reconfiguration request, bank 0, 2.5 V, eth_mdio bidirectional
LOCATE COMP "eth_mdc" SITE "C10";
LOCATE COMP "eth_mdio" SITE "B10";
LOCATE COMP "eth_rst_n" SITE "A10";
LOCATE COMP "reconfig_n" SITE "A11";
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "eth_rst_n" IO_TYPE=LVCMOS25;
IOBUF PORT "reconfig_n" IO_TYPE=LVCMOS25;

# configuration flash, bank 8, 3.3 V, clock through USRMCLK
LOCATE COMP "flash_cs_n" SITE "AB2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";
LOCATE COMP "flash_wp_n" SITE "AF2";
LOCATE COMP "flash_hold_n" SITE "AE1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33;
