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

The figures from outside the design are collected here. Device figures are
for speed grade 8, and from the timing database we take the largest of its
three corner values. A figure whose source is given as assumed was found
neither in device data nor in a vendor model.

===  ==============  ===========================================================  ============================================
ID   Value           Figure                                                       Source
===  ==============  ===========================================================  ============================================
A1   8.33 ns         skew at the pins between all 32 lanes, at most one clk120    assumed
                     cycle
A2   25 ps,          DELAYF tap, so the delay range is 3.18 ns or about 1.5 unit  Lattice simulation library, ECP5 model of
     128 taps        intervals of 2.083 ns, and the delay at tap 0 is zero        DELAYF. The delay at tap 0 is assumed.
A3   0.44 ns LVDS,   input buffer delay, pad to fabric                            Project Trellis timing database, cells
     0.88 ns                                                                      ``PIO:IOTYPE=LVDS`` and
     LVCMOS25                                                                     ``PIO:IOTYPE=LVCMOS25``, PAD to PADDI
A4   2.5 eclk        IDDRX2F presents a 4-bit group this long after its last      Lattice simulation library, ECP5 model of
     cycles          sample. A group starts with a rising-edge sample, and Q0     IDDRX2F with ALIGNWD low, and A12
                     holds its earliest bit.
A5   2.51 ns         ODDRX1F clock to pin, 0.74 ns in the IOLOGIC and 1.77 ns in  Project Trellis timing database, cells
                     the LVCMOS25 output buffer                                   ``IOLOGIC:MODE=ODDRX1F`` (CLK to IOLDO) and
                                                                                  ``PIO:IOTYPE=LVCMOS25`` (PADDO to PAD). The
                                                                                  buffer figure is for the default drive and
                                                                                  slew, and we assume that it also bounds the
                                                                                  fast slew of the pin plan.
A6                   the upper-left PLL's outputs keep the same phase against     assumed
                     the machine clock after every lock
A7   33.4 ns         the GEM clusters of a bunch crossing are complete at the     assumed
                     pins at least this long before the end of the third lane
                     word of its triads, and at most seven crossings earlier
                     than that
A8   6.25 ns         IDDRX1F presents both halves of a crossing this long after   assumed, because no vendor model or timing
                     the crossing ends at the pins. The samples fall mid-bit      diagram of IDDRX1F was found. The cell's
                     because the GEM board centres each half on the ``gem_clk``   0.28 ns clock to output (Project Trellis,
                     edge that samples it, and the lower-left PLL is at zero      ``IOLOGIC:MODE=IDDRX1F``) is not included.
                     phase (CLKOP_CPHASE 11 with CLKOP_DIV 12).
A9   +-100 ppm       both PHY clocks                                              assumed
A10  1/2             chance that a CLKDIVF restart comes up in the other phase    assumed
A11  2 cycles        ODDRX1F holds each D0 and D1 pair in two internal            Lattice simulation library, ECP5 model of
                     registers before its output register, so a pair taken at     ODDRX1F, and the Amaranth change "delay OE
                     rising edge k is at the pin from edge k+2                    for ECP5 DDR buffer", tested on an
                                                                                  LFE5U-25F. That RST clears the two
                                                                                  registers is assumed.
A12                  SCLK first rises at the first ECLK rising edge after the     assumed
                     CLKDIVF reset is released. If it rose one edge later, A4
                     would be 1.5 eclk cycles.
===  ==============  ===========================================================  ============================================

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

=====  ========  ======  =========================================================================
Step   Cycles    ns      Register or delay
=====  ========  ======  =========================================================================
1                66.67   from the start bit of layer 5 to the end of word n+2 (32 bits at 480 Mb/s)
2                0.44    LVDS input buffer (A3)
3                3.18    DELAYF at 127 taps (A2)
4      1 sclk    8.33    rest of the 4-bit group holding the word's last bit, and the sample point
5      2.5 eclk  10.42   IDDRX2F staging and output register (A4)
6      1 sclk    8.33    word register, with the word checks registered beside it
7      1 sclk    8.33    slot write
8      1         8.33    wait for the latest lane's write (A1)
9                0.00    sclk edge before the clk120 edge, none, as the recorded sclk edge follows it
10     1         8.33    slot read, one cycle after the latest write (T-2)
11     1         8.33    crossing check, ``lanes_valid`` (T-1)
12     1         8.33    decode, stretch, GEM OR, image register (T)
13     2         16.67   slices 1 and 2 entering the array
14     5         41.67   scoring to the best template per key (T+7 for slice 2)
15     3         25.00   ghost, compare and choice cycles of slice 2 (T+10)
16     5         41.67   best two of six, table read, primitive words, ``prim_valid`` (T+15)
17     3         25.00   the two internal ODDRX1F registers (A11) and the ODDRX1F output register,
                         loaded from the lookup registers in the cycle of ``prim_valid`` (T+18)
18               2.51    ODDRX1F clock to pin through the LVCMOS25 buffer (A5)
Total  26.25     291.55  11.66 crossings, 8.45 ns (0.34 crossings) inside the requirement
=====  ========  ======  =========================================================================

The selection took one cycle more than first budgeted, to bring its choice
logic closer to its clock (``runs/ooc_select``). Counted from the first bit of
word n instead, the same path would take 302.0 ns.

Against the first budget the path gained the two internal ODDRX1F registers
(16.67 ns) and one bit time in IDDRX2F (2.08 ns), while the device data took
1.05 ns off the buffer delays. Two points keep it inside the requirement:

* ``primitive_out`` has no hold stage in front of the ODDRX1F cells. The
  first halves go from the lookup registers to the cells in the cycle of
  ``prim_valid`` (see "Design", section Output).
* The lane path has two sclk registers after IDDRX2F, the word register and
  the slot write. The word checks are registered beside the word and add no
  step. In simulation the slot write follows the IDDRX2F output by 16.63 ns,
  two sclk cycles at 40.079 MHz.

The lanes can have any phase against clk40. Step 4 takes the position of the
word's last bit within its 4-bit group and the sample point, at most one sclk
cycle. Because sclk is held in its phase against clk120 (see "Clocks and
resets", section sclk phase), a lane at a given phase always writes in the
same clk120 cycle, and the host sets the read one cycle later. As the lane
phase moves across a whole crossing, the latency moves in a sawtooth of one
sclk cycle, and the table holds its top. The output starts a fixed 20 cycles
after the slot read. It is launched from clk120, so no clk40 edge is awaited.

Step 3 takes the top of the delay range. Training sweeps taps 0 to 96, or on
to 120 while a run still passes there, refines each eye edge within 8 taps
and sets the centre tap between the two edges, so a trained tap can lie
anywhere in the range. The delay at tap 0 is not in the device data we could
reach and is taken as zero (A2).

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
lane phase, and after each kind of reset. It counts from the start bit of
layer 5 and from the earliest start bit of each track's triads, adds A3 and
A5, which the cell models leave out, and checks the sum against 12 crossings
of its 40.079 MHz clock (299.41 ns). Its four phase cases measure 276.5 to
282.8 ns before the buffer delays. They lie whole bit times apart, so they
meet the sawtooth at the same four points of every sclk cycle and miss its
top, which a finer sweep of lane phase finds at 284.0 ns (287.0 ns with the
buffer delays). The bound is 4.6 ns higher for these reasons:

* At the top the earliest lane's trained tap is 36 (printed by
  top.phase_273_of_960), a delay of 0.90 ns against the 3.18 ns of step 3.
* The models run at 40.079 MHz, which takes 0.44 ns off the clocked steps.
* The remaining 1.8 ns lie in step 4, where the word's last bit and the
  sample point take less than a whole sclk cycle at this phase. We have not
  split them further.

Lane skew and slot read
-----------------------

Each side's read phase is set one cycle after the write of the latest lane of
the side. With the skew of A1, the earliest lane of all 32 waits at most two
cycles, which is steps 8 and 10 above. If the skew were two cycles, that lane
would wait one cycle more and the latency would be 299.88 ns (12.00
crossings). A1 is therefore a condition of the latency, and the lane write
phase registers show it on the board.

The read one cycle after the write leaves at least 8.33 - 2.12 = 6.21 ns for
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
word n+2 (four sclk cycles and the input buffer at tap 0, then 6.21 ns to the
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

Retrain of a side
~~~~~~~~~~~~~~~~~

A side reset, or a training start of every lane, sends all 16 lanes of a side
to the side's eye search at once. We count this case in sclk cycles from the
sweep as the lanes and the search run it, because the table above books a
tap at 17 crossings and leaves out the search.

* The search takes one lane per cycle, the lowest waiting lane first. Its
  order reaches the lane six cycles after the request (the request
  register, four pipeline stages and the order register), and the lane is
  left out from its grant until two cycles after its order.
* A measurement keeps the lane for 59 cycles and two more per delay step. That
  is one cycle to take the order, 2 per step, one cycle to close the
  stepping, 9 of flush and 48 of judgement. Loading tap 0 costs one cycle
  more. From order to order a measurement takes 65 + 2 x steps cycles.
* An order that only moves the search on (clear, or the thinking steps
  after the sweep and before the centre) lets the lane ask again at once,
  and it is served eight cycles after the previous order.

The longest training is that of a lane whose recorded tap fails and whose new
eye lies at the top of the delay range. The coarse run then still passes at
tap 96, so the sweep goes on to tap 120 (16 points), and both edges take all
seven taps of refinement. An eye spans at most one bit (83 taps, A2), so this
eye runs from tap 49 to the end of the range, its run starts at tap 56 and the
centre is tap 88. The taps just below 49 fail, and tap 88 fails because the
lane has moved by a whole bit since it was recorded there.

The delay line keeps its tap through the side reset, and the search keeps
its count of it, so a lane that was locked tries its recorded tap without a
delay step.

==================  ======  ==============================================================================
Step                Cycles  Detail
==================  ======  ==============================================================================
Restart             2       side reset write to the start of the sclk phase restart
sclk phase          134     hold, stop, divider reset and release (9 cycles each), start (33) and 65
                            cycles of phase measurement
Release             5       side reset released at the second sclk edge, the lane hold two cycles later
Clear               14      six cycles to the first order, then a clear order, which keeps the tap
Recorded tap        65      a judgement at tap 88, where the delay line stayed, which fails
Coarse sweep        1,281   point 0 loads tap 0 (66), then 15 points of 8 steps (81 each) up to tap 120
Close and choose    16      two thinking orders
Right edge          469     seven measurements of one step, taps 121 to 127
Left edge           611     72 steps down to tap 55 (209), then six measurements of one step down to tap 49
Centre              151     a thinking order, then 39 steps to tap 88 and the confirmation
Queue               31      the last of 16 lanes in step
Into the image      9       lock seen in clk120 (4 cycles) and the side's next slot read
Total               2,788   929.3 crossings, 70.7 inside the requirement
==================  ======  ==============================================================================

With all 16 lanes in step, the highest lane of the side waits 23 cycles for
its clear order, because lanes 0 to 7 ask again after their own clear orders
and are served first. It waits 8 more cycles at the two thinking orders after
the sweep. By then the lanes are one cycle apart and no other order waits.
The last lane therefore locks 31 cycles after the first.

The sclk restarts alternate their release edge, so at most two are needed.
One that comes up in the other phase ends at its first measurement, after 70
cycles, and the next takes 125. A side reset that needs two restarts takes
61 cycles more, 2,849 in all or 949.7 crossings, 50.3 inside the requirement.

Where the record lies no longer matters, because the first try takes no
steps. An eye that ends at tap 119 instead of 127 has its last coarse run end
at tap 112, so the right edge starts with 7 steps down from tap 120 instead
of one step up. That adds 12 cycles, 2,800 with one restart and 2,861
(953.7 crossings) with two. We have not bounded the queue for lanes that train
at different taps, where a lane can be served behind a lower lane that asks
again after a thinking order.

A lane that is still measuring when its side is reset does not know its tap,
because the reset can cut its steps short. The search marks an entry from a
measurement order until the lane returns the result, and a retrain of a
marked lane loads tap 0 and steps up to the record. That adds 1 + 2 x tap
cycles, 177 at tap 88. Such a lane was training already and out of the image
when the reset came, so this is a second fault, and its retrain is counted
from the reset. With two restarts and an eye as above it takes 3,026 cycles
(1,008.7 crossings), which is over the requirement.

A training started by the host (0x102) has no clear order and no recorded
tap. For the same eye it takes 2,534 cycles from the first request to the
lock. With 6 cycles for the command to reach sclk, the queue and the way into
the image, it takes 2,580 cycles (860 crossings).

The top-level case side_worst sets up this eye on the 16 left lanes and
resets the side. In the run of commit cbe2a4d the side needed two restarts and
left reset after 65.2 crossings. Every left delay line still stood at tap 88
when the side left reset.

=====================================  ========  =======
Event after the side reset write       Measured  Derived
=====================================  ========  =======
all 16 lanes locked (crossings)        946.2     948.0
all 16 lanes in the image (crossings)  946.8     949.7
=====================================  ========  =======

The worst lane came back 950 crossings after the first lost word, 50 inside
the requirement. Before the tap was kept, the same case took 1,005.8
crossings to the image and 1,009 from the first lost word.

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

The synthesis results are higher. ``make units`` keeps the hierarchy and
counts each unit's logic cells (LUT4 plus two per CCU2C), flip-flops and
block RAMs. On commit 1158913:

================================  ======  ======  =====  ======  ====
Unit                              Cells   Line    Ratio  FF      RAMs
================================  ======  ======  =====  ======  ====
Lane receive, 32 lanes            7,368   2,600   2.83   6,289   3
Triad decode, stretch, image      3,688   3,400   1.08   4,344   0
GEM receive and map               3,747   4,200   0.89   1,775   8
Pattern array                     40,137  41,343  0.97   20,995  0
Ghost cancel and sort             5,207   4,000   1.30   2,402   0
Bend and position lookup          1,525   800     1.91   1,051   108
Latency ring and event buffer     1,192   2,500   0.48   1,622   32
Ethernet, register bus, readout   3,826   3,000   1.28   3,059   3
Output, crossing timer, monitors  1,063   1,200   0.89   845     0
Top level and other               32                     105     0
Total                             67,785  63,043  1.08   42,487  154
================================  ======  ======  =====  ======  ====

After the carry chain clean-up the flat netlist of commit b092804, whose
logic is that of commit 1158913, packs to 68,591 TRELLIS_COMB (82.0%)
against the 66,900 of the fit target. The lines missed by more than 10% have
these causes:

* Lane receive. Each lane keeps its own trainer (about 60 cells) and word
  receiver (35), 3,040 cells for the 32 lanes. The two eye searches take
  1,360, the counters 715, the slot buffers 606 and the rest of the front
  end about 640. The requirement's line has no share for training in each
  sclk domain, the slot buffers or the counters.
* Ghost cancel and sort. About 2,650 cells are comparison chains (ghost
  tests, merge and slice sort), each as short as its operands allow, and
  each group must finish within its own cycle. Counting the dead time in
  slices, with the masks and sends in two banks by crossing parity, took
  the unit from 4,882 to 5,207 cells.
* Bend and position lookup. The window RAMs hold a 2-bit code per start, so
  that each layer's code is one LUT behind the read data and slice 2 meets
  its table read. Writing the codes costs about 560 LUT4 over a raw window
  and took the unit from 1,261 to 1,525 cells.
* Ethernet, register bus and readout. The MAC, ARP, ICMP echo, IPv4 and UDP,
  the register protocol with its sequence numbers and the readout framing
  take 3,826 cells against the requirement's 3,000.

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
                                                its eye (A2). IDDRX2F needs 0.28 ns setup and 0.10 ns hold at
                                                ECLK, about 15 taps of the 2.08 ns bit.
GEM pins    not measured yet                    12.5 ns per bit less the skew between GEM pins and the IDDRX1F
                                                window of 0.31 ns setup and 0.20 ns hold. The sample point is
                                                mid-bit because the GEM board centres each half on its
                                                ``gem_clk`` edge and the lower-left PLL is at zero phase (A8).
Primitives  not measured yet                    4.17 ns setup and 8.33 ns hold at the sector processor, less the
                                                routed skew between the 33 output pins. Every pin leaves through
                                                ODDRX1F and the LVCMOS25 buffer (2.48 to 2.51 ns, A5), so the
                                                cells add at most 0.03 ns to that skew.
RGMII       not measured yet                    transmit edge-aligned, receive centred by the PHY's 2 ns clock
                                                delay (RGMII-ID), less the rx125 clock insertion delay, which is
                                                not analysed
TTC inputs  not measured yet                    sampled at the TTC sample phase, which the host sets away from
                                                the edges
==========  ==================================  ================================================================

The setup, hold and cell delays in the table are the speed grade 8 figures of
the Project Trellis timing database (cells ``IOLOGIC:MODE=IDDRX2F``,
``IOLOGIC:MODE=IDDRX1F``, ``IOLOGIC:MODE=ODDRX1F`` and
``PIO:IOTYPE=LVCMOS25``). nextpnr does not time the paths between the pads
and the I/O registers, so none of these margins is checked by the flow.

The pin counts and the bank arithmetic are derived in "Pin and bank plan".
