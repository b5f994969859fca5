# malahide-tmb

Production image of the GEM-CSC trigger motherboard. The design finds up to
two muon track segments per 25 ns crossing in one cathode strip chamber and
its GEM super-chamber and sends them to the sector processor at a fixed
latency. It runs on an LFE5U-85F, speed grade 8, CABGA756, with the
processing clock at 120 MHz and a frozen pinout.

The specification is in `doc/` (start with `doc/index.rst`). The pin plan is
`constraints/malahide_tmb.lpf` with `doc/pin_plan.rst`.

## Status

Figures below come from commit 96c1eb9 (tests, synthesis, packing) and
commit 07c6b80 (the first full-size place and route, `runs/full_pnr`).

| Target | State | Figure and record |
|---|---|---|
| Pin plan frozen in the first commit, every port with its pin and standard | met | `runs/io_ring`, checked in CI by `tools/check_constraints.py` |
| Trigger path at full width, lanes to output pins, bit-exact with the model | met in simulation | tests/top traffic, drift and phase cases, crossing by crossing against the model |
| Latency of at most 12 crossings, the same after every reset | met in simulation, without pad delays | worst 274.5 ns at the pins over a crossing of lane phase, identical after a machine-clock loss |
| Lane retrain within 1,000 crossings | open | 850 crossings after a link loss, but 1,004 after a side reset |
| 120 MHz on every clock, hold too, on the committed seed and one of three others | open | placement estimate 57.9 MHz on clk120, routing did not finish (`runs/full_pnr`) |
| Units timed alone 160 MHz out of context | open | lanes 161-184 MHz (`runs/ooc_lanes`), pattern array 134.2 MHz best seed (`runs/ooc_pattern_array`), selection and lookup 112.6 and 123.2 MHz on two seeds (`runs/ooc_select`) |
| LUT and block RAM budget | open | 69,315 LUT4 (82%) packed against 64,000, 70 of 208 block RAMs |
| GEM receive, latency ring and event buffer, Ethernet, monitors | not built | ports kept at the top, driven idle |
| Efficiency and fake rate from the model | met | `runs/model_study` |
| Release checks (coverage, gate-level smoke test, four-state run, full-length rates) | not built | `make release` fails on each |

## Build and test

The test command is

```
make ci
```

`.ci/run` installs the Debian packages the flow uses (`tools/install_deps.sh`)
and calls it. From a clean clone of commit 5b0abd9 with an empty HOME it took
19 minutes and ended `ci: 100 passed, 0 failed`, with the two known failures
listed below. It runs, in order: a check that every tool is present, a parse
of every specification document, a Verilator lint of the whole design, the
model's unit tests, the testbenches (`tests/run_tests.sh`), synthesis of the
whole design with yosys, nextpnr packing for the device, the constraint
checks, and the planted bugs. It ends with one line `ci: N passed, N failed`.

Full-size runs are outside CI:

| Command | Result |
|---|---|
| `make full` | synthesis, then nextpnr on seeds 1 to 4 side by side, timing summary per seed and bitstreams under `build/pnr/` |
| `make release` | `make full` and the release checks (`tools/release_check.sh`) |
| `make -C model study` | the model study of `runs/model_study` |

`build/` is a local folder or a link to one. Every result is rebuilt from
committed files by these targets.

## Tools

yosys 0.69 (with `synth_ecp5`), nextpnr-ecp5 0.11.1, ecppack, Verilator
5.046, Icarus Verilog 13, g++ 12 and python3 with docutils. The FPGA tools
are those of the machine image; the rest comes from Debian packages.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design, `rtl/files.f` lists it in order |
| `rtl/generated/` | template centres and default tables, made by `tools/gen_tables.py` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `model/` | bit-exact C++ model, event generator, unit tests, study |
| `tests/` | unit and top-level testbenches, `tests/cases/` holds inputs the project writes |
| `constraints/` | the frozen pin plan |
| `flow/` | synthesis and place-and-route scripts, crossing bounds |
| `tools/` | CI driver, checks, report parsers, planted bugs |
| `runs/` | records of the runs that decided something |
| `doc/` | the specification |

## Known issues

Each item has its reason. The CI run lists the known test failures by name
(`tests/known_failures.txt`) and still fails on any other failure.

1. **Timing is not met.** The full-size placement estimates clk120 at 57.9
   MHz against 120 MHz, and none of the three seeds finished routing
   (`runs/full_pnr`). Candidate selection and lookup reach 112.6 and 123.2 MHz
   out of context on two seeds against 160 MHz, after fourteen runs and one
   added cycle (`runs/ooc_select`). Routing is 75 to 80% of every critical
   path there, and the choice cycle needs six LUT levels where four fit. The
   pattern array reaches 134.2 MHz on its best seed (item 17).
2. **LUT use is over the budget.** 66,518 LUT4 (79%) were placed for commit
   07c6b80, and the RTL of 96c1eb9 packs to 69,315 LUT4 (82%) and 81,005 of
   83,640 logic cells (96%, carry halves included), against 64,000 LUT4
   budgeted and the plan's 80% line. Placement at this fill is the likely
   reason the routers did not converge. The lane front end takes about 9,000
   LUTs against 2,600, candidate selection and lookup about 12,750 against
   4,800, and the triad decoder 4,800 against 3,400. The seventeenth template
   would add more. More sharing in the array is needed, never less function.
3. **Retrain after a side reset misses 1,000 crossings.** One lane took 1,004
   crossings (tests/top reset). The quick retrain at the recorded tap fails
   after a reset because the word-position counter restarts, so every lane
   falls back to a full training. The worst case of the shared eye search is
   not proven below 1,000 crossings either.
4. **Known test failure top.reset.** Besides item 3, a side reset does not
   reach the top-level `sclk_left_rst` net, and the testbench still expects
   the crossings that were in flight when the core reset rose.
5. **Known test failure top.traffic.** The directed edge tracks at keys 0, 1,
   126 and 127 have four cathode layers inside the chamber and give no
   primitive at the reset threshold of 5. The model agrees with the design;
   the directed expectation dates from the threshold of 4.
6. **The threshold resets to 5, not 4.** At 4, a single track makes count-4
   ghosts three to five keys away through the 5-wide GEM windows (11 fakes
   per 1,000 crossings without background, `runs/model_study`).
7. **The dead zone does not stop every second fire.** When the key layer and
   the layers after it arrive a crossing late, a track can fire two keys
   off and then again three keys away (3 of 5,000 split tracks).
8. **Units not built:** GEM receiver and mapper, latency ring and event
   buffer, Ethernet (RGMII, MAC, ARP, IPv4, UDP, register master, readout),
   and the monitors. Their pins are idle, the PHY is held in reset, and the
   register bus is reached through the JTAG bridge. The review findings DR7,
   DR8, DR9 and R5 have no test.
9. **Crossing bounds are not measured on routed delays**, because no seed
   has routed. The placement estimates are in `runs/full_pnr`.
10. **Lane I/O cells are not timed.** nextpnr refuses DELAYF out of context,
    so `runs/ooc_lanes` times the lane fabric with stand-ins. The IDDRX2F
    bit order and latency in `sim/ecp5` are assumptions.
11. **Register 0x012 applies a crossing late** when the slot reads are in
    phase 2 and the write is answered in phase 0 or 1, which differs from
    "Interface", section Where requests meet.
12. **A garbage word on a dropped link passes the checks 1 time in 64** and
    can reach the image before the two-bad-words rule flags the lane.
13. **GEM pad bits 7 and 6 stuck at 0** turn empty slots into physical pads,
    which only the per-slot silence limit catches (specified, not built).
14. **The bend field saturates at +31** for the slope +4 template, while -4
    fits, so the default table is slightly asymmetric.
15. **The JTAG instruction codes** ER1 0x32 and ER2 0x38 are assumed and not
    checked against vendor data.
16. **Release checks are not built:** line coverage, the gate-level smoke
    test, the four-state Icarus run and the full-length rate runs. `make
    release` fails on each of them.
17. **The pattern array misses 160 MHz out of context.** Its best routed
    seed reached 134.2 MHz after five attempts (`runs/ooc_pattern_array`).
    Every critical path carries a position's sums to keys up to 14 positions
    away over 3 to 5 ns of routing, and the five cycles of its schedule are
    all used. The whole-design flow does not yet drop the unused carry
    outputs, which costs two logic cells per carry chain.
