Derivations
===========

This note derives the latency, the retrain time, the GEM arrival window, the
readout load and the resource budget. Figures that come from outside the
design and have not been measured are marked (assumed) and are collected in
the first table. Every clocked figure is given at the nominal 40 MHz crossing
(25 ns, clk120 cycle 8.33 ns). At the collider's 40.079 MHz every clocked
step shrinks by the same factor, so a result counted in crossings does not
change.

Assumed figures
---------------

===  ===============  ==========================================================================================
ID   Value            Figure
===  ===============  ==========================================================================================
A1   8.33 ns          skew at the pins between all 32 lanes, at most one clk120 cycle
A2   25 ps, 128 taps  DELAYF tap, so the delay range is 3.2 ns or about 1.5 unit intervals of 2.083 ns
A3   1.0 ns           input buffer delay, LVDS and LVCMOS25
A4   1 sclk cycle     IDDRX2F presents a 4-bit group one sclk cycle after it samples the group's last bit
A5   3.0 ns           ODDRX1F clock to pin, with the LVCMOS25 fast output buffer
A6                    the upper-left PLL's outputs keep the same phase against the machine clock after every
                      lock
A7   33.4 ns          the GEM clusters of a bunch crossing are complete at the pins at least this long before
                      the end of the third lane word of its triads, and at most seven crossings earlier than
                      that
A8   6.25 ns          IDDRX1F presents both halves of a crossing this long after the crossing ends at the pins,
                      with the lower-left PLL placing the samples mid-bit
A9   +-100 ppm        both PHY clocks
A10  1/2              chance that a CLKDIVF restart comes up in the other phase
===  ===============  ==========================================================================================

Latency
-------

The requirement is at most 12 crossings from the first bit of a triad at the
pins to the first bit of its primitive at the pins, the same after every
reset, retrain and power cycle. We count from the earliest triad bit of lane
word n. The start bit of layer L is bit 2+L, which is sent 9-L bit times
after the first bit of the word, so the earliest is layer 5, 4 bit times
(8.33 ns) after the first bit of the word.

The worst case is the earliest lane of the 32 at the skew limit (A1), at the
lane phase that puts the most time into the first sclk step.

=====  ======  ======  =========================================================================
Step   Cycles  ns      Register or delay
=====  ======  ======  =========================================================================
1              66.67   from the start bit of layer 5 to the end of word n+2 (32 bits at 480 Mb/s)
2              1.00    input buffer (A3)
3              3.18    DELAYF at 127 taps (A2)
4      1 sclk  8.33    rest of the 4-bit group holding the word's last bit, and the sample point
5      1 sclk  8.33    IDDRX2F output (A4)
6      1 sclk  8.33    gearbox register
7      1 sclk  8.33    check register
8      1 sclk  8.33    slot write
9      1       8.33    wait for the latest lane's write (A1)
10             2.08    sclk edge before the clk120 edge, at most half an eclk period
11     1       8.33    slot read, one cycle after the latest write (T-2)
12     1       8.33    crossing check, ``lanes_valid`` (T-1)
13     1       8.33    decode, stretch, GEM OR, image register (T)
14     2       16.67   slices 1 and 2 entering the array
15     5       41.67   scoring to the best template per key (T+7 for slice 2)
16     3       25.00   ghost, compare and choice cycles of slice 2 (T+10)
17     5       41.67   best two of six, table read, primitive words, ``prim_valid`` (T+15)
18     2       16.67   output hold register and ODDRX1F (T+17)
19             3.00    ODDRX1F clock to pin (A5)
Total  26      292.59  11.70 crossings, 7.4 ns (0.30 crossings) inside the requirement
=====  ======  ======  =========================================================================

The selection took one cycle more than first budgeted, to bring its choice
logic closer to its clock (``runs/ooc_select``). Counted from the first bit of
word n instead, the same path would take 300.9 ns, so the margin depends on
counting from the triad bit, as the requirement does. The top-level testbench
measures 274.5 to 280.7 ns without pad delays over four lane phases.

The lanes can have any phase against clk40. Step 4 takes the position of the
word's last bit within its 4-bit group and the sample point, at most one sclk
cycle. Because sclk is held in its phase against clk120 (see "Clocks and
resets", section sclk phase), a lane at a given phase always writes in the
same clk120 cycle, and the host sets the read one cycle later. As the lane
phase moves across a whole crossing, the latency moves in a sawtooth of one
sclk cycle, and the table holds its top. The output starts a fixed 19 cycles
after the slot read. It is launched from clk120, so no clk40 edge is awaited.

The latency is the same after every reset, retrain and power cycle for these
reasons:

* Words are placed by the crossing number they carry, so the word offset
  found by training does not move a lane in the image.
* The sclk phase restart puts each side's slot writes in the same cycle after
  every reset.
* A retrain keeps the lane's recorded eye, with drift room at both ends of
  the delay range, so the word cannot move into another 4-bit group.
* clk40, clk120 and the left edge clock come from one PLL with fixed dividers
  (A6), and phase 0 is taken from clk40.
* ``bx`` is set from BC0 with ``bx_offset``, and no lane word is used before
  it is set.
* The register file survives a PLL loss, so the slot read phases and offsets
  stay as the host set them.

The top-level testbench measures both primitives at the pins for the
earliest and the latest lane at the skew limit, across a whole crossing of
lane phase, and after each kind of reset.

Lane skew and slot read
-----------------------

Each side's read phase is set one cycle after the write of the latest lane of
the side. With the skew of A1, the earliest lane of all 32 waits at most two
cycles, which is steps 9 and 11 above. If the skew were two cycles, that lane
would wait one cycle more and the latency would be 300.9 ns (12.04
crossings). A1 is therefore a condition of the latency, and the lane write
phase registers show it on the board.

The read one cycle after the write leaves at least 8.33 - 2.08 = 6.25 ns for
the slot data to reach the read register, which is the bound of that crossing
in "Clocks and resets". When the latest lanes of the two sides fall in
different crossings, both reads are set in the later one. The earlier side
then waits longer, but by A1 it still waits at most two cycles.

GEM arrival window
------------------

The GEM entry of a crossing is read five cycles before ``lanes_valid`` (at
T-6) and must have been written at least one cycle earlier. After a crossing
ends at the GEM pins, it takes 1.0 ns (A3) plus 6.25 ns (A8) to leave
IDDRX1F and one gem_clk40 cycle (25 ns) to be written, 32.3 ns in all. The
clusters must therefore be complete at the pins 41.7 + 8.3 + 32.3 = 82.3 ns
before the start of the ``lanes_valid`` cycle.

The earliest ``lanes_valid`` comes 48.9 ns after the end of the latest lane's
word n+2 (four sclk cycles and the input buffer at tap 0, then 6.25 ns to the
read and one cycle to the check). The GEM clusters of a bunch crossing must
then be complete 82.3 - 48.9 = 33.4 ns before the end of word n+2, which we
assume of the GEM board (A7).

Clusters that come earlier wait in the eight-entry buffer, at most seven
whole crossings, and are overwritten after that. The host sets the GEM
delay, and the GEM wait register shows how long the clusters wait.

Retrain time
------------

The requirement is at most 1,000 crossings from the first bad word to the
lane back in the image. A crossing is three sclk cycles, a delay step (MOVE)
costs two sclk cycles, and counting at a tap needs one word to restart and
then 16 words. Moves are rounded up to whole crossings.

=================  =========  ==================================================================================
Step               Crossings  Detail
=================  =========  ==================================================================================
Loss               2          two consecutive bad words
Start              1          toggle handshake from clk120 to sclk
Recorded tap       17         1 + 16 words at the recorded tap and offset, which fail in the worst case
Back to tap 0      85         at most 127 steps, 254 sclk cycles
Coarse sweep       293        13 points of 17 crossings, and 12 moves of 8 steps (16 sclk cycles, 6 crossings)
Edge refinement    427        16 taps of 1 + 17 crossings, and at most 208 steps between and to the two edges
                              (139 crossings)
To the centre      64         at most 96 steps
Confirmation       17         1 + 16 words at the centre
Back in the image  1          the first crossing after the confirmation
Total              907        93 crossings inside the requirement
=================  =========  ==================================================================================

When the recorded tap still works, a retrain takes 2 + 1 + 17 + 1 = 21
crossings. A side reset adds the sclk phase restarts, one on average (A10),
before its lanes train. The requirement on link recovery concerns a lane, so
this is not bound by it.

Readout
-------

An L1A at the requirement's 100 kHz comes on average every 400 crossings.
An event is seven rows of 560 bits, 3,920 bits or 490 bytes.

===================================  ==========
Part of a readout frame on the wire  Byte times
===================================  ==========
preamble and start delimiter         8
Ethernet header                      14
IPv4 header                          20
UDP header                           8
readout header                       16
seven rows                           490
frame check                          4
inter-frame gap                      12
Total                                572
===================================  ==========

At 1 Gb/s a frame takes 4.576 us, so 100 kHz uses 45.8% of the link and the
link drains at most 218.5 kHz of events.

The event buffer has 512 rows, which hold 73 events of 7 rows (511 rows).
The 9-bit event pointers wrap at 512, and the occupancy is capped at 73 (see
"Clocks and resets", section Event buffer pointers). A full buffer is 334 us
of link time.

The ring also has 512 rows, one per crossing. A row is written about five
crossings after its ``lanes_valid``, when its primitives are ready, so the
last row of an event (c+3) exists only when the L1A latency is at least 8. A
queued L1A can wait about ten crossings for its copy, and its first row (c-3)
is overwritten 512 crossings after it was written, so the latency must stay
below about 499. The register allows 12 to 490. A copy takes seven cycles,
so with an L1A in every crossing the queue of four is full at the eighth
L1A.

Resources
---------

The device has 83,640 LUTs and 208 block RAMs. The requirement estimates the
design at 47,700 LUTs, with 26,000 for template scoring. Our estimate of the
array is higher, and the other units keep the requirement's figures.

================================  ============  ====  ==========================================================
Unit                              LUTs          RAMs  Basis
================================  ============  ====  ==========================================================
Lane receive, 32 lanes            2,600         0     requirement
Triad decode, stretch, image      3,400         0     requirement
GEM receive and map               4,200         8     requirement, eight 2K x 9 map tables
Image shift register              1,280         0     8 x 160 positions, one LUT each for load or shift
Window ORs                        675           0     75 positions x (5 cathode layers x 1 + 2 GEM layers x 2
                                                      LUTs)
Scorers                           24,080        0     688 x 35, layer count and weight sum
Best-of-16 trees                  15,308        0     43 keys x 356 (15 compare-select nodes on an 11-bit rank)
Ghost cancel and sort             4,000         0     requirement
Bend and position lookup          800           64    requirement, 16 templates x 2 copies x 2 DP16KD
Latency ring and event buffer     2,500         32    requirement, 2 x 16 PDPW16KD of 512 x 36
Ethernet, register bus, readout   3,000         4     requirement
Output, crossing timer, monitors  1,200         0     requirement
Total                             63,043        108   75.4% of the LUTs, 52% of the RAMs
Seventeenth template              about 2,700   4     43 x (35 + 24) = 2,537, and the wider fields and the
                                                      lookup range
Total with it                     about 65,700  112   78.6% of the LUTs
================================  ============  ====  ==========================================================

We budget 64,000 LUTs (77%) for the design and 66,700 (80%) with the
seventeenth template, which leaves about 1,000 LUTs over the itemized sum for
the shared partial sums and the selection lag, which are not itemized. The
array figures are our estimate, not a synthesis result. The first out-of-
context synthesis of the full array, with the seventeenth template, checks
them. Above 80% we look for more sharing in the array and do not cut function.

The synthesis results are higher. Out of context, the array of commit
0285e94 packs to 45,224 logic cells (LUT4 positions, carry halves included)
and 19,175 flip-flops with 16 templates, against the 41,343 estimated above.
The whole design of that commit packs to 67,475 logic cells (80.7%), with the
GEM inputs still idle, so synthesis removes the GEM half of the array. The
lane front end (about 9,400 cells), the selection (8,600) and the lookup
(3,200) are each well above their lines in the table.

Ethernet transmit clock
-----------------------

The requirement derives the 125 MHz clock from the crossing clock. At the
collider's 40.079 MHz this gives 125 x 40.079 / 40 = 125.247 MHz, which is
1,975 ppm fast, while IEEE 802.3 allows the gigabit transmit clock 100 ppm.
We keep the external figure, so the transmit side runs from the PHY's own
125 MHz reference (``phy_clk125``) and the PHY is used in RGMII-ID mode, with
its internal delays on both directions.

External interface timing
-------------------------

==========  ==================================  ================================================================
Interface   Status                              Budget
==========  ==================================  ================================================================
Lanes       by training, in the testbench only  no static window. Training centres each lane's sample point in
                                                its eye (A2).
GEM pins    not measured yet                    12.5 ns per bit less the skew between GEM pins, with the sample
                                                point set mid-bit by the lower-left PLL (A8)
Primitives  not measured yet                    4.17 ns setup and 8.33 ns hold at the sector processor, less the
                                                routed skew between the 33 output pins
RGMII       not measured yet                    edge-aligned both ways, the PHY adds the clock delay (RGMII-ID)
TTC inputs  not measured yet                    sampled at the TTC sample phase, which the host sets away from
                                                the edges
==========  ==================================  ================================================================

The pin counts and the bank arithmetic are derived in "Pin and bank plan".
