Clocks and resets
=================

The crossing clock from the machine clock input drives the upper-left PLL,
which gives clk40, clk120 and the left edge clock. The right edge clock comes
from the upper-right PLL locked to clk40, and the GEM board's forwarded clock
goes through the lower-left PLL. The PHY gives both Ethernet clocks. Each
domain has its own reset, asserted asynchronously and released synchronously
in its own domain.

Clocks
------

Frequencies are given at the collider's crossing frequency of 40.079 MHz. The
names "120 MHz" and "240 MHz" used elsewhere refer to these clocks.

==========  ============================  =================================  ==============  ====================================
Clock       Frequency                     Source                             Reset           Logic
==========  ============================  =================================  ==============  ====================================
clk40       40.079 MHz                    upper-left PLL, CLKOS2             rst40           crossing phase marker, reference of
                                                                                             the upper-right PLL
clk120      120.237 MHz                   upper-left PLL, CLKOS              rst120          trigger path, register file, slot
                                                                                             reads, event builder, output
eclk_left   240.474 MHz                   upper-left PLL, CLKOP, ECLKSYNCB                   IDDRX2F of lanes 0 to 15
sclk_left   120.237 MHz                   CLKDIVF of eclk_left               sclk_left_rst   lane receivers 0 to 15, slot writes
eclk_right  240.474 MHz                   upper-right PLL, CLKOP, ECLKSYNCB                  IDDRX2F of lanes 16 to 31
sclk_right  120.237 MHz                   CLKDIVF of eclk_right              sclk_right_rst  lane receivers 16 to 31, slot writes
gem_clk40   40.079 MHz                    lower-left PLL from ``gem_clk``    gem_rst         GEM receive, GEM slot writes
rx125       125 MHz, +-100 ppm (assumed)  ``rgmii_rxc``                      rx125_rst       RGMII receive, receive MAC, frame
                                                                                             memory writes
tx125       125 MHz, +-100 ppm (assumed)  ``phy_clk125``                     tx125_rst       RGMII transmit, register bridge,
                                                                                             event buffer reads, frequency meter
                                                                                             gate
jtck        25 MHz at most (assumed)      JTAGG, from the JTAG port          none            JTAG register bridge scan side
==========  ============================  =================================  ==============  ====================================

The transmit side runs from the PHY reference and not from a clock derived
from the crossing clock, which would be 1,975 ppm fast (see "Derivations",
section Ethernet transmit clock). Nothing crosses from clk120 to clk40,
because the primitives are launched from clk120. A unit whose port
faces a divided clock gets that clock or its phase at the boundary, so
``lane_rx`` and the write side of ``lane_slots`` take sclk, and every clk120
unit that works per crossing takes ``crossing_phase``.

Reset sources
-------------

==============  ================================================================================================
Reset           Asserted by
==============  ================================================================================================
power-on        ``board_reset_n`` and configuration. It asserts every reset below and also resets the register
                file and the lane records.
rst40, rst120   power-on, loss of lock of the upper-left PLL
sclk_left_rst   power-on, loss of lock of the upper-left PLL, a host side reset (0x106 bit 0), the sclk phase
                restart
sclk_right_rst  power-on, loss of lock of either upper PLL, a host side reset (0x106 bit 1), the sclk phase
                restart
lane reset      its side's reset, a host training start (0x102)
gem_rst         power-on, loss of lock of the lower-left PLL, a host GEM reset (0x206)
rx125_rst       power-on, a host Ethernet reset (0x50A), no rx125 edge for 1 us as seen from tx125
tx125_rst       power-on, a host Ethernet reset (0x50A)
==============  ================================================================================================

Loss of the crossing PLL stops clk40, clk120, both edge clocks and the
upper-right PLL's reference, so it resets every core domain together. The
GEM and Ethernet domains do not depend on it.

A reset of one domain
---------------------

.. list-table::
   :class: rules
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - What it clears
     - What refuses transfers, and how it recovers
   * - rst120
     - Crossing timer (``bx_valid`` low until the next BC0), slot reads,
       triad streams (guard state), valid pipeline, dead state, lookup
       control, output registers, ring writes, L1A queue, event buffer write
       side with its reset handshake, core counters. The register file and
       the lane records keep their contents, and the GEM and Ethernet
       domains keep running.
     - Register requests get status 0x02, L1As are not seen, and all
       output pins are low. After lock the sclk sides restart and retrain,
       and the first BC0 sets ``bx_valid``. Primitives then come at the same
       latency as before.
   * - One sclk side
     - The side's 16 lane receivers (not their records) and the write side
       of its slot buffer, which resets with its read side as one unit.
     - The side's lanes are not used. The CLKDIVF is restarted until sclk
       has its phase, then each lane retrains, first at its recorded tap.
       The core, the other side, GEM and Ethernet keep running.
   * - One lane
     - The lane's gearbox, checks and training state. Its slots are no
       longer fresh.
     - The lane's words are not used until it is locked again. Nothing else
       is touched.
   * - gem_rst
     - GEM receive, the local GEM crossing counter and the GEM slot buffer,
       which resets with its clk120 side as one unit.
     - Both GEM layers are masked until valid empty slots align the link
       again. The cathode trigger keeps running.
   * - rx125_rst
     - Receive MAC and the frame memory, which resets with its tx125 side
       as one unit. Requests not yet answered are dropped.
     - Received frames are ignored. Readout frames are still sent.
   * - tx125_rst
     - Transmit MAC, register bridge, event buffer read side, frame memory
       read side.
     - A request in progress gets no reply. No frame is sent, and L1As are
       dropped and counted until the event buffer handshake ends. The read
       pointer is then reloaded as in section Event buffer pointers.

No port accepts a transfer while the logic behind it is in reset. A lane in
reset gives no word, GEM pins in reset give no hit, a bus access to a unit in
reset gets a bus error, and an event buffer in reset takes no event. A
transfer that meets the end of a reset is either refused as during the reset
or served as normal, never done in part. Note that a request in the first
cycles after rst120 ends can still be refused while the release crosses to
tx125.

Dual-clock crossings
--------------------

Every crossing with logic on both sides resets as one unit, with a reset
handshake.

1. A reset on either side asserts that side's part of the crossing at once.
2. The reset is passed to the other side through a two-flop synchronizer, and
   that side resets its part and acknowledges.
3. Each side releases its part only when its own domain reset has ended and
   it has seen the other side out of reset.
4. The crossing accepts nothing until both sides are released.

The units reset this way are the lane slot buffers, the GEM slot buffer, the
event buffer, the frame memory, the register bridge and the toggle
handshakes between clk120 and each sclk.

The register bridge takes a request only on a fresh edge of its request flag
while the requesting side is out of reset. A request flag left over from
before a reset is never taken.

sclk phase
----------

After a CLKDIVF reset the divider can come up in either of two phases, 4.17 ns
apart against clk120. The slot write cycle of every lane of the side depends
on it, so the phase of sclk against clk120 is measured after each restart.
The phase recorded for each side is the one in which a sclk rising edge lies
within 2.08 ns of a clk120 rising edge. If the measured phase is the other
one, the edge clock is stopped (ECLKSYNCB STOP), CLKDIVF is reset and
restarted, and the phase is measured again. The side stays in reset until the
phase matches, and each restart is counted (register 0x105).

Together with the recorded eye of each lane, this keeps the slot write in the
same cycle after every reset and retrain, so the slot read never meets the
write. Near the edge of that window the two phases are equally near and the
measurement cannot tell them apart, so the phase of the upper-right PLL is
set to put the right side's recorded phase well inside it. Whether the routed
clock delays leave 1 ns of room on both sides is not measured yet.

The restart sequence runs on clk120 in the lane unit. It starts at the end of
rst120, on a host side reset and on a loss of the phase. From then until the
phase matches it holds the side's input to its reset synchronizer in
``clock_reset``, so ``sclk_left_rst`` or ``sclk_right_rst`` is asserted at
once and released on the second sclk edge after the phase is found, and every
sclk unit of the side sees the same reset. The flop that toggles on sclk for
the phase detector has no reset, because a toggle held in the side's reset
would never show the phase and the restart would not end.

Event buffer pointers
---------------------

The event buffer holds 512 rows of 560 bits, seven rows per event. Its event
pointers are free-running 9-bit Gray counters, and the occupancy (write
pointer less read pointer) is capped at 73 events, which use 511 rows. Each
side derives its row address from its own pointer as 7 x pointer mod 512.
Because 7 x 512 is a multiple of 512, this address runs on without a jump
when the pointer wraps, so a row address can always be rebuilt from its
pointer. A 7-bit pointer would jump (7 x 128 = 896).

After a tx125 reset the read pointer is reloaded from the synchronized write
pointer and the read row is set to 7 x pointer mod 512. The events skipped
are counted as lost. A core reset empties the buffer. The events in it are
dropped and not counted, because the counters restart with the core.

List of crossings
-----------------

nextpnr has no false-path or max-delay constraint, so the crossings are not
constrained in place and route. Each crossing has a bound on its routed delay
instead, checked on the routed timing report. nextpnr reports the longest
path between each pair of clocks, and a pair passes when that path is within
the tightest bound of the pair. Where nextpnr times a pair of related PLL
clocks itself, that check stands as well. The measured figures are the
longest routed path of the pair on commit 0285e94, seed 2 (``runs/full_pnr``),
so both rows of one pair show the same figure. Crossings of units that are
not built have none yet.

================  ================  =====================  ========  ========  ====================================
From              To                Signals                Bound     Measured  Method
================  ================  =====================  ========  ========  ====================================
sclk left, right  clk120            lane words             6.25 ns   4.18 ns   4-slot buffer indexed by crossing
                                                                               number, fresh toggle, read one cycle
                                                                               after the latest write
clk120            sclk left, right  training, resets       8.3 ns    4.66 ns   toggle handshake with held data
sclk left, right  clk120            lane status            8.3 ns    4.18 ns   two-flop synchronizers, snapshot
                                                                               handshake for counters and fields
clk40             clk120            crossing phase marker  4.17 ns   1.07 ns   one PLL, fixed phase, toggled on the
                                                                               falling clk40 edge and sampled by
                                                                               the clk120 edges 4.17 ns before and
                                                                               after it
gem_clk40         clk120            GEM slots              8.3 ns    not yet   8-entry buffer indexed by GEM
                                                                               crossing number, fresh toggle, read
                                                                               at least one cycle after the write
gem_clk40         clk120            GEM status             8.3 ns    not yet   two-flop synchronizers, snapshot
                                                                               handshake for counters
clk120            tx125             event rows             8.0 ns    not yet   dual-clock block RAM, 9-bit Gray
                                                                               write pointer
tx125             clk120            event read pointer     8.0 ns    not yet   9-bit Gray read pointer
rx125             tx125             received frames        8.0 ns    not yet   dual-clock block RAM, Gray frame
                                                                               pointers
tx125             clk120            register requests      8.0 ns    not yet   four-phase handshake with held data
clk120            tx125             replies, settings      8.0 ns    not yet   four-phase handshake with held data
every clock       clk120            meter counts           8.0 ns    not yet   count in its own domain, gate from
                                                                               tx125 by toggle, snapshot handshake
jtck              clk120            JTAG register request  8.3 ns    1.82 ns   toggle handshake, fields held in jtck
                                                                               until the answer toggle returns
clk120            jtck              JTAG reply             40 ns     1.95 ns   toggle handshake, reply held until
                                                                               the next request
every domain      every domain      resets, lock           1 period  not yet   two-flop synchronizers
================  ================  =====================  ========  ========  ====================================

The TTC inputs are not a clock crossing. They come from the machine clock
itself and are sampled in clk120 at the TTC sample phase, which the host sets
away from their edges. The capture from eclk to sclk inside IDDRX2F uses
dedicated routing and is not listed.
