Pin and bank plan
=================

The board is laid out and the pinout is frozen. ``constraints/malahide_tmb.lpf``
holds every port's pin, I/O standard, termination and slew. It was placed and
routed with an I/O ring before it was committed (``runs/io_ring``), and no pin
moves after that commit.

Banks
-----

The LFE5U-85F in the CABGA756 package has 365 user pins. The counts below are
taken from the Trellis database of the device.

==== =================== ==== ===== ===================================================
Bank Place               Pins VCCIO Use
==== =================== ==== ===== ===================================================
7    left, upper         48   2.5 V lanes 0 to 15 (boards 0 and 1), TTC clock, L1A, BC0, resync
2    right, upper        48   2.5 V lanes 16 to 31 (boards 2 and 3)
6    left, lower         64   2.5 V GEM data (56) and GEM forwarded clock
3    right, lower        64   2.5 V primitive outputs (32) and forwarded output clock
0    top, left half      56   2.5 V RGMII, PHY reference clock, MDC, MDIO, PHY reset
1    top, right half     48   3.3 V spare
4    bottom, right       24   3.3 V status LEDs, test points, board reset
8    bottom, left        13   3.3 V SPI configuration flash (dedicated pins)
==== =================== ==== ===== ===================================================

Where the device overrides the board description
------------------------------------------------

The board description puts the GEM and output buses on the bottom edge and the
configuration flash on the top. The device does not allow either.

* The bottom edge has bank 4 (24 pins) and bank 8 (13 pins), 37 user pins in
  all. The GEM bus needs 56 data pins and a clock, and the output bus 32 data
  pins and a clock, 90 pins together. Both buses therefore sit in the lower
  halves of the sides (banks 6 and 3), which are the pins nearest the bottom
  edge.
* The configuration flash must use the dedicated configuration pins, which are
  in bank 8 at the bottom-left corner. The flash clock is the dedicated MCLK
  pin and is reached through ``USRMCLK`` after configuration.

We keep the device figures and record the difference here.

Clock inputs
------------

============ ====== ================ =============================================
Port         Pin    Function         Use
============ ====== ================ =============================================
ttc_clk_p    C5/D5  ULC_GPLL0T_IN    machine clock into the upper-left PLL
gem_clk      AD1    LLC_GPLL0T_IN    GEM forwarded clock into the lower-left PLL
phy_clk125   A17    PCLKT0_1         PHY 125 MHz reference, Ethernet transmit
rgmii_rxc    C17    PCLKT0_0         PHY receive clock
============ ====== ================ =============================================

The 240 MHz lane edge clocks come from CLKOP of the upper-left PLL (bank 7) and
of the upper-right PLL (bank 2). The I/O ring showed that only CLKOP reaches an
``ECLKSYNCB`` over dedicated routing, so CLKOP is the edge clock output of both
PLLs and 120 MHz and 40 MHz come from CLKOS and CLKOS2.

Differential inputs
-------------------

LVDS inputs exist only in banks 2, 3, 6 and 7, and only on the A and C pins of
each site, with the negative leg on the B or D pin. Every lane and TTC pair
uses ``IO_TYPE=LVDS`` with the on-chip 100 ohm termination
(``DIFFRESISTOR=100``), which needs VCCIO 2.5 V in the bank. The top-level
port names the positive leg only (``lane_p[n]``), and the constraints file
gives the negative leg in a comment.

=========== ============= ==========================
Lanes       Bank, sites   Board
=========== ============= ==========================
0 to 7      7, rows 17-29 0 (half-strips 0 to 31)
8 to 15     7, rows 29-38 1 (half-strips 32 to 63)
16 to 23    2, rows 17-29 2 (half-strips 64 to 95)
24 to 31    2, rows 29-38 3 (half-strips 96 to 127)
=========== ============= ==========================

Single-ended outputs
--------------------

The output and RGMII pins are LVCMOS25 with fast slew. Trellis sets a drive
strength only on 3.3 V pins, so the 2.5 V outputs keep the default drive.
The board's signal-integrity simulation must use that default.
