# malahide-tmb

Production image of the GEM-CSC trigger motherboard. The design finds up to
two muon track segments per 25 ns crossing in one cathode strip chamber and
its GEM super-chamber and sends them to the sector processor at a fixed
latency. It runs on an LFE5U-85F, speed grade 8, CABGA756, with the
processing clock at 120 MHz and a frozen pinout.

The specification is in `doc/` (start with `doc/index.rst`). The pin plan is
`constraints/malahide_tmb.lpf` with `doc/pin_plan.rst`.

## Status

Every unit of the requirement is built at full size and connected in the
top level: lanes, triad image, GEM receiver and map, pattern array, ghost
cancel and selection, lookup, output, latency ring and event buffer,
Ethernet with register access and readout, and the monitors. Unless a row
says otherwise, test figures come from the CI run of commit b7fbb02.

| Target | State | Figure and record |
|---|---|---|
| Pin plan frozen in the first commit, every port with its pin and standard | met | `runs/io_ring`, checked in CI by `tools/check_constraints.py` |
| Trigger path at full width, lanes to output pins, bit-exact with the model | met in simulation | tests/top traffic (edge tracks at thresholds 5 and 4), drift, phase and GEM cases, crossing by crossing against the model |
| Every unit built at full size and tested at the top level | met in simulation | every top-level case passes, GEM, monitors, resets, Ethernet access, errors, clocks at +-100 ppm and reset, readout and readout with pointer wraps among them |
| Latency of at most 12 crossings at the pins, the same after every reset | met in simulation and in the derivation | 276.5 to 284.0 ns from the earliest triad bit over five lane phases, 284.0 at the top of the sawtooth (lane phase 273 of 960), without the 2.95 ns of buffers; bound 291.55 ns (11.66 crossings) in "Derivations" with device figures for the I/O cells; the sclk phase every restart takes is checked across its window (lane_sclk_phase, flow.sclk_window), on assumed clock-tree figures (item 17) |
| A move of the slot read phase loses at most one crossing, and every primitive comes from its own crossing's image | met in simulation | top.read_phase_earlier moves the read phase 19 times (10 earlier, 9 later): each move leaves exactly one crossing without output, and from the last crossing at the old phase to the fifth at the new one every primitive at the pins equals the model of the skip ("Design", section Output) and is a candidate of its own crossing's image; top.cadence keeps whole output crossings and the same latency through read phase moves, a side reset and a machine clock loss |
| Every clock crossing synchronized and bounded in the routed delays | partly met | every synchronizer takes a register of its source clock and every other crossing register is a listed held-data capture (flow.synchronizers, item 16); the bounds of `flow/crossing_bounds.txt` have no routed seed of the complete design to check |
| Lane retrain within 1,000 crossings | met in the cases tested, open in one derived case | 725 crossings for one lane, 863 for a board of eight lanes, 124 after a side reset and 950 after a side reset whose recorded taps fail (commit cbe2a4d); a side reset in the middle of a training derives to 1,008.7 (item 4) |
| 120 MHz on every clock, hold too, on the committed seed and one of three others | open | the complete design of commit b092804 (82.0% of the logic cells) placed on four seeds at clk120 estimates of 60.2 to 75.3 MHz and did not route with router1 (`runs/full_pnr`), nor did commits e220c68 and e636c63; the last routed result is commit ea796cb, without the GEM half, Ethernet, event buffer and monitors, at 112.5 MHz |
| Complete design at most 80% of the logic cells | open | 68,591 TRELLIS_COMB (82.0%) on commit b092804 against 66,900 (68,286 on 8fa3a3e, before the dead time counted in slices and the crossing skip); each unit against its line in "Derivations", section Resources (commit 1158913) |
| Units timed alone 160 MHz out of context | open | lanes 164.1 to 168.6 MHz on clk120 and both sclk (`runs/ooc_lanes`), pattern array 138.0 and 147.0 (`runs/ooc_pattern_array`), lookup 134.9 and 137.9 (`runs/ooc_lookup`), selection 135.8 and 133.5 on the working tree of commit 3738a73 (135.4 and 136.3 before it, `runs/ooc_select`), Ethernet link 166.7 and 169.0 on tx125 (`doc/design.rst`, commit dd1874b), host access 159.4 and 169.0 on tx125, GEM 166.1, event builder 190.0, monitors 196.3 |
| Efficiency and fake rate from the model | met | `runs/model_study` |
| Protocol models of the register bridge and the event buffer pointers | met | `make model`, `doc/protocol_checks.rst` |
| Release checks | partly met | on commit b092804: four-state run passes in CI, gate-level smoke test passes with no difference from the RTL (`runs/gate_level`), line coverage 96.5% of `rtl/` (`tools/release_coverage.sh`), the full-length readout rate case passes on commit b7fbb02, 2,000 L1As at 100 kHz with none lost and 46.1% link load, in 55 minutes (`runs/readout_rates`); the timing rule is not met (no routed seed) |

## Build and test

The test command is

```
make ci
```

`.ci/run` installs the Debian packages the flow uses (`tools/install_deps.sh`)
and calls it. From a clean clone of commit b7fbb02 with an empty HOME, with
the rate case running beside it, it ended `ci: 138 passed, 0 failed` in 12.4
minutes. It runs a check that every tool is present, a parse of every
specification document, a Verilator lint of the whole design and the model's
unit tests. Then two chains run side by side: the testbenches
(`tests/run_tests.sh`, 55 cases, 10.9 minutes), and synthesis of the whole
design with yosys, the carry chain clean-up, nextpnr packing, the constraint
checks and the planted bugs (11.9 minutes). The longest testbenches are the
six top-level cases that simulate 2 ms or more: top.readout_wrap took 430 s
and top.monitors, top.gem_faults, top.resets, top.gem_traffic and
top.gem_full_wrap 351 to 390 s, eight cases at a time. It ends with one
line `ci: N passed, N failed`.

Full-size and release runs are outside CI:

| Command | Result |
|---|---|
| `make full` | synthesis, then nextpnr on seeds 1 to 4 side by side, timing summary per seed and bitstreams under `build/pnr/` |
| `make units` | synthesis with the hierarchy kept and each unit's cells against its line |
| `make gate` | the gate-level smoke test on the netlist that goes to place and route |
| `make rates` | readout at 100 kHz over 2,000 events in Verilator, about an hour |
| `make model` | the protocol models in rumur (Debian package `rumur`) |
| `make release` | `make full` and the release checks (`tools/release_check.sh`) |
| `make -C model study` | the model study of `runs/model_study` |

`build/` is a local folder or a link to one. Every result is rebuilt from
committed files by these targets.

## Tools

yosys 0.69 (with `synth_ecp5`), nextpnr-ecp5 0.11.1, ecppack, Verilator
5.046, Icarus Verilog 13, g++ 12, python3 with docutils, and rumur for the
protocol models. The FPGA tools are those of the machine image; the rest
comes from Debian packages.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design, `rtl/files.f` lists it in order |
| `rtl/generated/` | template centres and default tables, made by `tools/gen_tables.py` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `model/` | bit-exact C++ model, event generator, unit tests, study, protocol models in `model/murphi` |
| `tests/` | unit and top-level testbenches, the gate-level harness in `tests/gate`, `tests/cases/` holds inputs the project writes |
| `constraints/` | the frozen pin plan |
| `flow/` | synthesis and place-and-route scripts, crossing bounds |
| `tools/` | CI driver, checks, report parsers, planted bugs |
| `runs/` | records of the runs that decided something |
| `doc/` | the specification |

## Known issues

Each item has its reason. The CI run lists known test failures by name
(`tests/known_failures.txt`, which lists none on this commit) and fails on
any other failure.

1. **The complete design does not fit in 80% of the logic cells.** Commit
   b092804 packs to 68,591 TRELLIS_COMB (82.0%) against 66,900, and the
   hierarchical count on commit 1158913, with the same logic, is 67,785
   cells against the 63,043 of "Derivations", section Resources, which
   gives each unit against its line and the cause of each line missed. The
   pattern array (40,137, line 41,343) is under its estimate. The lane
   front end (7,368, line 2,600) keeps a trainer and a word receiver in each
   of the 32 lanes, the selection (5,207, line 4,000) is mostly comparison
   chains that each finish in one cycle, the lookup (1,525, line 800) writes
   a code per start so that its table address is two LUTs from registers,
   and the Ethernet unit takes 3,826 against 3,000. The attempts so far: the triad image, selection, lookup, lanes, pattern
   array and Ethernet transmitter were each cut without cutting function
   (from 77,917 packed cells on commit 3aca0e8), and the carry chain
   clean-up removed 1,717 feed-in cells (commit bea02ba). The selection lost
   another 432 packed cells and the Ethernet link 250, while the lookup's
   faster rebuild and the kept tap added 295 and the separate load strobe
   copies 32. Counting the dead time in slices at any crossing spacing
   added 313 cells to the selection out of context, and the packed count
   rose by 305 from commit 8fa3a3e.
2. **Timing is not met and the complete design has not routed.** Commit
   b092804 placed on four seeds with clk120 at 60.2 to 75.3 MHz, phy_clk125
   at 74.8 to 83.9 MHz, one sclk below 120.25 MHz on seed 3 and rgmii_rxc
   below 125 MHz on seed 2, all estimates after placement, and router1
   still had 192,670 to 248,838 of 271,300 arcs after about an hour
   (`runs/full_pnr`). On commit e636c63 router2 brought the overused wires
   down to 30,453 to 41,797 and then diverged. The most overused nets were the triad
   image's load strobe, whose 20 copies yosys merged into one of 1,200
   loads (separate flip-flops since commit c713d7a), its next-state and
   expiry terms shared by all 768 half-strips, `lanes_valid` and `rst120`,
   and the placement puts the triad image at the upper left with the array
   across the rest of the die. No seed has routed delays, so hold, the
   crossing bounds and the sclk window are not checked on the complete
   design, and the release rule of the committed seed and one of three
   others is not met.
3. **Units miss 160 MHz out of context.** The pattern array reaches 138.0
   and 147.0 MHz (two tree levels after the rank register), the lookup 134.9
   and 137.9 (the route from the code registers to the table RAMs), and the
   selection 138.6 and 137.9 (the compare cycle of the slice sort). The
   interface's cycles are all used in each, and each has had three or more
   attempts, listed in the run records. Seed 1 of the Ethernet host access
   reaches 159.4 MHz on tx125 in its request engine (seed 2 169.0).
4. **A side reset in the middle of a training can take over 1,000
   crossings.** The delay lines keep their taps through a side reset, so 16
   locked lanes whose recorded taps fail are back in the image after 946.8
   crossings with two sclk restarts (top.side_worst, commit cbe2a4d, 949.7
   derived). A lane that is still measuring when its side is reset loads
   tap 0 and steps up to its record first, which derives to 1,008.7
   crossings from the reset ("Derivations", section Retrain of a side). The
   queue of lanes that train at different taps is not bounded, and the
   single-lane table of "Derivations" still books 85 crossings for the step
   back to tap 0, which the kept tap no longer needs.
5. **The threshold resets to 5, not 4.** At 4, a single track makes count-4
   ghosts three to five keys away through the 5-wide GEM windows (11 fakes
   per 1,000 crossings without background, `runs/model_study`).
6. **The dead zone does not stop every second fire.** When the key layer and
   the layers after it arrive a crossing late, a track can fire two keys
   off and then again three keys away (3 of 5,000 split tracks).
7. **I/O cells are not timed and partly assumed.** nextpnr has no DELAYF or
   pad timing, so the lane eye, the GEM pins, RGMII and the primitive pins
   are budgeted in "Derivations" and not checked on the routed design. The
   ODDRX1F, IDDRX2F and DELAYF models follow Lattice's simulation models;
   IDDRX1F, ECLKSYNCB and CLKDIVF could not be checked against vendor data.
   The RGMII receive capture on `rgmii_rxc` has no analysis of the clock
   insertion delay, and a DELAYF on the data may be needed.
8. **A garbage word on a dropped link passes the checks 1 time in 64** and
   can reach the image before the two-bad-words rule flags the lane.
9. **The bend field saturates at +31** for the slope +4 template, while -4
    fits, so the default table is slightly asymmetric.
10. **The JTAG instruction codes** ER1 0x32 and ER2 0x38 are assumed and not
    checked against vendor data. top.jtag_reset drives the TAP through the
    JTAGG model of `sim/ecp5`, which is written here.
11. **The GEM layers stay masked for 2 ms after every core reset,** because
    the GEM clock meter needs two gates before it reports, and the receiver
    masks both layers until it does. The GEM board is assumed to number its
    crossings 0 to 3563 like `bx`. The GEM and monitor cases simulate past
    these 2 ms and are the longest in CI.
12. **The Ethernet unit needs the PHY reference clock in reset.** The PHY
    reset is timed on `phy_clk125`, so a PHY that stops that clock while
    held in reset would never leave it.
13. **The lookup relies on block RAM regions that are never written.** Each
    window bank reads zero from the rows of the other banks, which keep the
    zero initial value that yosys gives a block RAM without one and that
    the bitstream loads. No flow step checks that these DP16KD have no
    initial value, so a change of synthesis settings could break it
    unseen.
14. **Release checks are partly met.** The timing rule is not (item 2).
    On commit b092804 the line coverage is 96.5% of `rtl/` lines (3,564 of
    3,695, the short top-level cases, top.read_phase_earlier not counted
    because it failed on that commit) and the gate-level smoke test passes with no
    difference from the RTL (`runs/gate_level`). The smoke test runs two
    cases with the RTL beside the netlist and zero-delay models, moves no
    read phase and does not exercise the Ethernet unit. Its block RAM model
    (`tests/gate/DP16KD.v`) is checked in CI against plain memories through
    yosys's mapping (gate.dp16kd), not against vendor data. The full-length rate
    case passes on commit b7fbb02 (2,000 L1As at 100 kHz, none lost, 46.1%
    link load, 55 minutes, `runs/readout_rates`). It ran with the PHY clocks
    at their default offsets, not at the +-100 ppm limits.
15. **A side reset may count one slot error per locked lane.** Found by
    reading the RTL and not simulated: `lane_locked` reaches clk120 two
    cycles after the side's sclk reset, so a slot read in that window can
    find its slot stale and count a slot error (0x140) on each locked lane
    of the side, in about one side reset of twelve. No word is used then.
16. **The synchronizer check is structural.** flow.synchronizers proves
    that every synchronizer takes a register of its source clock with no
    logic between, but accepts the held-data captures of
    `flow/crossing_captures.txt` by name and does not prove their
    handshakes, does not check that a multi-bit synchronizer carries Gray
    code, and leaves out asynchronous resets and the clock-control inputs of
    DELAYF, ECLKSYNCB, CLKDIVF and the PLLs. It reads the RTL with
    `read_slang`, not the `read_verilog` of synthesis.
17. **The sclk phase window rests on assumed figures.** nextpnr models no
    delay on the primary clock network, the PLLs, ECLKSYNCB or CLKDIVF, so
    the window of "Clocks and resets" (section sclk phase) takes the routed
    detector delays from nextpnr and the clock-tree and jitter figures of
    `flow/sclk_window/budget.txt`, all assumed. With them the recorded sclk
    edge has 0.65 ns of room at the nearer end of its window, less than the
    1 ns aimed at; flow.sclk_window requires 0.50 ns. The check runs in CI
    on a small routed design with the real clock unit at the same sites;
    on the complete design it has not run, because no seed has routed.
