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
                                                                                            registers ER1 and ER2, second
                                                                                            priority in ``bus_mux``
Top level                       ``tmb_top``           all                        built      every pin of the pin plan, joins the
                                                                                            units
GEM receiver and mapper         ``gem_receiver``      gem_clk40 to clk120        built      IDDRX1F on 56 pins, empty-slot checks
                                                                                            and crossing numbers, eight-entry
                                                                                            slot buffer, map tables, half-strip
                                                                                            masks
Latency ring and event builder  ``event_builder``     clk120 to tx125            built      512-row ring, L1A queue, seven-row
                                                                                            copy, 512-row event buffer
Ethernet                        ``ethernet``          rx125, tx125, clk120       built      ``ethernet_link`` with RGMII, MACs,
                                                                                            ARP, ICMP echo, IPv4 and UDP, and
                                                                                            ``host_access`` with the register
                                                                                            bus master (first priority in
                                                                                            ``bus_mux``), readout framing and
                                                                                            MDIO
Monitors                        ``monitors``          all to clk120              built      clock frequency meters, PLL lock and
                                                                                            losses, orbit length check, lane
                                                                                            link losses, LEDs and test points
==============================  ====================  =========================  =========  ====================================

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
T+15            ``primitive_out``                 first halves from the lookup registers into ODDRX1F, first
                                                  cycle of the output crossing
T+18            ``primitive_out``                 first half of both primitives at the pins, after the two
                                                  internal registers of ODDRX1F
==============  ================================  ==============================================================

The latency that follows from this schedule is derived in "Derivations".

Crossings enter the trigger path at least three cycles apart, because the
pattern array and the selection spend three cycles on each. A read one or
two cycles after the last crossing presented comes after a move of the slot
read phase to an earlier cycle (register 0x012) or when the crossing phase
locks after rst120. That crossing is not presented. It has no ``lanes_valid``,
image or ``prim_valid``, and ``lanes_skipped`` is asserted in the cycle its
``lanes_valid`` would have had. Its words still go through the triad decoder
and the hit stretch (``lanes_read``), so no triad or hold time is cut. The
crossing before it runs the whole schedule, and the crossing after it follows
the schedule at the new phase.

Lane receiver
-------------

Each lane has its own DELAYF, IDDRX2F, bit slip and word checks on the edge
clock and sclk of its side. nextpnr does not connect ``IDDRX2F.ALIGNWD``, so
the bit slip is done in the fabric. The word offset (0 to 11) is used in two
parts:

* Bits 3:2 choose the sclk cycle in which the word is complete. They are
  compared with the group phase (0 to 2), which is one counter per side
  because every lane of the side restarts with the side reset.
* Bits 1:0 choose four of the last seven bits in every cycle, and the word
  is the last three of these picks. A lane therefore holds a 4-way bit slip
  and no 12-way word multiplexer.

In every sclk cycle a lane checks the four windows that end in its latest
group, one per bit position, so all 12 offsets are checked once per crossing.
Each check bit covers every second bit of a window, and five sums serve the
four windows. The history moves by four bits per cycle, so three of the five
sums are built from the first two sums of the cycle before. The framing and
check bits of a window and the step of its crossing number are registered
apart, and the trainer joins them.

Until the lane locks, its expected crossing number follows the words. After
that it steps by one per crossing, so one bad word does not spoil the check
of the next. The lane keeps it in Gray code, which is also the slot index and
the write mark of the slot buffer (``word_slot``).

Training runs entirely in the sclk domain, where one delay step (MOVE) costs
two sclk cycles. One eye search per side decides for its 16 lanes, one lane
per cycle. It keeps the search state and the recorded eye of each lane as one
75-bit entry in distributed memory. The entry holds no coarse point, which is
bits 6:3 of the tap during the sweep, and no centre target, which is the
recorded tap or tap 64 without a record. The trainer in each lane steps its
delay line as ordered, lets 9 cycles pass for the bit history to refill,
judges the 12 offsets for 48 cycles (16 words) and asks the search for the
next order. The core only starts a training and reads its result.

The mask of passing offsets turns by one group of four per cycle, so that
only four bits are judged in place. The search does not turn the mask back.
It registers the group phase with the granted mask and maps each offset it
needs to its place in the turned mask. The order is decoded once per side.
The search sends the trainer state that the order sets, a measure flag, a
lock flag and the requests that the order answers. While the side is held,
``lane_frontend`` clears the flags, the answered requests and
``order_taken``, so that the order changes neither the state nor the
requests of a held lane.

* At each tap, all 12 offsets are checked in parallel over 16 consecutive
  words. An offset passes at a tap when all 16 words are good there (framing,
  both check bits, crossing number stepping by one).
* A full training sweeps from tap 0 to tap 96 in steps of 8 taps (13 points),
  refines each eye edge tap by tap (at most 8 taps each), sets the centre tap
  to (first passing tap + last passing tap) / 2 with the offset found there,
  and then confirms 16 good words at the centre.
* The centre tap and its offset are recorded. The record survives every reset
  except the power-on reset. Configuration loads the records with zeros, and
  after ``board_reset_n`` each eye search writes zeros into its 16 records
  as soon as its sclk runs, while the side is still held in reset.
* Two consecutive bad words flag the lane lost. Its words are not used from
  the first bad word on, and a retrain starts.
* A side that loses its sclk phase is reset and restarted (see "Clocks and
  resets", section sclk phase). Its lanes that were locked or lost at that
  moment stay flagged lost (register 0x100) until they lock again. A lane
  still locked then counts a retrain, as a lane that lost its words first
  has already done.
* A retrain first tries the recorded tap and offset for 16 words. Only if that
  fails does it run the full training. Because the sweep stops at tap 96 of
  127, the recorded eye keeps drift room at both ends of the delay range.
* The delay line keeps its tap through a reset of the lane, its side or the
  core, and the entry keeps the search's count of it. A lane that was locked
  therefore tries its recorded tap again without a delay step. LOADN is
  asserted only at the start of a full training, or by a retrain whose entry
  is marked stepping. That mark is set from a measurement order until the
  lane returns its result, because a reset in between can cut the steps
  short and leave the tap unknown. The power-on clear of the records sets it
  in every entry.
* A side reset restarts the count of word positions in each lane, so the
  retrain accepts the recorded bit position in any of the three word
  positions. When it passes in exactly one position other than the recorded
  one, that position is confirmed for 16 more words at the same tap and then
  recorded. It is the same word on the line, so the slot write stays in the
  same clk120 phase and the latency does not change.
* The lane is back in the image in the first crossing after its confirmation.

======================================  ===  =====  ==========================================================================
Port                                    Dir  Width  Meaning
======================================  ===  =====  ==========================================================================
``lane_pin``                            in   1      lane data from its LVDS input buffer
``eclk``, ``sclk``, ``sclk_rst``        in   1      edge clock, divided clock and reset of the side
``deserializer_reset``                  in   1      IDDRX2F reset, with the divider restart of the side
``group_phase``                         in   2      sclk cycle within the crossing, shared by the side
``side_hold``                           in   1      the side's sclk is being restarted
``train_start``, ``train_retrain``      in   1      one sclk cycle, starts a full training or a retrain
``lane_reset``                          in   1      one sclk cycle, resets the lane
``word_strobe``                         out  1      one sclk cycle per word
``word``                                out  12     aligned word, bit 11 first on the line
``word_slot``                           out  2      crossing number expected for the word, Gray code
``word_good``, ``word_bad``             out  1      a word of a locked lane passes or fails its checks
``request``                             out  1      the lane asks the eye search
``request_flags``                       out  3      requests waiting, bit 2 start, bit 1 clear, bit 0 retrain
``mask``                                out  12     offsets that passed at the last tap, turned by one group per cycle
``order``                               in   1      the eye search serves this lane in this cycle
``order_taken``                         in   1      the side is not held, so the order is taken
``order_state``                         in   3      trainer state that the order sets
``order_measure``, ``order_lock``       in   1      the order is taken and is a measurement, or a lock
``order_clears``                        in   3      the order is taken and answers bit 2 start, bit 1 retrain, bit 0 clear
``order_steps``, ``order_down``         in   7, 1   delay steps before the judgement and their direction
``order_offset``                        in   4      word offset from this order on
``locked``, ``lost``, ``training``      out  1      lane status, synchronized into clk120 by the side's handshake
``retrain_toggle``                      out  1      changes at every counted retrain (register 0x160)
======================================  ===  =====  ==========================================================================

Lane slots
----------

``lane_slots`` takes the 16 lanes of one side. Each lane writes its word into
one of four slots, chosen by the crossing number that the lane expects for it
(``word_slot``). A word with a wrong crossing number is therefore stored where
the read looks and is refused there. Because the slot does not depend on the
word offset, a lane lands on the same local crossing after every reset and
retrain. The words are kept in distributed memory, whose asynchronous read
port is the slot multiplexer. The good and bad flags and the write mark (the
slot last written) are registers, so that the side reset clears them.

The write mark is sampled once into clk120. It changes by one bit per write,
so a late sample only shows the write a cycle later. A 2-bit crossing number
cannot tell a word from the one written four crossings earlier, so the read
compares the slot with the sampled mark. A slot is stale when its write is not
yet seen in clk120 or when three more writes have followed it. A read that
finds a locked lane's slot stale, or holding another crossing number, is a
slot error. The sampled mark also gives the clk120 phase of each lane's write
(``write_phase``).

Once per crossing, at the side's read phase (register 0x012), the slot of the
expected crossing number ``(bx + lane crossing offset) mod 4`` is read for all
16 lanes. ``lane_frontend`` takes the read phases and the offset in phase 2
and holds them for the whole next crossing, and reads a read phase of 3 as 2.
The read phase is set one cycle after the write of the latest lane of the
side, which is shown per lane in the lane write phase registers. A lane word
is used (``lane_used``) only when every one of these holds:

* the slot is not stale and holds the expected crossing number,
* the word was good and the lane is locked, with its side in phase,
* the lane is not masked (register 0x013),
* ``bx`` has been set by a BC0 since the last core reset, which ``tmb_top``
  applies.

The mask is applied in the cycle before ``lanes_valid`` and not at the read,
so that a write of 0x013 answered before that cycle reaches the next
``lanes_valid`` whatever the read phase of the side. A slot error is counted
but does not start a retrain, because retraining cannot move a word to
another crossing. The core sees one ``lanes_valid`` per crossing, one cycle
after the later of the two side reads, unless the crossing is skipped (see
"Cycle schedule"). The earlier side holds its words until then.

===================================================  ===  =======  ==========================================================
Port                                                 Dir  Width    Meaning
===================================================  ===  =======  ==========================================================
``sclk``, ``sclk_rst``                               in   1        write side clock and reset
``write_strobe``, ``write_good``, ``write_bad``      in   16 x 1   ``word_strobe``, ``word_good`` and ``word_bad`` of each
                                                                   lane
``write_slot``                                       in   16 x 2   ``word_slot`` of each lane, Gray code
``write_word``                                       in   16 x 12  ``word`` of each lane
``clk120``, ``rst120``                               in   1        read side clock and reset
``phase``                                            in   2        crossing phase 0 to 2 from ``crossing_timer``
``read``                                             in   1        this cycle reads the side
``slot_next``                                        in   2        binary slot to read in the next cycle
``lane_locked``                                      in   16       lane locked, in clk120
``lane_enable``                                      in   16       lane locked and its side in phase
``present``                                          in   1        the cycle before ``lanes_valid``
``lane_mask``                                        in   16       from register 0x013
``read_word``                                        out  16 x 12  lane l in bits 12l+11 to 12l, raw as received
``read_used``                                        out  16       the word is used in the image
``read_bad``, ``read_slot_error``                    out  16       one cycle after the read, for the counters
``write_phase``                                      out  16 x 2   clk120 phase in which each lane's write lands
===================================================  ===  =======  ==========================================================

``tmb_top`` joins the two sides into ``lane_words[383:0]`` and
``lane_used[31:0]``, lanes 0 to 15 from the left side.

The bad words, the slot errors and the retrains are counted per lane in
``lane_counters``. Each counter has a free-running count of its events in
registers, a 4-stage Johnson counter that needs a LUT only for its inverting
stage. The counts of bad words and slot errors have a fifth bit that toggles
when the Johnson stages wrap, so they count modulo 16. The retrain counts
have no fifth bit and count modulo 8, because a retrain needs a handshake of
several cycles. The totals are held in one block memory per register group.
Each memory word keeps its total and the count seen at the last visit.

The lanes are visited in turn, one per cycle. A visit reads the word, turns
the count into binary and adds the difference to the count of the last visit
to the total, so no count restarts at its visit. A lane is visited about every
32 cycles and sees fewer than 16 bad words or slot errors in that time, even
when host reads stretch the round. In the first round after a reset the kept
word is cleared through the synchronous reset of its register, which clears
the memory. Only bits 15:0 of a retrain total are ever read (0x160 to 0x17F),
so that total is 16 bits wide and wraps as the low half of a 32-bit count
would. The other totals are 32 bits.

A host read takes the memory for one cycle out of turn and gets the sum of
the first pass of its lane that reads the memory in or after the cycle of the
request, so it is answered within about five cycles. In the first round
after a reset it waits for the lane's turn.

Triad decoder and image
-----------------------

``triad_image`` runs the 192 triad streams of "Data formats and trigger
algorithm" (section Triads), including the guard state. A stream whose word is
not used in a crossing enters the guard state, so a lane that is masked or
returns in mid-triad never produces a hit. Decoded half-strips are held for
``stretch`` crossings (section Hit stretch). The two GEM layers are ORed in as
layers 6 and 7, and the 1,024-bit image is registered with ``image_valid``.

Two strobes step the unit. ``lanes_read`` marks every crossing read from the
slots, presented or skipped (see "Cycle schedule"). The triad streams,
``used_before``, the crossing count of the hit stretch, the expiry loads and
the cathode half of the image register step on it, so the words of a skipped
crossing are decoded and its hits held. ``lanes_valid`` marks only the
crossings presented to the array. It loads the GEM half of the image register
and gives ``image_valid`` and its copies in ``image_load`` one cycle later.

=============================  ===  =======  =================================================================
Port                           Dir  Width    Meaning
=============================  ===  =======  =================================================================
``clk``, ``rst``               in   1        clk120 and rst120, the reset puts every stream in the guard state and clears held hits
``lanes_read``                 in   1        one cycle per crossing read, presented or skipped; steps the decoder and the stretch
``lanes_valid``                in   1        one cycle per crossing presented; loads the GEM layers, gives ``image_valid``
``lane_words``, ``lane_used``  in   384, 32  from ``lane_slots``, valid with ``lanes_read``
``gem_layers``                 in   256      bit 128g+h for GEM layer g, valid with ``lanes_valid``
``stretch``                    in   3        register 0x011, taken by a hit in its ``lanes_read`` cycle
``image_valid``                out  1        one cycle per crossing (cycle T)
``image_load``                 out  20       copies of ``image_valid`` for the array's load multiplexers
``image``                      out  1024     layer L half-strip h at bit 128L+h
=============================  ===  =======  =================================================================

Each stream keeps three flags in place of a coded state:

* ``armed`` is set in the armed state, where the next 1 is a start bit.
* ``zero_seen`` is set when the last used bit was a zero or ended a triad.
* ``strip_seen`` is set in the crossing of the half bit, while the strip bit
  is in ``last_bit``.

In the guard state ``armed`` and ``strip_seen`` are clear, and ``zero_seen``
marks the first of the two zeros. The start-seen state has no flag of its own.
It is found one crossing late, in the crossing of the strip bit,
from plain copies of the previous crossing: the stream's bit (``last_bit``),
its ``armed`` flag (``armed_before``) and the lane's ``lane_used``
(``used_before``, one per lane). A crossing whose word is not used clears the
three flags, which is the guard state with the count of zeros restarted. The
half-strip is decoded from ``last_bit`` and the current bit.

The image register itself holds the stretched hits. Each cathode half-strip
keeps a 3-bit expiry, loaded with the shared crossing count plus ``stretch``
when it is hit, and its image bit stays set until the crossing count reaches
the expiry. ``lanes_read`` is folded into one enable per lane, so a hit loads
its expiry with no LUT of its own.

==========================================  ======  ============
Register                                    Copies  Bits
==========================================  ======  ============
``armed``, ``zero_seen``, ``strip_seen``    192     1 each
``last_bit``, ``armed_before``              192     1 each
``used_before``                             32      1
``expiry``                                  768     3
crossing count                              1       3
==========================================  ======  ============

Synthesized alone, the unit takes 3,688 LUT4 and 4,324 flip-flops, with no
carry chains.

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
  20 copies made in ``triad_image``), so that no load strobe drives more
  than about 80 multiplexers. yosys 0.69 merges identical registers, and a
  ``keep`` attribute does not stop it, so up to commit e636c63 the copies
  were one register of about 1,200 loads (``runs/full_pnr``, section
  Congestion). In synthesis each copy is now an instantiated TRELLIS_FF.
* **Window flags and masked weights.** For each layer and position, the OR
  of the 3-wide (cathode) or 5-wide (GEM) window centred there is built
  once. The GEM rows also hold the OR of each position with the next one,
  taken at load, so the 5-wide window is a 3-input OR. The ORs are taken
  from the next state of the image register and registered beside it, as
  an empty flag and a masked weight per position. The empty flag is the
  synchronous reset of the masked weight, so masking takes no LUT. It is
  stored as empty rather than hit because the flip-flop reset is active
  high and an inverted reset costs one LUT per position. A template at
  column j reads position j + c[t][L].
* **Key layer.** Layer 2 sits at the key in every template, so it is left
  out of the template sums. Its hit and weight are carried three cycles and
  added to the two entries of the last tree level, beside the compare.
* **Pair sums.** The two GEM layers share their centres in every template,
  so their masked weights are summed first. The remaining six terms form
  three pairs (layer 0 with the GEM sum, layers 1 and 3, layers 4 and 5),
  and the sum of a pair is built once for every position and every offset
  between its two layers that some template uses. This pairing gives the
  fewest sums (1,175 with 16 templates).
* **Position copies.** Keys up to the template reach away on both sides read
  the pair sums and empty flags of a position, so both are registered in
  two copies, one for the keys on the left of the position (templates with
  a positive centre) and one for those on its right. A copy that no
  template reads is not built.
* **Scorers.** Each of the 688 scorers (43 columns x 16 templates) counts the
  seven windows that are not empty into a layer count and adds its three
  pair sums into a weight sum, giving the 10-bit partial rank
  ``{count, weight_sum}`` without the key layer. The weight sum is two
  2-input carry chains. The two cathode pairs are added first, and the pair
  of layer 0 is then added as the subtraction of a complement
  (p0 - ~{0,s} - 1). Written as a sum of three terms, yosys 0.69 merges the
  two adds into a carry-save adder of about 10 LUTs in front of a single
  chain. A later yosys may merge them again, which changes the size but not
  the function, so the cell count must be checked after a tool update.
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
crossing. Slice 0 leaves the array at T+5, and slices 1 and 2 one and two
cycles later. The registers of slice s are these:

=========  =================================================================
Cycle      Register
=========  =================================================================
T+1+s      image register, with the empty flags and masked weights beside it
T+2+s      position copies of the pair sums and empty flags
T+3+s      partial ranks
T+4+s      winners of tree level 2
T+5+s      output, with ``key_valid``
=========  =================================================================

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
``slice_image``   out  600      image register, layer L position p of the
                                slice (-16 to 58) in bit 75L+p+16
================  ===  =======  ==============================================

The array has no reset. ``key_valid`` is a delayed copy of ``image_valid``, so
it is known five cycles after ``image_valid`` is known.

Results
~~~~~~~

Synthesized alone (``synth_ecp5 -nowidelut``) and placed and routed out of
context at 160 MHz with the static placer (``flow/ooc/run.sh``, seeds 1 and
2), the array with 16 templates gives these figures:

=======================================================  ================
Figure                                                   Seeds 1, 2
=======================================================  ================
Logic cells after synthesis (14,301 LUT4, 12,910 CCU2C)  40,121
Logic cells after place and route (TRELLIS_COMB)         42,287
Flip-flops                                               20,952
Block RAMs                                               0
clk120                                                   138.0, 147.0 MHz
=======================================================  ================

Both seeds are limited by the path from the partial rank register through
tree levels 1 and 2. Each scorer's first carry chain is 6 bits wide and has
no spare half, so in these runs nextpnr added a feed-in cell to each of the
688 (1,376 cells). ``flow/carry_chains.py`` now makes such a first half
carry-free instead (section Carry chains below), which these runs predate.
The 17-template array has not been synthesized, and the array has not been
timed in context.

Ghost cancel and selection
--------------------------

Ghost cancellation needs both neighbours of a key within the ghost reach
r = 2, so ``candidate_select`` lags the array. Columns 41 and 42 of a slice
are neighbours, so at most one of them survives, and only the higher of the
two can (column 41 on a tie). That column is held as the late element of the
slice, with its rank and template, and is judged in the ghost cycle of the
next slice, where only its right neighbours are new. Its comparisons within
its own slice and its dead mask are taken in its own ghost cycle. The rank of
column 42 is held as well, as the second left neighbour of column 1. The keys
judged in each cycle are these:

=====  ==============================  ===================================================
Cycle  Keys judged                     Comparisons with the slice before
=====  ==============================  ===================================================
T+5    0 to 40                         none, because keys below 0 do not exist
T+6    43 to 83, late 41 or 42         late element with keys 43 and 44, key 42 with
                                       key 44
T+7    86 to 127, late 84 or 85        late element with keys 86 and 87, key 85 with
                                       key 87
=====  ==============================  ===================================================

The late element is the higher of the two left neighbours of column 0, so one
comparison replaces the two with columns 41 and 42, and the same comparison is
the late element's own test against column 0. When the late element is column
41, column 1 is out of its reach and that test is always met. Key 127 has no
right neighbours, so it is judged at once and slice 2 has no late element.

The top two of each slice are taken over the slice's own keys as defined in
"Data formats and trigger algorithm" (section Firing, selection and dead
time). The compare cycle of a slice is the ghost cycle of the next one, so
the late element enters the sort of its own slice with ghost tests that
finish in that same cycle. A sort by judging groups would differ from the
model. Take keys 10, 20 and 42 as the only candidates of slice 0, with key 42
ranked third and key 20 within reach of a key sent in the previous crossing.
The slice keeps keys 10 and 20, the merge removes key 20, and only key 10 is
sent. A sort by judging groups would also send key 42.

Keys dead from a key sent two or more crossings earlier are removed before the
slice sort, and keys within reach of a key sent in the previous crossing are
removed at the merge. Dead keys keep their ranks in the ghost comparison.
The bounds of the keys near each sent winner (key - 2 and key + 2, held
within 0 to 127) are registered from ``winner_key`` in the cycle of
``winners_valid``. All six entries of the next crossing are tested against
them in the cycle of slice 2, which is the earliest cycle that needs the
result. That cycle comes at least one cycle after ``winners_valid`` however
the crossings are spaced, so the merge does not depend on the cadence.

Dead time is kept per column, as a line of 15 bits that shifts by one place
with every ``key_valid``. The lines count slices and not cycles, so a
crossing that comes four or more cycles after the one before it sees exactly
the same lines as one that comes after three. The keys of the column near a
send of crossing n enter the line with slice 1 of crossing n+2, slice 2 at
place 0, slice 1 at place 1 and slice 0 at place 2. The dead mask of the next
slice is registered with every ``key_valid`` and held until the ghost cycle of
that slice, and the slice read next then always sits at place 2. For crossing
n+2, place 3h+2 holds the sends of crossing n-1-h (h = 0 to 4), and the bit
makes the key dead when the stretch of that crossing was h+3 or more. The
stretches of the last five crossings are kept beside the lines for this, and
they move with slice 1. A bit at place 3h+2 is cleared unless the stretch that
the history holds for its crossing is h+3 or more, so the read is a plain OR
of the five places. The clear is the synchronous reset of the line registers
and costs no LUT. It acts in every cycle, but it only changes a bit as the
bit enters the place, because the history does not move between slices. The
mask of slice 2 also takes the sends of crossing n with a stretch of two or
more as they enter. Slices 0 and 1 take those sends in their compare cycles
instead.

The masks, the sends with a stretch of two or more, and the stretch of each
crossing are kept in one of two banks, chosen by the parity of the crossing.
Crossing n+1 writes the other bank, so the data of crossing n stays in place
until crossing n+2 has read it, however far apart the crossings come. The
read bank turns with slice 1, so it already points at crossing n in the last
slice of crossing n+1, where the reads for crossing n+2 begin. With crossings
three cycles apart the pick of crossing n comes in the ghost cycle of slice 0
of crossing n+2, and slice 0 takes those sends directly from the pick. After
a longer gap it finds them in the bank. The sends of a bank are cleared once
slice 1 has taken them, so slice 0 finds either the sends of crossing n or
none.

The lines have no reset of their own. The reset clears the stretch history,
the sends and stretches of both banks and the registered dead mask. Every line
bit at a read place is then cleared until the history records its crossing.

Crossings are counted as they are presented. A skipped crossing (see "Cycle
schedule") never reaches the unit, so its sends are unknown, and the crossing
before it counts as the previous crossing of the one after it. The dead time
of earlier sends therefore runs one crossing number longer than the rule
gives, up to the end of its stretch.

We keep the unit small in these ways:

* A group of three neighbouring keys holds at most one survivor, so the
  slice sort compares 15 elements (14 groups and the late element) in every
  pair instead of 43 keys, which is 105 comparisons.
* Two groups are compared on 12 bits, the valid bit above the rank, so an
  element that is not valid loses to every valid one. A group and the late
  element are compared on 14 bits. The late element carries three flags above
  its rank, one for its tests within its own slice and one for each ghost
  test against the next slice. They are formed in the same cycle and enter the top of the
  chain directly, facing the group's valid bit three times.
* The threshold is not part of the comparisons. An element below it has a
  lower layer count, and so a lower rank, than any element that passes, and
  beats none of them. The threshold test only keeps it from being picked.
* Each column reads its dead mask from the same five places of its line, so
  the masks of the three slices need 43 read terms and no multiplexer by
  slice.
* The keys near a slice winner are held as a mask over positions -2 to 44
  of the winner's own slice, so one decode of the column serves all three
  slices. Only the winners of its own slice can reach a group, and those of
  the slice before reach columns 0 and 1, so a group keeps two near bits
  (four in group 0).
* A mask is written in the cycle after the merge cycle of its slice, from
  the registered column, into the bank of its crossing. It holds until
  crossing n+2 writes that bank. With crossings three cycles apart the masks
  of slice 2 reach the ghost cycle of slice 1 of crossing n+2 with no cycle
  to spare.
* The pick clears the masks of the slice winners that are not sent, through
  the synchronous reset of the mask registers. Every later read of a mask is
  taken together with a send of the same crossing, so the keys near a send
  are the OR of the masks that reach them in slice 1 of crossing n+2, with no
  send bit per winner.
* Every rank comparison of the ghost cycle and the merge, and the removal
  tests on 7-bit keys, is taken from the top sum bit of a subtraction one
  bit wider than its operands. The chain then ends on a sum output, and
  nextpnr adds no cell to bring a carry out to the fabric. This saves two
  packed cells per comparison and no synthesized cell. The comparisons of
  the slice sort still end on the carry, because the valid bits above the
  rank would need a thirteenth half.

Column 42 of slice 2 (key 128) is never a candidate and never a neighbour.
Its rank of 0 cannot cancel a key, but a threshold of 0 is taken literally,
so the column must be excluded by position and not by its rank.

============================================================  ===  ======  =====================================
Port                                                          Dir  Width   Meaning
============================================================  ===  ======  =====================================
``clk``, ``rst``                                              in   1       clk120 and rst120, the reset clears
                                                                           the stretch history, the banks' sends
                                                                           and the dead mask
``key_valid``, ``key_slice``, ``key_rank``, ``key_template``  in           from ``pattern_array``
``threshold``                                                 in   4       layer threshold, crossing copy
``stretch``                                                   in   3       dead time in crossings, crossing copy
``winners_valid``                                             out  1       one cycle per crossing
``winner_found``                                              out  2       bit c set when candidate c exists
``winner_key``                                                out  2 x 7   candidate c in bits 7c+6 to 7c
``winner_template``                                           out  2 x 5   candidate c in bits 5c+4 to 5c
``winner_rank``                                               out  2 x 11  candidate c in bits 11c+10 to 11c
``winner_source``                                             out  2 x 3   2 x slice + place of candidate c
``slice_valid``, ``slice_index``                              out  1, 2    best two of slice s at T+8+s
``slice_key``, ``slice_template``                             out  2 x 7,  place p in the fields of
                                                                   2 x 5   ``winner_key``, ``winner_template``
============================================================  ===  ======  =====================================

Bend and position lookup
------------------------

``lookup`` rebuilds the 11-bit address of each slice winner (section Lookup
address and table) from the pattern array's image register, which shows
slice s from T+1+s (``slice_image``). In that cycle the part of each layer
that a template of the slice can reach is written into one row of the window
RAMs. The rows form a ring of eight that runs free, so a row is read back
seven cycles after its write, at T+8+s, when the slice winners arrive. The
unit keeps no image of its own. The layers are stored as follows:

* A cathode layer keeps the 2-bit code of every start, the position of the
  leftmost hit in its 3-wide window. The codes are formed as the row is
  written, so a bank holds 16 starts (1K x 2 per DP16KD).
* The key layer keeps its hits, 1 bit per column and 32 columns per bank
  (1K x 1).
* The two GEM layers share their centres, so only the OR of both 5-wide
  windows is kept at each start, 1 bit per start and 32 starts per bank.
* Up to three starts left over past the last full bank of a layer go through
  an 8-stage register chain instead of another bank, and reach the rebuild
  in the same cycle as the RAM read data.

Each winner place has its own banks, so every bank is read once per slice.
A bank has a region of eight rows for every value of the start's high bits
(bits 6:4 for a cathode layer, 6:5 for the others) and writes only the
region of its own starts. Every bank is read at the start itself, so the
banks that do not hold it read a region that is never written and give
zero. The bank choice then costs no logic between the offset adder and the
RAM address. Synthesis relies on the zero initial value that yosys gives a
block RAM without one, and simulation clears the RAMs at time zero.

=================  ==========================  ===============  =========
Layer              Stored per start            Banks per place  Leftover
=================  ==========================  ===============  =========
0 and 4            2-bit code                  4                none
1 and 3            2-bit code                  3                3 starts
2 (key)            hit bit                     2                none
5                  2-bit code                  4                2 starts
GEM                OR of both 5-wide windows   2                2 starts
Total                                          22
=================  ==========================  ===============  =========

The two places take 44 window RAMs, and with the 64 table RAMs the unit has
108 DP16KD. Each slice winner is rebuilt over two cycles:

* T+8+s. The template offset is added to the column, and every bank of each
  layer is read at that start. The offset comes from two kept halves of the
  template table and a multiplexer, so it is two LUTs deep.
* T+9+s. The read data of the banks of each layer are ORed into the code
  register of the layer. The DP16KD read data have about 4.3 ns from clock
  to output, so this is one kept LUT. A start among the leftover starts
  reads zero from every bank, and its code sets the register through the
  register's synchronous set.

Slices 0 and 1 are copied into hold registers at T+10+s and kept until the
table read. Slice 2 reaches its code registers at T+11, a cycle before the
table read, so every table address bit is two LUTs from registers, the
first picking the place within a slice and the second the slice.

Each template has two copies of its 2K x 18 table, one per primitive, in two
DP16KD each. The pipeline reads each copy once per crossing, with the address
in the cycle of ``winners_valid``. A host write waits for a cycle that is not
the read cycle and is written to both copies in that cycle, so the trigger
never stalls and the two primitives of a crossing always see the same table.
A host read returns the copy of the first primitive.

The unit also forms the GEM match bit, fills the layer count from the rank
and computes the check, and registers both primitive words with
``prim_valid`` at T+15. Its bus decodes 0x20000 to 0x2FFFF.

===============================  =======  =======  =======================================================
Port                             Dir      Width    Meaning
===============================  =======  =======  =======================================================
``clk``, ``rst``                 in       1        clk120, rst120
``slice_image``                  in       600      from ``pattern_array``, layer L position p of the slice
                                                   at bit 75L+p+16 (p from -16 to 58)
``slice_valid``, ``slice_*``     in                from ``candidate_select``
``winners_valid``, ``winner_*``  in                from ``candidate_select``
``bus_*``                        in, out           internal register bus
``prim_valid``                   out      1        one cycle per crossing (T+15)
``prim0``, ``prim1``             out      32       primitive words, all zero when the candidate is missing
===============================  =======  =======  =======================================================

Output
------

``primitive_out`` sends both primitives through ODDRX1F cells clocked by
clk120, so no clk40 edge is awaited. Each 12.5 ns half lasts three half-cycles
of clk120, and ``prim_clk`` changes one half-cycle after each data change.
The cycle of ``prim_valid`` is the first cycle of an output crossing. In that
cycle the first halves go from the lookup registers straight to the ODDRX1F
inputs, and the unit holds both words for the two cycles that follow. ODDRX1F
passes each input pair through two internal registers before its output
register, so the first half is at the pins three cycles after ``prim_valid``
(T+18). While rst120 is asserted, every output register is cleared
asynchronously and all 33 pins are low.

Output crossings run back to back and follow the crossing phase. Each one
lasts exactly three cycles, and the next starts straight after it when the
crossing phase is that of the latest ``prim_valid``. In normal running
``prim_valid`` comes every three cycles in that phase, so each output
crossing starts in the cycle of its ``prim_valid`` and leaves at the fixed
latency. A crossing without ``prim_valid`` sends empty primitives.

The cadence of ``prim_valid`` moves when the slot read phase changes
(register 0x012) and when the crossing phase locks after rst120. The output
then keeps these rules, so the pins only ever show whole crossings:

* The crossing on the pins always finishes its three cycles.
* A ``prim_valid`` in the second or third cycle of an output crossing is not
  sent, because starting it would cut that crossing short. Its phase is
  taken for the crossings that follow.
* Until that phase comes round, the pins rest for one or two cycles with
  ``prim_clk`` low and the second half held.
* A ``prim_valid`` in any other cycle starts an output crossing in that
  cycle, at the fixed latency, whatever its phase.
* A skipped crossing reaches the unit as ``prim_skip``, 16 cycles after its
  ``lanes_skipped``, which is the cycle its ``prim_valid`` would have had.
  Its phase is taken as for a ``prim_valid`` that is not sent, and it never
  starts an output crossing.

A primitive is therefore either sent at the fixed latency or not at all, and
a single move of the cadence leaves at most one crossing without output. A
move to an earlier read phase loses the skipped crossing. A move to a later
one loses the first crossing at the new phase, whose ``prim_valid`` comes
inside the empty output crossing that follows the last one at the old phase.

The crossings after a skip send what "Data formats and trigger algorithm"
gives from their own images, with the crossing before the skip as their
previous crossing (see "Ghost cancel and selection"). The hits of the
skipped crossing are still held in those images, and since it sent nothing,
none of its tracks is dead there, so the next crossing can send them.

==============================  ===  =====  ===========================================================
Port                            Dir  Width  Meaning
==============================  ===  =====  ===========================================================
``clk120``, ``rst``             in   1
``phase``                       in   2      crossing phase from ``crossing_timer``
``prim_valid``                  in   1      one cycle per crossing
``prim_skip``                   in   1      a skipped crossing, phase only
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
upper left   ``ttc_clk_p``  VCO 480 MHz, CLKOP 240 MHz (``eclk_left``, 0.52 ns late), CLKOS 120 MHz (``clk120``),
                            CLKOS2 40 MHz (``clk40``, through a DCCA), CLKOS3 240 MHz as the internal feedback
                            (CLKFB_DIV 6)
upper right  ``clk40``      CLKOP 240 MHz (``eclk_right``, 0.26 ns late), CLKOS3 240 MHz as the internal feedback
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
delayed along with it. The triad decoder takes the stretch from the register
itself in its ``lanes_read`` cycle, which for a presented crossing is the
cycle of the copy. A crossing therefore never sees a mix of old and new
values.

``bus_mux`` joins the two masters to the units. It grants a master in an
idle cycle, decodes the address and passes the request to the unit through
a register, and it registers the unit's answer before returning it, so no
path of the bus crosses the die twice in one cycle. The cost is one cycle
more per access than with a combinational answer. A register file access
takes these cycles, counted from the first cycle G of ``bus_valid`` at the
master:

=====  ==================================================================
Cycle  Event
=====  ==================================================================
G      the master raises ``bus_valid``, ``bus_mux`` grants it
G+1    the register file sees ``bus_valid``
G+2    the register file answers with ``bus_ready`` and the setting changes
G+3    the master sees ``bus_ready`` with the data or error
G+4    the bus is idle and can grant the next request
=====  ==================================================================

Other units add their own answer time between G+1 and G+2. Unmapped
addresses are answered by ``bus_mux`` at G+2. While rst120 is asserted no
unit sees a request, and ``bus_mux`` answers every request with an error
once the reset has lasted two cycles. A request still waiting when rst120
ends is either refused or served in full.

Top level
---------

``tmb_top`` has every port of the pin plan. Only the positive legs of the
LVDS pairs are ports. It instantiates every unit of the data path and ties
the configuration flash pins to their idle levels, because the image does not
use the flash. Synthesis inserts the LVDS and LVCMOS buffers, and the pin
plan gives their standards.

GEM receiver and mapper
-----------------------

``gem_receiver`` takes the 56 pins into IDDRX1F cells on ``gem_clk40``,
which the lower-left PLL derives from the GEM board's forwarded clock. Each
rising edge presents one crossing, bit ``i`` of section GEM cluster on Q0 of
pin ``i`` for ``i < 56`` and on Q1 of pin ``i - 56`` otherwise.
``gem_link`` checks the eight slots and numbers the crossing, and
``gem_slot_buffer`` stores it at the next edge. In clk120 the entry of a
crossing is found, read and mapped by ``gem_map`` in time for that
crossing's ``lanes_valid``. GEM layers are not stretched, so the layers of an
entry enter the image of one crossing only.

GEM crossing numbers
~~~~~~~~~~~~~~~~~~~~

We take the GEM board to number its crossings 0 to 3563 like ``bx``, so the
six bits it sends step from 43 back to 0 once per orbit. A crossing is
numbered on ``gem_clk40`` without waiting for BC0:

* An empty slot (pad code 192 or more) is good when its partition and size
  are the complement of its pad bits 5:0.
* The first good empty slot of a crossing gives the crossing its number. A
  crossing without one is numbered one after the crossing before.
* The number expected is one after the last, or 0 after 43 when the first
  good empty slot says 0. Until the first good empty slot after a reset, the
  first good empty slot of the crossing sets the number expected.
* A crossing without a good empty slot after 43 can be the first of an orbit
  or the next of the same orbit, and the link cannot tell them apart. It is
  numbered 44 and marked unsure, and so is every crossing after it up to the
  next good empty slot, each one after the last. That slot may give either
  the number counted on or the number 44 lower, and both are expected.
* A good empty slot with another number has a wrong crossing number. The
  crossing still keeps the number of its first good empty slot, so after a
  slip the board's own numbers are used again from the next crossing.

A crossing is in error when one of its empty slots has a wrong complement or
crossing number, or when no good empty slot has been seen since the reset.
A valid empty slot is a good one with the number expected.

Slot buffer
~~~~~~~~~~~

The buffer has eight entries in distributed RAM, written in turn, one per GEM
crossing. An entry holds the 112 slot bits, the last pad of each slot (pad +
size limited to 191, added on ``gem_clk40``), the crossing number and the
error flag. The eight numbers are also kept in registers, where clk120
searches them. An unsure entry is found by its own number and by the number
44 lower, so a full crossing at the orbit end is found by the crossing 0 that
clk120 searches. We do not index the entries by the GEM crossing number, as
first planned, because 3564 is not a multiple of eight. That index would skip
four entries at every orbit end, and the last four crossings of an orbit
would be overwritten after four crossings instead of eight.

The write count crosses to clk120 in Gray code through two registers. Each
step of the count marks the entry just written as fresh, and a read clears
the mark, so a stopped GEM clock leaves no fresh entry and no entry is used
twice. The same step reads the status of the crossing just written (valid
empty slots, failed empty slots), which feeds the silence counts, register
0x204 and the link status in clk120.

Read schedule
~~~~~~~~~~~~~

``lanes_valid`` comes in the cycle after the one in which the crossing phase
equals the later of the two slot read phases (register 0x012, a phase of 3
counting as 2). The lane unit takes the read phases in phase 2 of the
crossing before, which is after the GEM read, so the GEM schedule follows
the live value of 0x012. With L the ``lanes_valid`` cycle (T-1), the steps
of one crossing are these:

=====  ========================================================================
Cycle  Step
=====  ========================================================================
L-8    crossing of the coming ``lanes_valid``: ``bx`` + 2, or ``bx`` + 3 in
       phase 2, modulo 3564
L-7    GEM crossing number searched: ((crossing - GEM delay) mod 3564) mod 64
L-6    the eight entry numbers are compared with it, and the result is
       registered at the edge that starts L-5
L-5    read cycle (T-6): the entry found is read, and each slot addresses its
       map table with partition and first pad on port A and partition and last
       pad on port B
L-4    wait taken from the write count, entry number checked
L-3    map table data registered, fresh mark checked and cleared
L-2    first and last half-strip ordered into low and high
L-1    range codes, half-strip masks and the OR of four slots per layer
L      ``gem_layers`` and ``gem_slots`` registered, held until the next
       crossing
=====  ========================================================================

An entry must be written at least one cycle before the edge that starts the
read cycle, as "Derivations" (GEM arrival window) assumes. The numbers are
sampled at that edge without a synchronizer, because an entry written that
early has settled. A later write can be missed or give a wrong index, and
the checks at L-4 and L-3 refuse the entry. The wait (register 0x202) is the
number of later crossings written, as seen at L-4. At a wait of 7 the entry
may be overwritten during its read, so it is refused.

Masked crossings
~~~~~~~~~~~~~~~~

Both GEM layers and ``gem_slots`` are zero for a crossing on any of these:

* no entry or two entries hold the number searched, or the entry is not
  fresh, has a wait of 7 or another number,
* the crossing of the entry is in error,
* the read was made for another crossing (the crossing of L-8 differs from
  ``bx`` at L-1, after a change of 0x012 or a BC0 that moves ``bx``),
* a slot position is silent,
* the GEM PLL is unlocked (``pll_gem_lock`` through two registers),
* the GEM clock meter is outside its limits (register 0x205) or has no
  measurement (``gem_clock_measured`` low),
* the clk120 side of the slot buffer is in reset,
* ``bx_settled`` is low two cycles before ``lanes_valid``, as the lane words
  are not used then either.

Each slot position counts the local crossings since its last valid empty
slot, up to 65,535, and is silent while its count is at least the silence
limit (register 0x203). The count is kept per slot position because a pad
bit 7 or 6 stuck at 0 turns every empty slot of its positions into a cluster
on a physical pad, and a count over all slots would never see it. A pad bit
stuck at 1 is seen only when a cluster turns into an apparent empty slot
with a wrong check (pads 64 to 127 for bit 7, pads 128 to 191 for bit 6).
Until then clusters on pads 0 to 63 are moved by 128 or 64 pads, and the
format cannot detect it sooner.

Map tables and masks
~~~~~~~~~~~~~~~~~~~~

Each slot has its own 2K x 8 map table in one DP16KD, loaded at
configuration from ``rtl/generated/gem_map_default.mem``. Port A reads the
first pad and is lent to the host, port B reads the last pad. A host access
waits for a cycle other than the read cycle and uses port A in it. A write
is done in that cycle, two cycles before ``bus_ready``, so the first
crossing to use it is the first whose ``lanes_valid`` comes four or more
cycles after ``bus_ready``. The ``bus_ready`` of a host read comes four
cycles after that cycle. A cluster sets half-strips only when both its
entries are valid.

The two half-strips of a cluster are ordered into low and high. Each group
of 16 half-strips gets two bits, which say whether the group is wholly set,
set from low, set up to high or empty, and each place within a group gets
its two edge bits (at or above low, at or below high). A range inside one
group uses the code "from low" with both edges. A half-strip of one slot is
then one LUT of four bits, and the four slots of a layer are ORed in a fifth.
``gem_strip`` holds this logic for one half-strip of both layers and keeps
its hierarchy, because the flattened mapper spends about 170 LUTs more.

Resets
~~~~~~

The two sides of the slot buffer reset as one unit. The ``gem_clk40`` side
(``gem_link``, the buffer writes and the write count) is held by gem_rst and
by rst120 through a synchronizer on ``gem_clk40``. The clk120 side (fresh
marks, read pipeline, silence counts, register 0x204 and the link status) is
held by rst120 and by gem_rst through a synchronizer on clk120. While the
clk120 side is in reset every bus access to the unit answers a bus error,
map tables included. The settings 0x201, 0x203 and 0x205 are reset only by
the power-on reset, like the register file, so a GEM delay survives the loss
of either PLL. Note that without a GEM clock the lower-left PLL stays
unlocked and gem_rst asserted, so the GEM registers cannot be read then.
The lock is also shown in register 0x400 and on LED 2.

============================================  ===  =========  ==========================================================
Port                                          Dir  Width      Meaning
============================================  ===  =========  ==========================================================
``gem_data``                                  in   56         GEM pins, each into its own IDDRX1F
``gem_clk40``, ``gem_rst``                    in   1          GEM clock and its reset
``pll_gem_lock``                              in   1          lower-left PLL lock, not synchronized
``clk120``, ``rst120``                        in   1
``power_on_rst120``                           in   1          resets the settings 0x201, 0x203 and 0x205
``phase``, ``bx``, ``bx_settled``             in   2, 12, 1   from ``crossing_timer``
``left_read_phase``, ``right_read_phase``     in   2, 2       from register 0x012
``gem_clock_khz``, ``gem_clock_measured``     in   16, 1      from ``monitors``
``bus_*``                                     in,             internal register bus, 0x200 to 0x206 and 0x10000 to
                                              out             0x13FFF
``gem_layers``                                out  256        GEM layer g half-strip h in bit 128g+h, valid in the
                                                              ``lanes_valid`` cycle for that crossing
``gem_slots``                                 out  112        slot s in bits 14s+13 to 14s, valid with ``gem_layers``,
                                                              zero when the layers are masked
``gem_link_up``                               out  1          as bit 0 of register 0x200
``gem_reset_request``                         out  1          one clk120 cycle on a write of 1 to bit 0 of 0x206, into
                                                              ``clock_reset``
============================================  ===  =========  ==========================================================

Results
~~~~~~~

The generic out-of-context script stops at ``hierarchy -check``, because
IDDRX1F is not read before ``synth_ecp5``, and nextpnr refuses IDDRX1F out
of context (its D input must come straight from a top-level input). The run
therefore replaced each IDDRX1F by fabric registers on ``gem_clk40`` (one on
the falling edge, two output registers on the rising edge) and used the
script's synthesis, clean-up and nextpnr settings. Both clocks were timed at
160 MHz with the static placer. The pins, IDDRX1F and the GEM clock tree
were not timed.

=============================================================  ================  ======
Figure                                                         Seeds 1, 2        Budget
=============================================================  ================  ======
Logic cells after synthesis (2,870 LUT4, 249 CCU2C, 50 DPR)    3,668             4,200
Logic cells after place and route (TRELLIS_COMB)               3,796
Flip-flops, without the stand-ins of IDDRX1F                   1,763
Block RAMs                                                     8                 8
clk120                                                         166.1, 165.4 MHz
gem_clk40, capture to slot buffer write                        84.1, 76.2 MHz    40 MHz
Longest path gem_clk40 to clk120                               5.34, 5.09 ns     8.3 ns
=============================================================  ================  ======

Latency ring and event builder
------------------------------

``event_builder`` keeps one 560-bit row (section Readout row) for each of the
last 512 crossings in a ring and copies the seven rows around every L1A into
the event buffer, which the readout sender reads from tx125. The ring and the
buffer each take 16 PDPW16KD of 512 x 36, inferred by yosys, and no row is
held in a delay line.

The ring is split by write time. The lane and GEM part of a row (496 bits, 14
block RAMs) is written in the ``lanes_valid`` cycle, and the primitive part
(64 bits, 2 block RAMs) in the ``prim_valid`` cycle of the same crossing, 16
cycles later (T-1 and T+15 in the cycle schedule). Both row addresses come
from one crossing count, which steps at the end of phase 2 and is cleared by
rst120:

* the lane and GEM part goes to the count of its ``lanes_valid`` cycle, mod
  512,
* the primitive part goes to the count of the cycle 16 cycles before
  ``prim_valid``, which is the count less 5, or less 6 when ``prim_valid``
  comes in phase 0.

Neither address depends on an earlier write, so a crossing without
``prim_valid`` or a pipeline reset cannot shift the rows that follow. If the
trigger path is retimed, the 16 cycles (``PRIM_CYCLES``) must follow it.

Each part also keeps the last crossing it wrote and the run of crossings
before it that were written without a gap, up to 512. A part outside that run
is copied as zero, through the output reset of its block RAMs. This covers
the crossings after rst120 or a slot read phase change, and a crossing
without ``prim_valid``. The rule is conservative: after a gap, the rows
written before it also read as zero until they are overwritten.

An L1A is taken as ``crossing_timer`` gives it, at most one per crossing.
With c the crossing count of the L1A cycle less the L1A latency, the event is
the rows of c-3 to c+3. Each L1A that is taken enters a queue of four entries
with its first crossing, its ``bx``, the latency in use and the event number
and lost count at that moment. An L1A while readout is disabled is only
counted in 0x302. Otherwise it is dropped, and counted as lost, unless all of
these hold:

* the buffer handshake has ended,
* fewer than four L1As wait in the queue,
* fewer than 73 events are in the buffer or on their way into it.

The copy takes an entry from the queue when it starts, so the entry being
copied does not count against the four. A row is addressed, read from the
ring, registered and written into the buffer in four successive cycles, one
row per cycle and seven cycles per event, and events follow each other
without a gap. The write pointer steps after the seventh row is written.

Event buffer
~~~~~~~~~~~~

Row r of the event with pointer p is at 7p + r mod 512 on both sides. The
write side keeps this as a row counter that steps with every row written,
the read side as a base that steps by 7 with every release and is set to 7 x
pointer at a reload. Bits 575:560 of rows 0 to 5 carry the event header, row
0 lowest, and are not part of the readout row.

==========  ====================================
Bits        Header field
==========  ====================================
11:0        ``bx`` of the L1A cycle
20:12       L1A latency used
52:21       event number
84:53       lost count when the L1A was taken
==========  ====================================

The read side fetches rows 0 to 5 of the oldest event into a header register
before it raises ``event_ready``, and holds ``event_ready`` low while readout
is disabled. Once raised, ``event_ready`` stays high until ``event_release``.
A release is taken only while ``event_ready`` is high, so a sender that sees
``event_ready`` fall in mid-frame (a reset) must drop that frame without a
release.

=================================================================  =======  =============  ==============================================
Port                                                               Dir      Width          Meaning
=================================================================  =======  =============  ==============================================
``clk120``, ``rst120``                                             in       1
``phase``, ``bx``, ``l1a``, ``resync``                             in       2, 12, 1, 1    from ``crossing_timer``
``bx_valid``                                                       in       1              not used, an L1A before the first BC0 is taken
``lanes_valid``, ``lane_words``, ``gem_slots``                     in       1, 384, 112    lane and GEM part of the row
``prim_valid``, ``prim0``, ``prim1``                               in       1, 32, 32      primitive part of the row, 16 cycles later
``bus_*``                                                          in, out                 internal register bus, 0x300 to 0x305
``tx125``, ``tx125_rst``                                           in       1
``event_ready``                                                    out      1              a whole event is offered (tx125 from here on)
``event_number``, ``event_bx``, ``event_latency``, ``event_lost``  out      32, 12, 9, 32  header fields, valid while ``event_ready``
``event_row``                                                      in       3              row 0 to 6 of the offered event
``event_row_data``                                                 out      560            the row named two cycles earlier
``event_release``                                                  in       1              one cycle, the offered event is sent
=================================================================  =======  =============  ==============================================

Buffer handshake
~~~~~~~~~~~~~~~~

Both sides of the buffer restart together, as "Clocks and resets" requires.
The read side is reset by tx125_rst and by rst120 through its own
synchronizer. The write side sees tx125_rst through a synchronizer and two
further samples.

1. The write side stops taking L1As, finishes the copies already queued and
   waits until the read side is out of reset and has seen ``writer_ready``
   low (``reader_request``).
2. Three cycles later it counts the events still in the buffer as lost
   (none after rst120, which has cleared the counters), sets its view of the
   read pointer to the write pointer and raises ``writer_ready``.
3. The read side loads its pointer from the synchronized write pointer,
   which no longer moves, sets its base to 7 x pointer and raises
   ``reader_running`` one cycle later.
4. Three cycles after it sees ``reader_running``, the write side follows
   the read pointer again and takes L1As.

The read pointer is not reset, so the write side keeps seeing the last
pointer through a tx125 reset and counts a release made just before it as
sent.

Results
~~~~~~~

Out of context, nextpnr timed both clocks at 160 MHz (``flow/ooc/run.sh``,
seeds 1 and 2):

=======================================================  ==================  ======
Figure                                                   Result              Budget
=======================================================  ==================  ======
Logic cells after synthesis (822 LUT4, 182 CCU2C)        1,186               2,500
Logic cells after place and route (TRELLIS_COMB)         1,222
Flip-flops                                               1,610
Block RAMs                                               32                  32
clk120                                                   190.0, 190.0 MHz
tx125                                                    197.4, 192.2 MHz
Longest path clk120 to tx125                             1.14, 0.96 ns       8.0 ns
Longest path tx125 to clk120                             0.93, 1.12 ns       8.0 ns
=======================================================  ==================  ======

The longest clk120 path is a ring block RAM output into its row register.

Ethernet
--------

The unit has two parts. ``ethernet_link`` holds the RGMII pins, both MACs,
ARP and ICMP echo, IPv4 and UDP, the frame memory and the transmit arbiter.
``host_access`` executes the register requests, builds the replies and the
readout frames, and holds the Ethernet registers. Register requests are
passed to the internal bus in clk120 by a four-phase handshake, one at a time
in arrival order. The transmit side sends register replies and one readout
frame per event, finishing a frame before starting the next. An MDIO master
gives the host access to the PHY registers. The PHY is used in RGMII-ID mode,
so the transmit clock leaves edge-aligned with its data, and the receive data
arrive centred on ``rgmii_rxc``, which the PHY delays by about 2 ns.

Link layer
~~~~~~~~~~

IDDRX1F cells on rx125 capture ``rgmii_rx_ctl`` and ``rgmii_rxd``. The
rising edge gives bits 3:0 and RX_DV, the falling edge bits 7:4 and RX_DV xor
RX_ER. The receive MAC drops the preamble up to the start delimiter, checks
the FCS over the whole frame and keeps only these frames:

* an ARP request for ``local_ip``, broadcast or sent to ``local_mac``,
* an ICMP echo request to ``local_mac`` and ``local_ip``,
* a UDP datagram to ``local_mac``, ``local_ip`` and ``register_port``.

A kept frame is 64 to 1,518 bytes long with its FCS and carries no RX_ER. An
IPv4 frame must have version 4, header length 5, neither the MF flag nor a
fragment offset, a good header checksum and a total length of 28 to 1,500
bytes that fits in the frame. The UDP length must equal the total length
less 20. The UDP and ICMP checksums of received frames are not checked. Every
other frame is dropped silently, and a frame of legal length with a bad FCS
also gives one ``frame_check_error`` pulse, whatever its destination.

Each kept frame becomes a record in the frame memory, which is written in
rx125 and read in tx125. A record is four header words (kind, payload
length, source port, source MAC and IP) followed by the UDP payload or the
whole ICMP message, big-endian. We check the room for the record as soon as
the total length and protocol are in, and commit the record after the FCS
check, one cycle after its last word is written. A record that does not fit
is dropped, with a ``request_dropped`` pulse when it is a register request.
The largest record is 374 words (an echo request with 1,472 data bytes), so
the memory holds two requests with the largest UDP payload or three of the
largest valid request (3 + 256 words).

The tx125 side takes the records in arrival order. A register request is
offered on ``request_valid`` until ``request_release``, and words past its
length read 0. ARP and echo records wait for the transmitter, so a request
that ``host_access`` holds also holds back the records behind it.

The transmitter serves four sources: ARP replies, echo replies, ``reply_``
and ``readout_``. Between frames it searches for a waiting source from the
one after the source it served last, so a waiting source waits for at most
three other frames. It grants no frame while the reset hold of
``host_access`` is raised (section Host access). Every frame gets seven preamble bytes and the start
delimiter, padding to 60 bytes, the FCS and at least 12 idle byte times
before the next preamble. IPv4 frames carry TTL 64, DF set and an
identification that counts the IPv4 frames sent. UDP frames go out with
checksum 0. An echo reply returns the request's message with type 0 and the
checksum updated for the new type (RFC 1624), so a request with a bad
checksum gets a reply with a bad checksum. ``rgmii_txd`` and
``rgmii_tx_ctl`` leave through ODDRX1F cells, and ``rgmii_txc`` through an
ODDRX1F with D0 at 1 and D1 at 0.

The settings come from ``host_access`` in tx125. The transmitter samples
``local_mac`` and ``local_ip`` when it grants a frame, together with the
destination fields of the granted source, so a change applies from the next
frame. The receiver uses its own copy, loaded by a handshake
that runs all the time, and a frame that arrives during a change can be
judged against either value.

A reset of either Ethernet domain clears the frame memory on both sides,
together with its pointers, the settings copy and the event toggles (see
"Clocks and resets", section Dual-clock crossings). A request on offer then
leaves ``request_valid`` without a release. An ARP or echo reply whose record
is cleared while it is being sent ends with TX_ER, so the far end drops it.
A host Ethernet reset waits until no frame is on the wire, so this only
happens when the rx125 watchdog resets the receive side.

==========================  =================================================
Item                        Value
==========================  =================================================
Frame memory                1,024 words of 32 bits, two DP16KD
Largest echo data           1,472 bytes (ICMP message of 1,480 bytes)
Largest request payload     1,472 bytes
Idle time between frames    12 byte times
==========================  =================================================

The request read data come from the block RAM output through one gate, so
``host_access`` must register them before any logic.

Host access
~~~~~~~~~~~

``host_access`` runs on tx125 except for its register block and the bus side
of its bridge, which run on clk120. It has five parts.

==================  ==============  ==========================================================
Module              Clock           Function
==================  ==============  ==========================================================
``host_registers``  clk120, tx125   registers 0x500 to 0x50B, the settings copy into tx125,
                                    the link counters, the Ethernet reset request
``host_bridge``     tx125, clk120   bus master on the Ethernet port of ``bus_mux``, one access
                                    at a time
``host_requests``   tx125           request checks and execution, the reply memory (one
                                    DP16KD of 512 words)
``host_sender``     tx125           readout frames, and the bytes of both frame sources
``host_mdio``       tx125           clause 22 MDIO master and the PHY reset
==================  ==============  ==========================================================

The request engine reads words 0 to 2 of a request and checks them. A
request is malformed (status 0x03) unless all of these hold:

* version 0x01 and operation 0x01 to 0x04,
* bits 31:16 of word 2 are zero and n is 1 to 256, and 1 for a single
  operation,
* ``request_bytes`` is exactly 12 for a read and 12 + 4n for a write.

Only then is the view of rst120 in tx125 sampled, once, and a core in reset
gives status 0x02. Each word is one bus access through the bridge, and a
block stops at the first bus error or at the first address above 0x3FFFF,
which is answered as a bus error without a bus access. The reply is built in
the reply memory. Words 0 and 1 are copied as they are read, read data go
to word 3 onwards, and the status word is written last. The request is
released when the link takes the reply (``reply_start``), and the next
request is read only after the last reply byte has been taken, because it
would overwrite the reply memory.

The bridge is a four-phase handshake. tx125 raises a request flag with the
address, data and direction held in the engine, and the clk120 half starts
the bus access on a fresh edge of that flag. The answer flag returns with the
read data and the error bit held in clk120. A word takes 13 to 17 tx125
cycles in the testbench, so a block of 256 words takes about 32 us. The
clk120 half is reset at once by rst120 or tx125_rst, and the tx125 half sees
it out of reset only two tx125 edges after clk120 has released it, so a
request is never raised while the other half cannot take one. The bus access
itself is never cut, because ``bus_mux`` keeps its grant until the answer. A
write that has reached the bus is therefore done even when the requesting
side is reset. A word in flight when the core goes into reset (clk120 may
stop) is given up and answered as a bus error, so the reply carries status
0x01 at that word.

Replies and readout frames use one byte stream, because the link never
interleaves frames. ``reply_byte`` and ``readout_byte`` are the same signal.
A byte is fetched in three stages (address, memory or event row read, select)
into a queue of four bytes, and a byte is fetched only when the queue has
room for it and the bytes on the way. The first byte is in the queue five
cycles after ``X_start``, three cycles before it is needed, and the queue
then keeps up with an ``X_next`` in every cycle. The row byte is selected by
an AND-OR over the 560-bit row with a one-hot position ring that follows
stage 2.

A readout frame is offered while ``event_ready`` is high, with the header
taken from the event fields and the rows read one after another through
``event_row``. ``event_release`` follows the last ``readout_next`` by one
cycle, and the next frame is offered no earlier than eight cycles after a
release, so that ``event_ready`` already shows it.

The settings 0x500 to 0x507 are held in clk120 and reset by power-on only, so
they survive rst120 and an Ethernet reset. tx125 works from its own copy,
which is loaded in one cycle by a second four-phase handshake (change request
up, grant up, change request down, copy and grant down). The grant, and with
it the copy, waits until these hold:

* no request is being executed or answered,
* no frame of ours is on offer or being sent,
* 64 tx125 cycles have passed since our last byte, for the link to send the
  frame check.

While a change waits, no new request is read and no readout frame is offered,
so the wait ends within one request and one frame. The reply to a write of
0x500 to 0x507 therefore goes out before the change. A settings write waits
only while the copy itself runs, and never for a request in progress, so a
request that writes several settings words does not lock.

An Ethernet reset written to 0x50A is given only when no frame is on the
wire, so it never cuts a frame. A write through Ethernet first waits for the
grant, so its reply goes out before the reset. A write through JTAG skips the
grant, and a request in progress then gets no reply. The reset then waits in
two steps:

#. ``host_registers`` raises the reset hold. It crosses into tx125 through
   two flops and stays raised there until tx125_rst, so no frame can start
   between the quiet report and the reset. While it is raised the
   transmitter grants no frame of any source, ``host_requests`` drops a
   request in progress, and no request or readout frame is started.
#. The transmitter reports itself quiet when no frame is granted, on the
   wire or in its idle gap. The report crosses back into clk120 through two
   flops, and the reset of both Ethernet domains is given.

The wait is bounded by the longest frame, and through JTAG the reset follows
the write by at most 12.4 us ("Interface", section Where requests meet). If
the reset has not been given 2^17 clk120 cycles (1.09 ms) after the write,
it is given anyway, because only a stuck link side or a stopped tx125 can
take that long.

A request whose ``request_valid`` falls before its release has been cleared
by a receive reset. It gets no reply, and an access already on the bus is
finished first. A reply already on offer is still sent, because a source may
not withdraw it, but nothing is released for it. A request met by the reset
hold is dropped in the same way, because the reset that follows would clear
it anyway.

The MDIO master divides tx125 by 64, so MDC runs at 1.95 MHz and only during
an access. A frame is 32 preamble bits and the 32 bits of clause 22. MDIO
changes at the falling edge of MDC and is sampled at the rising edge, after
a two-flop synchronizer, so read data are taken about 490 ns after the PHY's
launch edge. The PHY reset counter runs on tx125 and restarts with
tx125_rst. This assumes that ``phy_clk125`` keeps running while
``phy_reset_n`` is low. A PHY that stops its clock output in reset would
never leave it.

Results
~~~~~~~

We placed and routed ``ethernet_link`` and ``host_access`` out of context at
a 160 MHz target with the static placer (``flow/ooc/run.sh``). nextpnr
refuses an ODDRX1F whose output is not a top-level pin, so fabric stand-ins
take the place of the IDDRX1F and ODDRX1F cells in these runs, and the I/O
cells are not timed. The runs below are of commit e636c63 and of commit
dd1874b, which makes the link smaller. ``host_access`` is the same in both.

=================  ======  =======  =====  =====  =====  =====
Unit               Clock   Commit   Seed   Seed   Seed   Seed
                                    1      2      3      4
=================  ======  =======  =====  =====  =====  =====
``ethernet_link``  tx125   e636c63  160.4  172.9  165.9  164.2
``ethernet_link``  tx125   dd1874b  166.7  169.0  173.9  166.3
``ethernet_link``  rx125   e636c63  197.8  182.2  177.6  178.2
``ethernet_link``  rx125   dd1874b  189.7  178.7  184.3  194.3
``host_access``    tx125   both     159.4  169.0
``host_access``    clk120  both     202.6  197.4
=================  ======  =======  =====  =====  =====  =====

Figures are in MHz. The worst seed of the link goes from 160.4 to 166.3 MHz
on tx125 and from 177.6 to 178.7 MHz on rx125. Seed 1 of ``host_access``
misses the 160 MHz target on tx125 in the request engine, but keeps
about 1.7 ns of slack at 125 MHz. Seeds 3 and 4 of ``host_access`` were not
run.

Each module below was synthesized on its own with the hierarchy kept
(``synth_ecp5 -nowidelut -noflatten``). Its cells count one per LUT4, two
per CCU2C and six per distributed RAM.

=====================  =======  =======  ==========  ======
Module                 Cells    Cells    Flip-flops  DP16KD
                       e636c63  dd1874b  dd1874b
=====================  =======  =======  ==========  ======
``ethernet_link``      2,048    1,858    1,372       2
of which receive       793      683      376
of which transmit      845      812      484
of which frame queue   229      182      181
``host_access``        1,508    1,508    1,271       1
``bus_mux``            276      276      97
``control_regs``       126      126      125
``jtag_bridge``        48       48       194
Sum                    4,006    3,816    3,059       3
=====================  =======  =======  ==========  ======

The receive and transmit rows leave out their frame check network (47 cells
each). In the synthesis of the whole design with the hierarchy kept (``make
units``) the unit has 4,011 cells and 3,099 flip-flops at e636c63, and 3,826
cells and 3,059 flip-flops at dd1874b.

The receiver gained most. Its payload bytes shift through a three-byte head,
and a last partial word is filled with zero bytes taken after the datagram,
in place of a byte multiplexer. Its length checks compare with the last IP
byte and the record length rather than with new sums. Its position, frame
check and header checksum have no reset, so the start of a frame needs no
clear logic, and the transmitter starts its position and frame check in the
same way. The echo checksum in the queue is one addition whose end-around
carry is decided from the old checksum.

A co-simulation of the old and the new receiver (iverilog, 2,100 frames of
every kind, with errors, odd lengths and a slow reader that fills the
memory) gave the same committed records, pointers and event toggles. A
second one of the old and the new transmitter (2,140 frames, with resets)
gave the same bytes at the pins in every cycle. The new echo checksum equals
the old one for all 65,536 request checksums. These benches are not in the
repository. At dd1874b the top-level cases eth_access, eth_errors,
eth_clocks, eth_reset, readout and readout_wrap pass, and so does the
four-state reset run. Since commit 5e9b7cb top.eth_access also sends echoes
of 37, 38 and 39 data bytes, which end in a partial word of the frame
memory. These echoes check that the partial word is stored and sent, and
only the co-simulation checks that its fill bytes are zero.

The unit still misses its line of 3,000 ("Derivations", section Resources).
The two largest items left are the byte select of the readout row in
``host_sender`` (387 LUTs), which picks one byte at a time from the 560-bit
row, and the latch of the destination fields from three sources in the
transmitter (about 150). The select could only shrink with a narrower read
port on the event buffer.

Monitors
--------

``monitors`` measures the frequency of seven clocks, keeps the lock state
and the lock losses of the three PLLs, checks the orbit length, counts the
link losses of each lane and drives the LEDs and test points. Its registers
are listed in "Interface" (0x400 to 0x4FF). Everything runs on clk120 except
the edge counters of the meters and the gate counter on tx125.

Each clock has its own meter. The measured clock runs an 18-bit edge counter
that has no reset, so a clock whose own domain is held in reset is still
measured. clk120 sends a request as a toggle through a two-flop synchronizer.
When the toggle arrives, the measured side copies its count into a hold
register, restarts the count and returns the toggle. The hold register then
holds the number of edges between the last two snapshots, and clk120 reads it
only while it is held. The count therefore crosses by a toggle handshake and
not as a Gray code.

The gates are these:

* Five meters are requested every 120,237 clk120 cycles, which is exactly
  1 ms at the nominal 120.237 MHz. The gate follows the machine clock, so the
  reading scales with it.
* clk40 and clk120 come from the PLL that times that gate, so they are
  requested every 125,000 tx125 cycles instead (1 ms within the +-100 ppm of
  the PHY clock). The tx125 gate reaches clk120 as a toggle.

A reading is the edge count, in kHz with a resolution of 1 kHz. Each snapshot
comes a fixed number of measured edges after its request, give or take one for
the synchronizer, so a reading is within 1 kHz of the true count over the
gate. The two clocks on the tx125 gate carry its error as well, up to 13 kHz
for clk120 and 5 kHz for clk40.

=============  ===========  =================
Meter          Gate         Nominal reading
=============  ===========  =================
clk40          tx125        40,079
clk120         tx125        120,237
sclk left      clk120       120,237
sclk right     clk120       120,237
gem_clk40      clk120       40,079
rx125          clk120       125,000
tx125          clk120       125,000
=============  ===========  =================

Each gate ends in a decision 64 clk120 cycles after its request. A meter
counts as measured when this request and the one before were both answered by
then. Otherwise it reads 0 from that decision on, so a clock that stops reads
0 at the first update after it stops, and a clock that starts again reads
after its second gate. The answer needs at most four edges of the measured
clock within the 62 cycles (516 ns) before the decision, so a clock must run
at 7.8 MHz or more to be measured. A register read of a meter waits while a
gate's requests are under way, because the hold registers change then. That is
64 cycles, or 128 when the two gates follow each other. The meters on the
tx125 gate also read 0 after three clk120 gates without a tx125 gate. Two can
pass normally when the two gates drift across each other.

``gem_clock_khz`` and ``gem_clock_measured`` are updated together in the
cycle after the decision of the clk120 gate. The kHz value is 0 when
gem_clk40 is not measured or is above 65,535 kHz, so in both cases it lies
outside the GEM clock limits. After rst120 the kHz value keeps its old
content until the first decision, while ``gem_clock_measured`` is low.

Each PLL lock goes into a reset synchronizer on clk120, which asserts at
once when the lock drops and releases on the second clk120 edge after the
lock returns. A loss is therefore seen even when it stops clk120. Its rise,
sampled twice, counts one loss. The loss counters are cleared only by the
power-on reset, because a loss of the crossing PLL asserts rst120 and would
otherwise clear its own count. The missing lock before the first lock after
power-on is not counted.

The orbit check counts the crossings since the last BC0 in phase 0. Once
``bx_valid`` is set, these are orbit length errors:

* a BC0 that ends an orbit of other than 3,564 crossings,
* the crossing 3,564 after the last BC0 when it carries none.

An early BC0 counts once, a late one twice (missing, then wrong length), and
BC0s that stop count once. The first BC0 after rst120 only starts the count.

The lane link losses come from the lost flag of each lane, the content of
register 0x100 (``lane_lost``, clk120). A rise of the flag sets the lane's
pending bit. A scan visits one lane per cycle, reads its 16-bit count from a
32 x 16 distributed RAM, and writes it back a cycle later through the one
shared incrementer, adding the pending bit. A rise in the visit cycle stays
pending for the next pass, so no rise is lost. The first pass after rst120
writes zeros. A register read of a lane waits for the scan to pass it, at
most 34 cycles.

The LEDs and test points are those of "Interface", section Ports. The
heartbeat counts orbits at ``bx`` 0 in phase 0.

========================================  =======  ========  ========================================
Port                                      Dir      Width     Meaning
========================================  =======  ========  ========================================
``clk120``, ``rst120``                    in       1         core clock and reset
``power_on_rst120``                       in       1         reset of the lock loss counters
``clk40``, ``sclk_left``, ``sclk_right``  in       1         clocks measured
``gem_clk40``, ``rx125``, ``tx125``       in       1         clocks measured, tx125 also times a gate
``pll_left_lock``, ``pll_right_lock``     in       1         PLL locks, unsynchronized
``pll_gem_lock``                          in       1         PLL lock, unsynchronized
``phase``, ``bx``, ``bx_valid``           in       2, 12, 1  from ``crossing_timer``
``bc0``, ``l1a``, ``phase_locked``        in       1         from ``crossing_timer``
``lanes_valid``, ``image_valid``          in       1         for the test points
``prim_valid``                            in       1         for the test points
``lane_locked``, ``lane_lost``            in       32        from ``lane_frontend``, clk120
``bus_*``                                 in, out            internal register bus
``gem_clock_khz``                         out      16        gem_clk40 in kHz, to the GEM receiver
``gem_clock_measured``                    out      1         ``gem_clock_khz`` holds a measurement
``led``, ``test_point``                   out      8         pins
========================================  =======  ========  ========================================

Out of context the unit synthesizes to 433 LUT4 and 137 CCU2C (707 logic
cells), 701 flip-flops and 8 TRELLIS_DPR16X4. Placed and routed on its own
(seed 1) it takes 789 TRELLIS_COMB, clk120 reaches 196.3 MHz and every other
clock at least 327 MHz, and the longest path between clk120 and a measured
clock is 3.63 ns.

Carry chains
------------

nextpnr gives a carry chain whose carry input is a constant an extra CCU2C
in front (a feed-in, two logic cells) to make that constant.
``flow/carry_chains.py`` runs between synthesis and placement and removes
most of them, in the whole-design and out-of-context flows alike:

* Carry outputs that nothing reads are disconnected.
* A chain whose last half is spare is moved up by one half, and its new
  first half makes the constant carry from its own LUT.
* Otherwise, where the carry out of the first half depends only on its A
  and B inputs, that half is rewritten to generate its carry with a
  propagate of 0, so it no longer reads the carry input. Its sum, where it
  is used, moves to a LUT4 of its own.

A chain whose middle carry is also read outside it is left alone. Every
changed chain is compared with the original on random inputs by the script,
and ``tests/flow/carry_chains.sh`` proves small cases equal with a SAT miter
against yosys's CCU2C model.

On the synthesized netlist of commit e220c68 the script disconnected 3,527
carry outputs, moved 2,371 chains and rewrote the first half of 1,407, with
1,097 sum LUTs added. The design then packed to 68,641 TRELLIS_COMB instead
of 70,358.
