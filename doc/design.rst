Design
======

The image finds up to two muon track segments in every 25 ns crossing and
sends them to the sector processor at a fixed latency. The trigger path runs
on clk120, so a crossing has three cycles (phases 0, 1 and 2), and one
pattern array of 43 key columns serves the three slices of keys in turn.
Formats, the template rules and the selection rules are those of "Data formats
and trigger algorithm" and are not repeated here.

Data path
---------

==============================  ====================  =========================  =========  ====================================
Unit                            Module                Clock                      Status     Function
==============================  ====================  =========================  =========  ====================================
Lane receiver, 32               ``lane_rx``           eclk and sclk of its side  built      LVDS input, DELAYF, IDDRX2F (1:4),
                                                                                            4-to-12 gearbox with bit slip in
                                                                                            fabric, word checks at all 12
                                                                                            offsets, training
Lane slots, one per side        ``lane_slots``        sclk to clk120             built      four slots per lane indexed by the
                                                                                            word's crossing number, one read per
                                                                                            crossing at the side's read phase,
                                                                                            lane mask
Triad decoder and image         ``triad_image``       clk120                     built      192 triad streams to 6 x 128 hits,
                                                                                            stretch, GEM OR, image register
Pattern array                   ``pattern_array``     clk120                     built      43 key columns x 16 templates, one
                                                                                            slice per cycle
Ghost cancel and selection      ``candidate_select``  clk120                     built      ghost cancel with a lag of two keys,
                                                                                            top two per slice, merge, dead time
Bend and position lookup        ``lookup``            clk120                     built      address rebuilt from the image, 2 x
                                                                                            16 tables of 2K x 18, primitive
                                                                                            words
Output                          ``primitive_out``     clk120                     built      two primitives and ``prim_clk``
                                                                                            through ODDRX1F
Clocks and resets               ``clock_reset``       all                        built      three PLLs, ECLKSYNCB and CLKDIVF
                                                                                            per side, sclk phase restart, reset
                                                                                            synchronizers
Crossing timer                  ``crossing_timer``    clk120                     built      crossing phase, ``bx``, BC0
Register file                   ``control_regs``      clk120                     built      ID and trigger registers on the
                                                                                            internal bus
JTAG register bridge            ``jtag_bridge``       jtck to clk120             built      bus master through JTAGG user
                                                                                            registers ER1 and ER2 until the
                                                                                            Ethernet exists, second priority
                                                                                            in ``bus_mux``
Top level                       ``tmb_top``           all                        built      every pin of the pin plan, joins the
                                                                                            units
GEM receiver and mapper                               gem_clk40 to clk120        not built  IDDRX1F on 56 pins, empty-slot check
                                                                                            and alignment, eight slot buffers,
                                                                                            map tables, half-strip masks
Latency ring and event builder                        clk120 to tx125            not built  512-row ring, L1A queue, seven-row
                                                                                            copy, 512-row event buffer
Ethernet                                              rx125, tx125               not built  RGMII, MAC, ARP, IPv4, UDP, register
                                                                                            bus master, readout framing, MDIO
Monitors                                              all                        not built  clock frequency meters, link status
                                                                                            and error counters, PLL lock, LEDs
==============================  ====================  =========================  =========  ====================================

Until a unit is built, ``tmb_top`` drives its output pins to the idle levels
given in "Interface", and its registers and table window answer with a bus
error.

Cycle schedule
--------------

Every unit of the trigger path works to a fixed schedule. Cycles are clk120
cycles counted from the cycle T in which ``image_valid`` is high. A unit may
finish earlier and hold its result, but never later.

==============  ================================  ==============================================================
Cycle           Unit                              Event
==============  ================================  ==============================================================
T-3 or earlier  ``lane_rx``, ``lane_slots``       slot write of the latest lane of the side (sclk edge)
T-2             ``lane_slots``                    slot read at the side's read phase
T-1             ``lane_slots``, GEM mapper        crossing check, ``lanes_valid``, ``lane_used``, ``gem_layers``
T               ``triad_image``                   ``image_valid`` and ``image``
T+5+s           ``pattern_array``                 ``key_valid`` of slice s (0, 1, 2)
T+5+s to T+7+s  ``candidate_select``              ghost, compare and choice cycles of slice s
T+8+s           ``candidate_select``              ``slice_valid``, best two of slice s, address rebuild starts
T+11 to T+12    ``candidate_select``              best two of the six slice winners, ``winners_valid`` at T+12
T+12 to T+15    ``lookup``                        table read, read data registered, primitive words, and
                                                  ``prim_valid`` at T+15
T+17            ``primitive_out``                 first half of both primitives at the pins
==============  ================================  ==============================================================

The latency that follows from this schedule is derived in "Derivations".

Lane receiver
-------------

Each lane has its own DELAYF, IDDRX2F and fabric gearbox on the edge clock and
sclk of its side. The gearbox checks the word at all 12 offsets in parallel.
nextpnr does not connect ``IDDRX2F.ALIGNWD``, so the bit slip is done in the
gearbox.

Training runs entirely in the sclk domain, where one delay step (MOVE) costs
two sclk cycles. The core only starts a training and reads its result.

* At each tap, all 12 offsets are checked in parallel over 16 consecutive
  words. An offset passes at a tap when all 16 words are good there (framing,
  both check bits, crossing number stepping by one).
* A full training sweeps from tap 0 to tap 96 in steps of 8 taps (13 points),
  refines each eye edge tap by tap (at most 8 taps each), sets the centre tap
  to (first passing tap + last passing tap) / 2 with the offset found there,
  and then confirms 16 good words at the centre.
* The centre tap and its offset are recorded. The record survives every reset
  except the power-on reset.
* Two consecutive bad words flag the lane lost. Its words are not used from
  the first bad word on, and a retrain starts.
* A retrain first tries the recorded tap and offset for 16 words. Only if that
  fails does it run the full training. Because the sweep stops at tap 96 of
  127, the recorded eye keeps drift room at both ends of the delay range.
* A side reset restarts the count of word positions in each lane, so the
  retrain accepts the recorded bit position in any of the three word
  positions. When it passes in exactly one position other than the recorded
  one, that position is confirmed for 16 more words at the same tap and then
  recorded. It is the same word on the line, so the slot write stays in the
  same clk120 phase and the latency does not change.
* The lane is back in the image in the first crossing after its confirmation.

===================  ===  =====  ==================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==================================================
``eclk``, ``sclk``   in   1      edge clock and divided clock of the side
``rst``              in   1      lane reset, sclk domain
``serial``           in   1      lane data from its LVDS input buffer
``train_start``      in   1      one sclk cycle, starts a full training
``word``             out  12     aligned word, bit 11 first on the line
``word_valid``       out  1      one sclk cycle per word
``word_good``        out  1      framing, check bits and crossing number step pass
``locked``           out  1      training confirmed and not lost since
``training``         out  1      a training or retrain is running
``bad_word``         out  1      one sclk cycle per bad word, for the error counter
``tap``, ``offset``  out  7, 4   current delay tap and word offset
===================  ===  =====  ==================================================

Lane slots
----------

``lane_slots`` takes the 16 lanes of one side. Each lane writes its words into
four slots indexed by the word's crossing number (bits 9:8), so a lane lands
on the same local crossing after every reset and retrain, whatever its word
offset. Each slot also holds a fresh bit (a write toggle compared with a read
toggle) because a 2-bit crossing number cannot tell a word from the one
written four crossings earlier. A read that finds the slot not fresh is a slot
error.

Once per crossing, at the side's read phase (register 0x012), the slot of the
expected crossing number ``(bx + lane crossing offset) mod 4`` is read for all
16 lanes. The read phase is set one cycle after the write of the latest lane
of the side, which is shown per lane in the lane write phase registers. A lane
word is used (``lane_used``) only when every one of these holds:

* the slot is fresh and holds the expected crossing number,
* the word was good and the lane is locked,
* the lane is not masked (register 0x013),
* ``bx`` has been set by a BC0 since the last core reset.

A slot error is counted but does not start a retrain, because retraining
cannot move a word to another crossing. The core sees one ``lanes_valid`` per
crossing, two cycles after the later of the two side reads. The earlier side
holds its words until then.

===================================================  ===  ===============  =====================================
Port                                                 Dir  Width            Meaning
===================================================  ===  ===============  =====================================
``sclk``, ``sclk_rst``                               in   1                write side clock and reset
``word``, ``word_valid``, ``word_good``, ``locked``  in   16 x 12, 16 x 1  from the side's 16 lane receivers
``clk120``, ``rst120``                               in   1                read side clock and reset
``crossing_phase``                                   in   2                crossing phase 0 to 2 from
                                                                           ``crossing_timer``
``bx``, ``bx_valid``                                 in   12, 1            local crossing number and its valid
                                                                           flag
``read_phase``, ``crossing_offset``                  in   2, 2             from register 0x012
``lane_mask``                                        in   16               from register 0x013
``lanes_valid``                                      out  1                one cycle per crossing
``lane_words``                                       out  16 x 12          lane l in bits 12l+11 to 12l, raw as
                                                                           received
``lane_used``                                        out  16               the word is used in the image
``slot_error``                                       out  16               one cycle per slot error
``write_phase``                                      out  16 x 2           clk120 phase in which each lane's
                                                                           write lands
===================================================  ===  ===============  =====================================

``tmb_top`` joins the two sides into ``lane_words[383:0]`` and
``lane_used[31:0]``, lanes 0 to 15 from the left side.

Triad decoder and image
-----------------------

``triad_image`` runs the 192 triad streams of "Data formats and trigger
algorithm" (section Triads), including the guard state. A stream whose word is
not used in a crossing enters the guard state, so a lane that is masked or
returns in mid-triad never produces a hit. Decoded half-strips are held for
``stretch`` crossings (section Hit stretch). The two GEM layers are ORed in as
layers 6 and 7, and the 1,024-bit image is registered with ``image_valid``.

=============================  ===  =======  =================================================================
Port                           Dir  Width    Meaning
=============================  ===  =======  =================================================================
``clk``, ``rst``               in   1        clk120 and rst120, the reset puts every stream in the guard state
``lanes_valid``                in   1        one cycle per crossing
``lane_words``, ``lane_used``  in   384, 32  from ``lane_slots``
``gem_layers``                 in   256      bit 128g+h for GEM layer g, valid with ``lanes_valid``
``stretch``                    in   3        from the crossing copy of register 0x011
``image_valid``                out  1        one cycle per crossing (cycle T)
``image_load``                 out  20       copies of ``image_valid`` for the array's load multiplexers
``image``                      out  1024     layer L half-strip h at bit 128L+h
=============================  ===  =======  =================================================================

Pattern array
-------------

The array has 43 key columns. The three slices hold keys 0 to 42, 43 to 85
and 86 to 127, with no overlap, and column j scores key 43s+j in the cycle of
slice s. Column 42 of slice 2 would be key 128 and reads rank 0.

* **Image register.** At ``image_valid`` the image, padded with
  ``TEMPLATE_REACH`` (14) zero half-strips at each edge, is loaded into a
  register of 8 x 156 positions. It shifts by 43 positions in each of the
  next two cycles, so every column always reads the same relative positions.
  Each half row loads on its own copy of ``image_valid`` (``image_load``,
  20 copies made in ``triad_image``), so no load strobe drives more than
  about 80 multiplexers.
* **Shared window ORs.** For each layer and position, the OR of the 3-wide
  (cathode) or 5-wide (GEM) window centred there is built once. The GEM rows
  also hold the OR of each position with the next one, taken at load, so the
  5-wide window is a 3-input OR. A template at column j reads the OR at
  position j + c[t][L].
* **Key layer.** Layer 2 sits at the key in every template, so it is left
  out of the template sums. Its hit and weight are carried three cycles and
  added to the two entries of the last tree level, beside the compare.
* **Pair sums.** The weight of a layer is gated by its window OR. The two
  GEM layers share their centres in every template and are summed first.
  The remaining six terms form three pairs (layer 0 with the GEM sum, layers
  1 and 3, layers 4 and 5), and the sum of a pair is built once for every
  position and every offset between its two layers that some template uses.
  This pairing gives the fewest sums (1,175 with 16 templates).
* **Scorers.** Each of the 688 scorers (43 columns x 16 templates) adds the
  seven hit bits into a layer count and its three pair sums into a weight
  sum, giving the 10-bit partial rank ``{count, weight_sum}`` without the key
  layer.
* **Best-of-16 tree.** Each column keeps its best template with 15
  compare-select nodes on ``{partial rank, template}``. On equal ranks a node
  keeps the input with the lower template number. The key layer term is the
  same for every template at a key, so leaving it out of the compares does
  not change the choice. Both entries of the last level get the term added
  while they are compared, and the weight sum stays below 128, so the hit
  adds to the layer count alone.
* **Seventeenth template.** It enters the tree through one more node, which
  gives five compare levels. The geometry comes from the generated table, so
  the seventeenth template is a table change, one more scorer per column and
  one more lookup range. The array refuses a table whose key layer is off
  the key or whose GEM layers differ in centre.

Weights are sampled with ``image_valid`` and used for all three slices of the
crossing. The array keeps ``key_valid`` at T+5+s for slice s, with registers
after the image shift, after the pair sums (in two copies, one for the keys
on each side of a position), after the partial ranks, after level 2 of the
tree and at the output.

================  ===  =======  ==============================================
Port              Dir  Width    Meaning
================  ===  =======  ==============================================
``clk``           in   1        clk120
``image_valid``   in   1        one cycle per crossing (cycle T)
``image_load``    in   20       copies of ``image_valid``
``image``         in   1024     valid only in the ``image_valid`` cycle
``weights``       in   32       layer L weight in bits 4L+3 to 4L
``key_valid``     out  1        high at T+5, T+6 and T+7
``key_slice``     out  2        0, 1 or 2
``key_rank``      out  43 x 11  column j in bits 11j+10 to 11j
``key_template``  out  43 x 5   column j in bits 5j+4 to 5j, the kept template
================  ===  =======  ==============================================

The array has no reset. ``key_valid`` is a delayed copy of ``image_valid``, so
it is known five cycles after ``image_valid`` is known.

Ghost cancel and selection
--------------------------

Ghost cancellation needs both neighbours of a key within the ghost reach
r = 2, so ``candidate_select`` lags the array. It holds the ranks of the 2r = 4
rightmost keys of the previous slice and judges only the r = 2 rightmost of
them, using the other two as left neighbours. The keys judged in each cycle
are these:

=====  ===========  ============================================================================================
Cycle  Keys judged  Neighbours
=====  ===========  ============================================================================================
T+5    0 to 40      keys 41 and 42 on the right. The held keys of the previous crossing are ignored because keys
                    below 0 do not exist.
T+6    41 to 83     held keys 39 and 40 on the left, keys 84 and 85 on the right
T+7    84 to 127    held keys 82 and 83 on the left. Keys above 127 do not exist, so keys 126 and 127 need no
                    lag.
=====  ===========  ============================================================================================

The top two of each slice are taken over the slice's own keys as defined in
"Data formats and trigger algorithm" (section Firing, selection and dead
time). Keys 41 and 42 join the sort of slice 0 one cycle after its other
keys, and keys 84 and 85 join slice 1. A sort by judging groups would differ
from the model. Take keys 10, 20 and 42 as the only candidates of slice 0,
with key 42 ranked third and key 20 within reach of a key sent in the
previous crossing. The slice keeps keys 10 and 20, the merge removes key 20,
and only key 10 is sent. A sort by judging groups would also send key 42.

Dead time is kept per key as a count of the crossings left. Keys dead from a
key sent two or more crossings earlier are removed before the slice sort, and
keys within reach of a key sent in the previous crossing are removed at the
merge. Dead keys keep their ranks in the ghost comparison.

Column 42 of slice 2 (key 128) is never a candidate and never a neighbour.
Its rank of 0 cannot cancel a key, but a threshold of 0 is taken literally,
so the column must be excluded by position and not by its rank.

============================================================  ===  ======  =====================================
Port                                                          Dir  Width   Meaning
============================================================  ===  ======  =====================================
``clk``, ``rst``                                              in   1       clk120 and rst120, the reset clears
                                                                           the dead state
``key_valid``, ``key_slice``, ``key_rank``, ``key_template``  in           from ``pattern_array``
``threshold``                                                 in   4       layer threshold, crossing copy
``stretch``                                                   in   3       dead time in crossings, crossing copy
``winners_valid``                                             out  1       one cycle per crossing
``winner_found``                                              out  2       bit c set when candidate c exists
``winner_key``                                                out  2 x 7   candidate c in bits 7c+6 to 7c
``winner_template``                                           out  2 x 5   candidate c in bits 5c+4 to 5c
``winner_rank``                                               out  2 x 11  candidate c in bits 11c+10 to 11c
============================================================  ===  ======  =====================================

Bend and position lookup
------------------------

``lookup`` keeps its own delayed copy of the image and rebuilds the 11-bit
address of each winner from it (section Lookup address and table). Each
template has two copies of its 2K x 18 table, one per primitive, in two
DP16KD each. The pipeline reads each copy once per crossing, in the cycle
after ``winners_valid``. A host write waits for a cycle that is not the read cycle and is
written to both copies in that cycle, so the trigger never stalls and the two
primitives of a crossing always see the same table. A host read returns the
copy of the first primitive.

The unit also forms the GEM match bit from the image, fills the layer count
from the rank and computes the check, and registers both primitive words with
``prim_valid`` at T+13. Its bus decodes 0x20000 to 0x2FFFF.

===============================  =======  =======  =======================================================
Port                             Dir      Width    Meaning
===============================  =======  =======  =======================================================
``clk``, ``rst``                 in       1        clk120, rst120
``image_valid``, ``image``       in       1, 1024  from ``triad_image``
``winners_valid``, ``winner_*``  in                from ``candidate_select``
``bus_*``                        in, out           internal register bus
``prim_valid``                   out      1        one cycle per crossing (T+13)
``prim0``, ``prim1``             out      32       primitive words, all zero when the candidate is missing
===============================  =======  =======  =======================================================

Output
------

``primitive_out`` sends both primitives through ODDRX1F cells clocked by
clk120, so no clk40 edge is awaited. Each 12.5 ns half lasts three half-cycles
of clk120, and ``prim_clk`` changes one half-cycle after each data change.
The first half is at the pins three cycles after ``prim_valid``. While rst120
is asserted, every output register is cleared asynchronously and all 33 pins
are low.

==============================  ===  =====  ===========================================================
Port                            Dir  Width  Meaning
==============================  ===  =====  ===========================================================
``clk120``, ``rst``             in   1
``prim_valid``                  in   1      one cycle per crossing
``prim0``, ``prim1``            in   32     primitive words
``prim0_data``, ``prim1_data``  out  16     pins, bits 31:16 in the first half, bits 15:0 in the second
``prim_clk``                    out  1      forwarded clock
==============================  ===  =====  ===========================================================

Clocks and reset unit
---------------------

``clock_reset`` holds the three PLLs, the edge clock synchronizers and
dividers and one reset synchronizer per domain. The sclk phase restart is run
by the lane unit, which drives each side's STOP and divider reset and holds
the side's reset synchronizer until sclk has its phase. The clocks and the
reset rules are in "Clocks and resets".

===========  =============  ====================================================================================
PLL          Input          Outputs
===========  =============  ====================================================================================
upper left   ``ttc_clk_p``  VCO 480 MHz, CLKOP 240 MHz (``eclk_left``, also the feedback, CLKFB_DIV 6), CLKOS
                            120 MHz (``clk120``), CLKOS2 40 MHz (``clk40``)
upper right  ``clk40``      CLKOP 240 MHz (``eclk_right``)
lower left   ``gem_clk``    CLKOP 40 MHz (``gem_clk40``)
===========  =============  ====================================================================================

Only CLKOP reaches an ECLKSYNCB over dedicated routing, so both edge clocks
are taken from CLKOP. Each side divides its edge clock by two in a CLKDIVF to
give sclk.

Crossing timer
--------------

``crossing_timer`` gives the crossing phase and ``bx`` in the clk120 domain.
Phase 0 is found from a flop that toggles on clk40 and is sampled in clk120,
which is safe because both clocks come from one PLL with a fixed phase. BC0
is taken from the TTC input register at the TTC sample phase, and the
crossing after the one in which BC0 is seen has ``bx = bx_offset``.
``bx_valid`` is set by the first BC0 after rst120, and until then no lane word
is used, so no primitive is sent at a latency other than the fixed one.

Register file
-------------

``control_regs`` holds the ID register and the trigger registers and answers
the internal bus for 0x00000 to 0x00FFF. It is reset only by the power-on
reset (``board_reset_n`` or configuration), so the host settings survive a
loss of the crossing PLL.

The trigger settings (registers 0x010 and 0x011) are copied once per crossing,
in the ``lanes_valid`` cycle, and every unit uses that copy for the crossing,
delayed along with it. A crossing therefore never sees a mix of old and new
values.

Top level
---------

``tmb_top`` has every port of the pin plan. Only the positive legs of the
LVDS pairs are ports. It instantiates the LVDS and LVCMOS buffers, the lane
side and the trigger path, and ties off the ports of the units that are not
built yet.

GEM receiver and mapper
-----------------------

This unit is not built yet. The 56 pins are captured by IDDRX1F on
``gem_clk40``, which the lower-left PLL derives from the GEM board's
forwarded clock. Each empty slot is checked (pad code 192 or more, crossing
number and complement as in section GEM cluster) and keeps a local GEM
crossing counter aligned without waiting for BC0. Each crossing's eight
slots are written into an eight-entry buffer indexed by the low three bits of
the GEM crossing number, with a fresh bit as in the lane slots.

In clk120, five cycles before ``lanes_valid``, the entry with the GEM
crossing number ``(bx - GEM delay) mod 64`` is read. Each slot's map table
is read at the first and the last pad, the two half-strips are ordered, and
the range is turned into a 128-bit mask. The four masks of a GEM layer are
ORed into ``gem_layers``, for that crossing only, because GEM layers are not
stretched. The map tables are written by the host in cycles
that the pipeline does not read in, as for the lookup.

Both GEM layers are masked (``gem_layers`` zero) on any of these:

* an empty slot whose check or crossing number is wrong,
* a read that finds its entry not fresh or from another crossing,
* a slot position that has carried no valid empty slot for the host-set
  silence limit,
* GEM PLL unlock, or the GEM clock meter outside its limits.

The silence count is kept per slot position. A pad bit 7 or 6 stuck at 0
turns every empty slot of its positions into a cluster on a physical pad, and
a count over all slots would never see it. A pad bit stuck at 1 is seen only
when a cluster turns into an apparent empty slot with a wrong check (pads 64
to 127 for bit 7, pads 128 to 191 for bit 6). Until then clusters on pads 0
to 63 are moved by 128 or 64 pads, and the format cannot detect it sooner.

Latency ring and event builder
------------------------------

This unit is not built yet. Each crossing, one 560-bit row (section Readout
row) is written into the ring, 512 rows in 16 PDPW16KD. A row holds the raw
lane words read for the crossing, the GEM slots joined to its image and the
two primitives built from that image, so it is written when those primitives
are ready.

An L1A is sampled once per crossing. It names the seven rows of crossings
c-3 to c+3, where c is the crossing of the L1A less the L1A latency. The
builder keeps a queue of four L1As and copies one event of seven rows, one
row per cycle, into the event buffer. The event buffer holds 73 events on 512
rows with 9-bit Gray event pointers, and it is read from tx125 (see "Clocks
and resets").

Ethernet
--------

This unit is not built yet. It has an RGMII receiver on rx125 and a
transmitter on tx125, a MAC with frame check, ARP replies for its own
address, IPv4 without options or fragments, and UDP. Register requests are
passed to the internal bus in clk120 by a four-phase handshake, one at a time
in arrival order. The transmit side sends register replies and one readout
frame per event, finishing a frame before starting the next. An MDIO master
gives the host access to the PHY registers. The PHY is used in RGMII-ID mode,
so the clocks and data on the RGMII pins are edge-aligned in both
directions.

Monitors
--------

This unit is not built yet. It counts each clock over 1 ms of the PHY
reference to give its frequency in kHz, collects lane and GEM link status and
error counters, PLL lock and the sclk phase restarts, and drives the LEDs.
Counters run in their own domains and are read through snapshot handshakes.
