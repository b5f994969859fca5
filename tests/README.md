# Tests

The testbenches check the RTL against the bit-exact C++ model in `model/`,
and their directed expectations come from "Data formats and trigger
algorithm" rather than from the RTL. The unit testbenches drive one module
cycle by cycle from C++ under Verilator. The top-level testbench drives the
pins of `tmb_top` with the behavioural ECP5 models of `sim/ecp5`, under
Verilator with `--timing`, and compares the primitives it decodes at the
output pins with the model crossing by crossing.

The unit testbenches also check the model itself. They compare
each model result with a second reading of the algorithm
(`tests/common/spec_reference.h`), and the directed cases carry expected keys,
ranks and templates worked out by hand from the specification. A model that
disagrees with either is reported as a failure of that test.

## Running

```
tests/run_tests.sh                 # every test, short frames
tests/run_tests.sh --long          # longer random runs and a 12-point phase sweep
tests/run_tests.sh candidate_select top.mask   # a subset, by name
```

The runner builds each testbench into `build/tests/` and prints one line per
test case, then `N passed, N failed`. It exits non-zero when any case fails.
A case passes only when its program exits with status 0 and its last line is
`RESULT PASS` with at least one check. A missing RTL or model file, a failed
build, a crash, a time-out or a missing result line is a failure. Builds are
limited to 12 GB of memory and 20 minutes.

`TEST_RTL` points the runner at another RTL folder (a mutated copy, for
example) and `TEST_BUILD` at another build folder. `TOP_JOBS` sets how many
top-level cases run at a time (8 by default), and each case has 1,800 s.
In the CI run of commit b7fbb02 the short run took 10.9 minutes, most of it
in the six top-level cases that simulate 2 ms or more (351 to 430 s each). The
testbenches are C++ and timed SystemVerilog under Verilator. The four-state
run and the block RAM model check (gate.dp16kd) use Icarus Verilog.

## Unit testbenches

`pattern_array` gets one image per crossing, back to back with an idle
crossing now and then. The image and weights are random in every cycle
other than the `image_valid` cycle, and the weights change in every crossing.
Every key's rank and template is compared with the model's `score_keys`. The
slice timing is learnt from the first image (slice 0 at T+L, L at most 5 by
the cycle budget) and must then hold for every crossing, slices 1 and 2 one
and two cycles later. Column 42 of slice 2 must read rank 0.

`candidate_select` gets ranks and templates built directly, in the slice
timing of the array, and is compared with the model's `Selector` on every
crossing. Settings change only after ten empty crossings. The latency from
slice 0 to `winners_valid` must be constant and at most 7 cycles, so that the
lookup keeps one cycle before T+13. The `spacing` case puts crossings three to
seven cycles apart, in runs of fixed and of mixed spacing, over random and
generated frames, and repeats a held track and its neighbour with the spacing
changing inside the dead time.

`triad_image` gets random lane words, lane masks and GEM layers, with noise
outside the `lanes_valid` cycle and `lanes_valid` spaced one to five cycles
apart. Every image bit is compared with the model's triad decoder and
stretch on each `image_valid`, and `image_valid` and `image_load` are checked
in every cycle, reset included. A second decoder written in the testbench
from "Data formats and trigger algorithm" checks the model, and the directed
streams (stretch 0, a reload while held, a lane mask in mid-triad, a reset in
mid-triad, single GEM bits) carry expectations worked out by hand. Each of 17
mutations of the RTL made at least one case fail.

## Top-level testbench

The testbench plays the machine, the front-end boards and the host.

* `ttc_clk_p` runs at 40.079 MHz and BC0 comes on the same crossing modulo 4
  as a real orbit would place it. The PHY clocks run 80 ppm fast and 60 ppm
  slow, and the GEM clock has its own phase.
* Each lane sends its 12-bit words bit-serially at 480 Mb/s, bit 11 first,
  with its own phase. The lanes are spread over 8.3 ns, just inside the
  specification's skew limit of one clk120 cycle. Lane 5 is the earliest and
  lane 26 the latest.
* Random traffic comes from the model's event generator. Directed tracks and
  triads are encoded by the testbench from the lane word and triad formats.
* The host bus is driven by forcing the request nets of the internal bus,
  because the Ethernet unit is not built.

The host procedure after power-on is the one the specification gives. It
starts a full training of every lane (0x102), waits for 0x014 to read all
ones, reads the lane write phases (0x103, 0x104), sets each side's read one
phase after its latest lane, and then tries the four lane crossing offsets
and keeps the one with the shortest latency. The crossing carried by each
`lanes_valid` is found once by matching `lane_words` against the words sent,
and is then counted on. The model steps at every `lanes_valid`, with the
settings and lane mask that the specification says apply to that crossing.

The latency is taken at the pins, from the first bit of the lane word that
carries a triad's start bit to the start of the first half of its primitive.
This is at least 4 bit times longer than the latency from the start bit
itself. The first half starts one half-cycle of clk120 before the rising edge
of `prim_clk`, and every data change is checked against the 4.17 ns setup and
8.33 ns hold of the specification.

## Test plan

| Test | What it checks | Covers | Status |
|---|---|---|---|
| pattern_array.random | random images at 8 densities from 0 to 0.9, weights changed every crossing, inputs random outside `image_valid`, idle crossings | ranking rule, best template, slice timing | pass |
| pattern_array.directed | empty and full images, straight and bent tracks (all 16 templates) at keys 0, 1, 41 to 44, 84 to 87, 126, 127, ties between templates at one key, weights 0, 15 and mixed, GEM layers only | DR2, DR3 | pass |
| pattern_array.generated | images from the model's generator, decoder and stretch | ranking rule | pass |
| candidate_select.ghost | equal runs, left equal or higher cancels, right higher cancels, reach 2 and 3, staircases | DR3 | pass |
| candidate_select.edges | equal ranks at 39 to 41, 41 to 44, 84 to 87, across both slice edges and at keys 0 and 127 | DR2, R6 | pass |
| candidate_select.threshold | thresholds 1, 4, 5 and 8 around the layer count | selection rule | pass |
| candidate_select.dead_zone | keys k-2 to k+2 dead for 1, 3 and 7 crossings, k-3 and k+3 free, at the slice edges too | dead time rule | pass |
| candidate_select.late_layers | a neighbour of a sent key gaining late layers must not fire | R2, DR4 | pass |
| candidate_select.previous_crossing | slice winners removed at the merge by keys sent in the crossing before | selection step 2 | pass |
| candidate_select.third_key | a slice's third key is not recovered | selection step 2 | pass |
| candidate_select.ordering | higher rank first, lower key first on equal ranks | selection rule | pass |
| candidate_select.random | random rank streams with held tracks, random settings, resets | all of the above | pass |
| candidate_select.scored | ranks from generated images | all of the above | pass |
| triad_image.random | random lane words, masks and GEM layers with noise outside `lanes_valid`, `lanes_valid` one to five cycles apart, every image bit against the model's decoder and stretch | triad decoding, stretch | pass |
| triad_image.stretch_zero, refresh, mask, reset, gem, timing | directed streams with hand-worked expectations: stretch 0, a reload while held, a lane mask and a reset in mid-triad, single GEM bits, `image_valid` and `image_load` in every cycle | triad decoding, stretch, R4 | pass |
| lane_sclk_phase.restarts | Icarus: `clock_reset` with the sim/ecp5 models and both detectors; the sclk edge the detectors see is delayed across the span of "Clocks and resets", section sclk phase (shortest toggle route less every assumed figure, the hold and the margin, up to the longest route plus every assumed figure, the duty error and the margin), six points with +-0.20 ns jitter per edge; three side restarts per point on each side, every one must come up in the phase of the first, and some restart must have come up in the other phase and been repeated | sclk phase window, latency the same after every reset | pass (fails on the previous PLL phases) |
| lane_sclk_phase.running | as restarts, one restart per point, then 20,000 clk120 cycles with jitter in which neither side may drop `side_ready` or flag a loss of phase | sclk phase window | pass (fails on the previous PLL phases) |
| flow.carry_chains | the carry chain clean-up on adds, compares and subtracts of odd and even width, proved equal to the RTL with a SAT miter; a chain with a tapped middle carry and a pair of hand-built chains, one whose first carry reads C, proved against their own netlists | netlist clean-up before placement | pass |
| flow.synchronizers | every register that takes data of another clock, found on the flattened RTL netlist (read_slang, proc, flatten, no techmap): it must be a synchronizer first stage fed straight from one register of the other clock and feeding only registers of its own clock, or a held-data capture listed with its handshake in `flow/crossing_captures.txt`; copies of the RTL with the lane training status taken from the trainer's state decode, a lock synchronizer fed from `locked \| lost` and a frame memory Gray pointer formed in logic must fail on exactly those registers, as must the table without its JTAG rows, with a stale row or a short row, and a missing netlist | "Clocks and resets", Dual-clock crossings | pass |
| flow.sclk_window | yosys and nextpnr on `clock_reset` with both detectors at their sites and the frozen pins (one lane per side keeps the edge clocks in their banks), then `tools/check_sclk_window.py` on the SDF: detector sites, toggle routes in range, clock routes as in the budget, room of 0.50 ns at both window ends; the same check must fail on a 3 ns toggle route, on zero edge clock phase and on a moved toggle | sclk phase window | pass |
| gate.dp16kd | the gate-level DP16KD model with a 36-bit write port and 1, 4, 9 and 18-bit reads, against plain memories; copies of the model with the ninth bit packed away and with the nibbles swapped must fail | gate-level block RAM model | pass |
| fourstate.reset | four-state run in Icarus: no unknown control output after reset | release four-state check | pass |
| top.traffic | bring-up, random traffic against the model, tracks at the edge keys, equal-rank neighbours, tracks with layers a crossing late, host bus traffic during triggering, single bad words, pin timing and check bits | latency, DR2, DR3, DR4 | fail, edge tracks at keys 0, 1, 126 and 127 (known) |
| top.mask | a lane masked, a lane with a bad word and a lane unmasked in mid-triad, where no hit may appear at the other half-strips of the distrip | R4 | pass |
| top.retrain | a lane losing 3 words (retrain at the recorded tap) and 26 words (full training), timed from the first bad word, latency unchanged | link recovery, DR5 | pass |
| top.reset | side reset of the left lanes with `sclk_left_rst` asserted and the right side untouched, a link loss of one front-end board, loss of the machine clock and power-on reset in mid-traffic, each with a bus access in the first cycle after it ends, a bus error for a request inside rst120, output pins low and empty primitives after it, latency, write phases and recorded taps unchanged after the side reset, each retrain at most 1,000 crossings | resets of one domain, link recovery | pass |
| top.side_worst | the 16 left lanes trained with their eye at the top of the delay range, then moved by one bit and their side reset, so the recorded tap fails and every lane sweeps to tap 120 and refines both edges; every left delay line still at tap 88 when the side leaves reset, lock and first use against the bound derived for the number of sclk restarts, back in the image within 1,000 crossings, taps, eye centre and write phases unchanged | link recovery, "Derivations" (Retrain of a side) | pass |
| top.side_cut | a left side reset while the left lanes step between coarse points of a host start, so the reset cuts their steps short; every left delay line at its recorded tap after the retrain, the records unchanged, back in the image within 1,000 crossings | delay tap kept through a reset | pass |
| top.drift | every lane's phase wandering by 150 ps with traffic | drifting clocks | pass |
| top.cadence | BC0 with a new crossing number, resync, the slot read phase (0x012) moved away and back, a side reset and a machine clock loss, each checked at the pins for whole output crossings and the same latency | output framing | pass |
| top.read_phase_earlier | every lane writing in one phase (skew narrowed to 2 ns), threshold 4, stretch 3, weights at reset, one straight six-layer track per crossing at keys 8, 15, 22, 29 and 36 in turn; with the lanes in phase 0 both slot read phases moved 2 to 1 four times (0x012 answered in each crossing phase) and 1 to 2 three times, with the lanes in phase 2 moved 2 to 0, 1 to 0, 2 to 1 and back, always with the same lane crossing offset; from the last crossing read at the old phase to the fifth after the first read at the new one every primitive at the pins equals the model, which steps the triad decoder and hit stretch through a skipped crossing without scoring it, and is a candidate of its own crossing's image, and at most one crossing goes without output; the model compared exactly outside these crossings; latency one cycle shorter per read phase earlier | output framing, 0x012 in mid-crossing, dead time | pass; seen to fail with 21 differences in the exact comparison around the moves when the model scores the skipped crossing, and in the count of crossings without output on every earlier move when `primitive_out` does not take the phase of a skipped crossing |
| top.edge_start | three left lanes with a bit edge at tap 0 (5 ps after it, on it with 15 ps of jitter, 5 ps before it), their eyes and word offsets checked after power-on and after a training start, the training timed against its derived bound, then traffic and a track on each against the model | DR6 | pass |
| top.jtag_reset | the JTAG TAP driven through the JTAGG model at 25 MHz: reads and writes of a register and a table word, TAP resets while a write and two reads are in flight, a reset cutting an ER1 scan, a long reset while idle; no bus access started and no scan shifted inside a reset, one bus access per ER1 update, latency unchanged | JTAG reset | pass |
| top.phase_k_of_4 | latency of the earliest and latest lane at 4 lane phases across a crossing (12 with `--long`) and at phase 273 of 960 (top.phase_273_of_960), the top of the latency sawtooth, the same after a second power-on and after a loss of the machine clock; the recorded taps of both lanes are printed | latency, DR1, R1, R3 | pass |
| top.eth_access | ARP for the board's address, echoes of 1,000 bytes and of 37, 38 and 39 bytes (a partial last word in the frame memory), single and block reads and writes (a block in the bend and position tables, the longest block of 256 words), bus errors at an unmapped address, above bit 17 and at the end of the tables, malformed requests (version, operation, count and length), a duplicated write answered twice, two requests in flight, each reply checked for sequence, status, count, data and the request's source MAC, IP and port, a register written over Ethernet and read over JTAG and the other way | register protocol | pass |
| top.eth_errors | a bad frame check (counted once in 0x50B), another MAC, IP or port, a runt, a 1,600-byte frame, IPv4 options, both kinds of fragment, a bad IPv4 header checksum, an IPv6 frame and ARP for another address all dropped, each followed by a request that must be answered, and a 1,518-byte frame answered | frame filtering | pass |
| top.eth_clocks | register traffic and readout with `rgmii_rxc` and `phy_clk125` at +100 and -100 ppm in all four pairings, nothing lost | C1 | pass |
| top.eth_reset | Ethernet reset (0x50A) in a 256-word block write and 0 to 210 ns after a write request (no reply, the words written a leading part of the block, a reply only for a write done), a request at the end of `rx125_rst` and a JTAG read at the end of `tx125_rst`, a reset in an L1A burst with every later L1A framed, requests during rst120 refused whole, primitive latency unchanged | DR8, resets of one domain | pass |
| top.readout | L1As while readout is disabled, random L1As, 20 L1As in consecutive crossings (queue), 90 L1As three crossings apart (buffer limit, judged against the frames seen), latencies 12 and 490 and the range limits of 0x300, an Ethernet reset after exactly 100 events and one with events in the buffer, every frame's header and seven rows against the lane words driven, idle GEM slots and the primitives at the pins, 0x302 to 0x305 at the end | readout frame, R5 | pass |
| top.readout_wrap | more than 512 events with the buffer held near 73 events while `phy_clk125` swings between -100 and +100 ppm | DR9 | pass |
| top.rates | outside CI (`make rates`, about an hour): 2,000 L1As at 100 kHz with random spacing, none lost, link load and largest occupancy printed | readout load | pass on commit b7fbb02 (`runs/readout_rates`): no event lost, link load 46.1%, largest occupancy read 5 |
| top.gem_traffic | random GEM clusters and tracks with a cluster in both GEM layers, crossing by crossing against the model fed with the slots as the pins carry them; GEM delay from the orbit start test point and a wait of 1 to 5; the layers masked until the GEM clock is measured after power-on; a GEM crossing dropped and one sent twice (the crossings they mask, 0x204, the wait); a map entry changed in each cycle of the crossing while a four-layer track waits for its GEM layer, and map rewrites during traffic | DR7, GEM map timing | pass |
| top.gem_faults | partition, pad and size pins stuck at 0 or 1 (crossings in error masked and counted in 0x204, status bit 1); pad bits 7 and 6 stuck at 0, whose empty slots reach the image as clusters until their positions fall silent (limit 40, a write of 5 kept at 16); clock limits equal to the reading and one above it; gem_clk stopped for 12 and 400 crossings (GEM registers refused, clock status, LED 2, lock losses, no stale entry used); the link back after each fault | DR7, "Design" (Masked crossings) | pass |
| top.gem_full_wrap | the GEM crossing numbered 0 after 3563 with eight clusters and no empty slot, a straight track at key 64 with its clusters in both GEM windows and all six cathode layers: c020001f at the pins and 0x204 unchanged, at the wait of the bring-up with orbit wraps already seen, with crossings 0 and 1 both full (c020001f and c032001c) at a second wait, and as the first orbit wrap after a GEM reset at a third wait | DR7, GEM crossing numbers | pass |
| top.monitors | clock status and LEDs against the PLLs and lanes; lock losses after power-on, a gem_clk stop and a machine clock loss; test points against the crossing phase, the BC0 sent and `lanes_valid`; orbit length errors for a full orbit, an early and a late BC0 and BC0 stopped for three orbits; lane link losses after a lost lane and two bad words; the meters against the edges in their gates with the PHY clocks 80 ppm fast and 60 ppm slow, and 0 for rx125 with `rgmii_rxc` stopped | monitors | pass |
| top.resets | loss of the machine clock, a side reset (right), a lane reset (lane 5) and a GEM reset in mid-traffic, each followed by a read and a write in the first clk120 cycle after it ends; latency of the earliest and latest lane unchanged after each; the GEM layers against the model through the side and lane resets and back after the GEM reset | resets of one domain | pass |

Review findings are named as in "Design review".

## Measured figures

The simulation models have no pad delays, so the latencies leave out the
input buffer and the ODDRX1F clock-to-pin delay, 4.0 ns together in
"Derivations". They are counted from the first bit of the lane word that
carries the start bit. On the RTL of commit 5d8c55c the worst case over the
four phase cases is 280.7 ns (phase 3 of 4, 274.5 ns at phase 0), and each
case gives the same figure after a second power-on and after a loss of the
machine clock. A retrain took 26 crossings when the recorded tap still
worked and 725 crossings after a loss of 26 words (top.retrain). After a
side reset every left lane was back within 188 crossings, and after a link
loss of one front-end board within 863 crossings (top.reset), both from the
first bad word or the reset write. Since commit cbe2a4d the delay lines keep
their taps through a side reset, and the left lanes of top.reset are back
within 124 crossings. With the recorded taps failing (top.side_worst) they
are back within 950 crossings of the first lost word.

## Open failures

None. A check that fails on the RTL stays in as a failure, and
`tests/known_failures.txt` names it for the CI summary with its reason.
