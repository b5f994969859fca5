# Pin plan of the trigger motherboard, LFE5U-85F-8BG756
# Frozen with the board layout. LVDS negative legs sit on the paired B or D pin
# of each site and are not listed as ports.

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;
SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON MCCLK_FREQ=38.8;

# ======================================================================
# BANK 7 (LEFT UPPER, VCCIO 2.5 V): TTC AND LANES OF BOARDS 0 AND 1
# ======================================================================

# TTC
LOCATE COMP "ttc_clk_p"    SITE "C5";   # ULC_GPLL0T_IN, negative leg D5
LOCATE COMP "ttc_l1a_p"    SITE "C4";   # negative leg C3
LOCATE COMP "ttc_bc0_p"    SITE "D4";   # negative leg E4
LOCATE COMP "ttc_resync_p" SITE "F4";   # negative leg F5
IOBUF PORT "ttc_clk_p"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "ttc_l1a_p"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "ttc_bc0_p"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "ttc_resync_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ttc_clk_p" 40.079 MHz;

# Lanes 0 to 15
LOCATE COMP "lane_p[0]"  SITE "B1";   # negative leg C2
LOCATE COMP "lane_p[1]"  SITE "D3";   # negative leg D2
LOCATE COMP "lane_p[2]"  SITE "F3";   # negative leg E3
LOCATE COMP "lane_p[3]"  SITE "C1";   # negative leg D1
LOCATE COMP "lane_p[4]"  SITE "F2";   # negative leg E1
LOCATE COMP "lane_p[5]"  SITE "F1";   # negative leg H1
LOCATE COMP "lane_p[6]"  SITE "H2";   # negative leg H3
LOCATE COMP "lane_p[7]"  SITE "J3";   # negative leg K3
LOCATE COMP "lane_p[8]"  SITE "K2";   # negative leg J1
LOCATE COMP "lane_p[9]"  SITE "K1";   # negative leg L1
LOCATE COMP "lane_p[10]" SITE "L2";   # negative leg L3
LOCATE COMP "lane_p[11]" SITE "J4";   # negative leg K4
LOCATE COMP "lane_p[12]" SITE "H6";   # negative leg H5
LOCATE COMP "lane_p[13]" SITE "J7";   # negative leg J6
LOCATE COMP "lane_p[14]" SITE "K6";   # negative leg K7
LOCATE COMP "lane_p[15]" SITE "K5";   # negative leg L4

# ======================================================================
# BANK 2 (RIGHT UPPER, VCCIO 2.5 V): LANES OF BOARDS 2 AND 3
# ======================================================================

LOCATE COMP "lane_p[16]" SITE "B32";  # negative leg C31
LOCATE COMP "lane_p[17]" SITE "D30";  # negative leg D31
LOCATE COMP "lane_p[18]" SITE "F30";  # negative leg E30
LOCATE COMP "lane_p[19]" SITE "C32";  # negative leg D32
LOCATE COMP "lane_p[20]" SITE "F31";  # negative leg E32
LOCATE COMP "lane_p[21]" SITE "F32";  # negative leg H32
LOCATE COMP "lane_p[22]" SITE "H31";  # negative leg H30
LOCATE COMP "lane_p[23]" SITE "J30";  # negative leg K30
LOCATE COMP "lane_p[24]" SITE "K31";  # negative leg J32
LOCATE COMP "lane_p[25]" SITE "K32";  # negative leg L32
LOCATE COMP "lane_p[26]" SITE "L31";  # negative leg L30
LOCATE COMP "lane_p[27]" SITE "J29";  # negative leg K29
LOCATE COMP "lane_p[28]" SITE "H27";  # negative leg H28
LOCATE COMP "lane_p[29]" SITE "J26";  # negative leg J27
LOCATE COMP "lane_p[30]" SITE "K27";  # negative leg K26
LOCATE COMP "lane_p[31]" SITE "K28";  # negative leg L29

IOBUF PORT "lane_p[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[4]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[6]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[7]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[8]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[9]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[23]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[24]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[25]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[26]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[27]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[28]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[29]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[30]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lane_p[31]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ======================================================================
# BANK 6 (LEFT LOWER, VCCIO 2.5 V): GEM CLUSTER BUS
# ======================================================================

LOCATE COMP "gem_clk" SITE "AD1";     # LLC_GPLL0T_IN
IOBUF PORT "gem_clk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "gem_clk" 40.079 MHz;

LOCATE COMP "gem_data[0]"  SITE "P5";
LOCATE COMP "gem_data[1]"  SITE "P4";
LOCATE COMP "gem_data[2]"  SITE "R7";
LOCATE COMP "gem_data[3]"  SITE "T7";
LOCATE COMP "gem_data[4]"  SITE "R6";
LOCATE COMP "gem_data[5]"  SITE "T6";
LOCATE COMP "gem_data[6]"  SITE "U6";
LOCATE COMP "gem_data[7]"  SITE "U7";
LOCATE COMP "gem_data[8]"  SITE "R4";
LOCATE COMP "gem_data[9]"  SITE "T5";
LOCATE COMP "gem_data[10]" SITE "T4";
LOCATE COMP "gem_data[11]" SITE "U5";
LOCATE COMP "gem_data[12]" SITE "U4";
LOCATE COMP "gem_data[13]" SITE "V4";
LOCATE COMP "gem_data[14]" SITE "V6";
LOCATE COMP "gem_data[15]" SITE "V7";
LOCATE COMP "gem_data[16]" SITE "P2";
LOCATE COMP "gem_data[17]" SITE "P3";
LOCATE COMP "gem_data[18]" SITE "R3";
LOCATE COMP "gem_data[19]" SITE "T3";
LOCATE COMP "gem_data[20]" SITE "N1";
LOCATE COMP "gem_data[21]" SITE "P1";
LOCATE COMP "gem_data[22]" SITE "U2";
LOCATE COMP "gem_data[23]" SITE "U3";
LOCATE COMP "gem_data[24]" SITE "R1";
LOCATE COMP "gem_data[25]" SITE "T2";
LOCATE COMP "gem_data[26]" SITE "W3";
LOCATE COMP "gem_data[27]" SITE "Y3";
LOCATE COMP "gem_data[28]" SITE "T1";
LOCATE COMP "gem_data[29]" SITE "U1";
LOCATE COMP "gem_data[30]" SITE "V1";
LOCATE COMP "gem_data[31]" SITE "W1";
LOCATE COMP "gem_data[32]" SITE "Y7";
LOCATE COMP "gem_data[33]" SITE "Y6";
LOCATE COMP "gem_data[34]" SITE "Y5";
LOCATE COMP "gem_data[35]" SITE "W5";
LOCATE COMP "gem_data[36]" SITE "Y4";
LOCATE COMP "gem_data[37]" SITE "W4";
LOCATE COMP "gem_data[38]" SITE "AB7";
LOCATE COMP "gem_data[39]" SITE "AC6";
LOCATE COMP "gem_data[40]" SITE "AB5";
LOCATE COMP "gem_data[41]" SITE "AB6";
LOCATE COMP "gem_data[42]" SITE "AC7";
LOCATE COMP "gem_data[43]" SITE "AD7";
LOCATE COMP "gem_data[44]" SITE "AD6";
LOCATE COMP "gem_data[45]" SITE "AE6";
LOCATE COMP "gem_data[46]" SITE "AE5";
LOCATE COMP "gem_data[47]" SITE "AE4";
LOCATE COMP "gem_data[48]" SITE "AB3";
LOCATE COMP "gem_data[49]" SITE "AB4";
LOCATE COMP "gem_data[50]" SITE "AC5";
LOCATE COMP "gem_data[51]" SITE "AD4";
LOCATE COMP "gem_data[52]" SITE "W2";
LOCATE COMP "gem_data[53]" SITE "Y1";
LOCATE COMP "gem_data[54]" SITE "AD3";
LOCATE COMP "gem_data[55]" SITE "AE3";
IOBUF PORT "gem_data[0]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[1]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[2]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[3]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[4]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[5]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[6]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[7]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[8]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[9]"  IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[10]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[11]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[12]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[13]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[14]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[15]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[16]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[17]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[18]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[19]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[20]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[21]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[22]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[23]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[24]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[25]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[26]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[27]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[28]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[29]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[30]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[31]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[32]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[33]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[34]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[35]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[36]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[37]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[38]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[39]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[40]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[41]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[42]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[43]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[44]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[45]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[46]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[47]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[48]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[49]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[50]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[51]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[52]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[53]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[54]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "gem_data[55]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# ======================================================================
# BANK 3 (RIGHT LOWER, VCCIO 2.5 V): TRIGGER PRIMITIVE OUTPUT
# ======================================================================

LOCATE COMP "prim0_data[0]"  SITE "P28";
LOCATE COMP "prim0_data[1]"  SITE "P29";
LOCATE COMP "prim0_data[2]"  SITE "R26";
LOCATE COMP "prim0_data[3]"  SITE "T26";
LOCATE COMP "prim0_data[4]"  SITE "R27";
LOCATE COMP "prim0_data[5]"  SITE "T27";
LOCATE COMP "prim0_data[6]"  SITE "U27";
LOCATE COMP "prim0_data[7]"  SITE "U26";
LOCATE COMP "prim0_data[8]"  SITE "R29";
LOCATE COMP "prim0_data[9]"  SITE "T28";
LOCATE COMP "prim0_data[10]" SITE "T29";
LOCATE COMP "prim0_data[11]" SITE "U28";
LOCATE COMP "prim0_data[12]" SITE "U29";
LOCATE COMP "prim0_data[13]" SITE "V29";
LOCATE COMP "prim0_data[14]" SITE "V27";
LOCATE COMP "prim0_data[15]" SITE "V26";
LOCATE COMP "prim1_data[0]"  SITE "P31";
LOCATE COMP "prim1_data[1]"  SITE "P30";
LOCATE COMP "prim1_data[2]"  SITE "R30";
LOCATE COMP "prim1_data[3]"  SITE "T30";
LOCATE COMP "prim1_data[4]"  SITE "N32";
LOCATE COMP "prim1_data[5]"  SITE "P32";
LOCATE COMP "prim1_data[6]"  SITE "U31";
LOCATE COMP "prim1_data[7]"  SITE "U30";
LOCATE COMP "prim1_data[8]"  SITE "R32";
LOCATE COMP "prim1_data[9]"  SITE "T31";
LOCATE COMP "prim1_data[10]" SITE "W30";
LOCATE COMP "prim1_data[11]" SITE "Y30";
LOCATE COMP "prim1_data[12]" SITE "T32";
LOCATE COMP "prim1_data[13]" SITE "U32";
LOCATE COMP "prim1_data[14]" SITE "V32";
LOCATE COMP "prim1_data[15]" SITE "W32";
LOCATE COMP "prim_clk"       SITE "Y26";
IOBUF PORT "prim0_data[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[2]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[3]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[4]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[5]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[6]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[7]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[8]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[9]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim0_data[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[2]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[3]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[4]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[5]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[6]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[7]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[8]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[9]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim1_data[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "prim_clk"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ======================================================================
# BANK 0 (TOP, VCCIO 2.5 V): RGMII AND PHY MANAGEMENT
# ======================================================================

LOCATE COMP "phy_clk125"     SITE "A17";  # PCLKT0_1
LOCATE COMP "rgmii_rxc"      SITE "C17";  # PCLKT0_0
LOCATE COMP "rgmii_rx_ctl"   SITE "F15";
LOCATE COMP "rgmii_rxd[0]"   SITE "F16";
LOCATE COMP "rgmii_rxd[1]"   SITE "E16";
LOCATE COMP "rgmii_rxd[2]"   SITE "D16";
LOCATE COMP "rgmii_rxd[3]"   SITE "C16";
LOCATE COMP "rgmii_txc"      SITE "A14";
LOCATE COMP "rgmii_tx_ctl"   SITE "B14";
LOCATE COMP "rgmii_txd[0]"   SITE "F14";
LOCATE COMP "rgmii_txd[1]"   SITE "E14";
LOCATE COMP "rgmii_txd[2]"   SITE "D14";
LOCATE COMP "rgmii_txd[3]"   SITE "C14";
LOCATE COMP "phy_mdc"        SITE "F13";
LOCATE COMP "phy_mdio"       SITE "D13";
LOCATE COMP "phy_reset_n"    SITE "C13";
IOBUF PORT "phy_clk125"   IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxc"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_txc"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_mdc"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "phy_mdio"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_reset_n"  IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
FREQUENCY PORT "phy_clk125" 125 MHz;
FREQUENCY PORT "rgmii_rxc"  125 MHz;

# ======================================================================
# BANK 4 (BOTTOM RIGHT, VCCIO 3.3 V): STATUS LEDS, TEST POINTS, BOARD RESET
# ======================================================================

LOCATE COMP "led[0]"        SITE "AM28";
LOCATE COMP "led[1]"        SITE "AM29";
LOCATE COMP "led[2]"        SITE "AL28";
LOCATE COMP "led[3]"        SITE "AK28";
LOCATE COMP "led[4]"        SITE "AK32";
LOCATE COMP "led[5]"        SITE "AJ32";
LOCATE COMP "led[6]"        SITE "AM30";
LOCATE COMP "led[7]"        SITE "AL30";
LOCATE COMP "test_point[0]" SITE "AK31";
LOCATE COMP "test_point[1]" SITE "AJ31";
LOCATE COMP "test_point[2]" SITE "AM31";
LOCATE COMP "test_point[3]" SITE "AL32";
LOCATE COMP "test_point[4]" SITE "AG28";
LOCATE COMP "test_point[5]" SITE "AG29";
LOCATE COMP "test_point[6]" SITE "AJ28";
LOCATE COMP "test_point[7]" SITE "AH28";
LOCATE COMP "board_reset_n" SITE "AJ29";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "test_point[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "test_point[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "test_point[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "test_point[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "test_point[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "test_point[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "test_point[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "test_point[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# ======================================================================
# BANK 8 (BOTTOM LEFT, VCCIO 3.3 V): CONFIGURATION FLASH
# ======================================================================

# The flash clock is the dedicated MCLK pin, reached through USRMCLK.
LOCATE COMP "flash_cs_n"   SITE "AG3";  # SN/CSN
LOCATE COMP "flash_mosi"   SITE "AK2";  # D0/MOSI
LOCATE COMP "flash_miso"   SITE "AJ2";  # D1/MISO
LOCATE COMP "flash_wp_n"   SITE "AM2";  # D2
LOCATE COMP "flash_hold_n" SITE "AL1";  # D3
IOBUF PORT "flash_cs_n"   IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=UP;
IOBUF PORT "flash_mosi"   IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "flash_miso"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "flash_wp_n"   IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=UP;
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=UP;

