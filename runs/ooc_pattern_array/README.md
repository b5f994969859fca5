# Out-of-context timing of the pattern array

We placed and routed `pattern_array` with its 43 `pattern_tree` instances on their own, against the 160 MHz out-of-context target, with the generated table of 16 templates (`TEMPLATE_REACH` 14). The flow is `flow/ooc/run.sh`. It runs the project's synthesis setting, drops the unused carry outputs, places and routes the seeds side by side and summarises the logs:

```
SEEDS="1 2" OUT=build/pattern_array/run5 flow/ooc/run.sh pattern_array rtl/pattern_array.v rtl/pattern_tree.v
```

Tools: yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --freq 160 --placer static`). The static placer worked on every seed, so the default placer was never used.

## Result

The array does not meet 160 MHz. The best seed routed at 134.2 MHz, which clears the 120 MHz core clock out of context by 12%. We made five attempts.

| Attempt | TRELLIS_COMB | TRELLIS_FF | Fmax, seed 1 | Fmax, seed 2 | Place and route, seed 1 / seed 2 |
|---|---|---|---|---|---|
| 1 | 68,082 | 19,492 | 76.8 MHz, placement estimate | 64.8 MHz, placement estimate | stopped in routing |
| 2 | 54,872 | 21,104 | 92.1 MHz | 95.8 MHz | 916 s / 1,112 s |
| 3 | 56,440 | 19,382 | 133.7 MHz | 97.7 MHz, placement estimate | 1,855 s / stopped in routing |
| 4 | 58,710 | 16,138 | 108.1 MHz | 105.6 MHz | 2,302 s / 1,421 s |
| 5 | 57,255 | 19,652 | 134.2 MHz | 128.2 MHz | 1,793 s / 4,746 s |
| 6 | 49,746 | 19,175 | 99.6 MHz, placement estimate | 110.4 MHz, placement estimate | stopped in routing after 6,750 s |

Synthesis of the array takes 200 to 245 s and 1.8 GB, and place and route about 1.7 GB per seed. No block RAM is used. Attempts 2 to 5 drop the unused carry outputs before placement and attempt 1 does not. The RTL of attempts 1 to 5 is in the history; attempt 6 is in the repository.

```
Info: 	          TRELLIS_FF:   19652/  83640    23%
Info: 	        TRELLIS_COMB:   57255/  83640    68%
ERROR: Max frequency for clock 'clk': 134.19 MHz (FAIL at 160.00 MHz)
```

## Latency

Slice s of a crossing leaves the array at T+5+s when `image_valid` is high at T, as the interface requires. Five registers lie on the way.

| Register | Cycle of slice 0 | Contents |
|---|---|---|
| image shift register | T+1 | 8 rows of 156 positions, and the OR of neighbouring positions in the two GEM rows |
| position registers | T+2 | pair sums of each template group and the raw image rows, in two copies |
| rank register | T+3 | 11-bit rank of each of the 688 key and template pairs |
| tree register | T+4 | winners of level 2 of each column, four with 16 templates and five with 17 |
| output register | T+5 | rank and template of the best template of each column |

## Attempts

**1. First version.** One image shift register, window ORs and masked weights once per position, pair sums shared by all templates with the same offset between the two layers of a pair, two quad sums per key and template in a register, and the tree registered after levels 1 and 3. The packer reported 81% of the device and the static placer gave placement estimates of 76.8 and 64.8 MHz. After 430 s the router still had 176,000 of 186,000 arcs open, and we stopped both seeds.

The netlist showed two causes of the size. yosys maps a plain magnitude compare (`b > a`) to the carry chain plus one LUT per bit, 13 LUT4 for an 11-bit compare, while the borrow of a subtraction needs the chain alone. And every carry chain from yosys ends on a COUT net without a load, for which nextpnr packs a feed-out cell of two TRELLIS_COMB:

```
Info:     Total LUT4s:     53432/83640    63%
Info:         logic LUTs:  27504/83640    32%
Info:         carry LUTs:  25928/83640    30%
Info: 	        TRELLIS_COMB:   68082/  83640    81%
```

**2. Leaner logic.** The tree compares by borrow, and `flow/drop_unused_cout.py` (then in `flow/ooc/`) disconnects the unused carry outputs (3,662 here, 7,324 TRELLIS_COMB less). The GEM rows of the shift register also keep the OR of each position with the next one, which comes free in the load multiplexer. Each group of eight positions got its own copy of the layer weight. Both seeds routed, at 92.1 and 95.8 MHz. The critical path ran from a weight copy through the mask, a pair sum and a quad sum, with two long routes:

```
clk-to-q   0.40   0.40  window[6].local_weight[3].value
routing    0.73   1.13
logic      0.18   1.31  mask
routing    3.83   5.14  (8,71) -> (59,47)
logic      0.64   5.78  pair sum
routing    3.36   9.14  (59,47) -> (101,66)
logic      0.18   9.32  LUT in front of the quad sum
routing    0.66   9.98
logic      0.76  10.74  quad sum
routing    0.12  10.86  setup
```

A pair sum at one position is read by keys up to 12 positions away on both sides, and with the array over two thirds of the die that is a route of 3 to 5 ns. This stage held two of them.

**3. Position registers.** The pair sums and the window ORs were registered where they are made, in two copies, one for the keys on the left of the position and one for those on the right. The rank of each key and template is registered next, and the tree once, after level 2. Seed 1 routed at 133.7 MHz. Seed 2 still had 141,791 arcs open after 38 minutes of routing and was stopped. The critical path kept one long route, from the mask to the pair sum, because nextpnr packs a copy register into the slice of the carry chain that drives it, which put the pair sum at the far end of the route:

```
clk-to-q   0.40   0.40  strip
routing    1.06   1.46  strip[807]
logic      0.18   1.64  window OR
routing    0.19   1.82
logic      0.18   2.00  mask
routing    4.67   6.68  (62,43) -> (22,59)
logic      0.68   7.36  pair sum
routing    0.12   7.48  sum_right, setup
```

**4. Masked weights in the register.** To make the long route end in a single LUT, the masked weights were registered in two copies and the pair sums moved behind the register. The long route then fell between the pair sum and the rank, which yosys builds as three LUT levels and a carry chain, and both seeds were slower, at 108.1 and 105.6 MHz.

**5. Mask in one LUT.** Attempt 3 again, with raw image rows in the position registers in place of the window ORs. The window OR of the layer count moved behind the register, so the mask in front of the long route is a single LUT. The seeds routed at 134.2 and 128.2 MHz, and on both the critical path moved to the layer count behind the register (below). Seed 2 needed 79 minutes to route.

**6. Key layer outside and three pairs (commits 2775d3f to 0285e94).** The key layer sits at the key in every template, so it left the 688 template sums and is added to the two entries of the last tree level, beside the compare. The two GEM layers share their centres and are summed once per position, and the six remaining terms form three pairs (layer 0 with the GEM sum, layers 1 and 3, layers 4 and 5), the pairing with the fewest shared sums (1,175). Each scorer now adds three pair sums instead of four, and the tree compares 10-bit ranks. The seeds were placed from the netlist of commit 45bf6a7 with the unused carry outputs dropped, 49,746 TRELLIS_COMB, 7,509 fewer than attempt 5. `flow/carry_chains.py` of commit 0285e94 then starts 2,261 of the carry chains from a spare half of their own instead of a feed-in cell, and the same array packs to 45,224 TRELLIS_COMB, which was not placed out of context. Both seeds placed in about 200 s, at placement estimates of 99.6 and 110.4 MHz, and neither had finished routing when both were stopped after 6,750 s (98,440 and 55,464 arcs left), so attempt 6 has no routed figure. With the array placed alone and packed tightly, the routes from positions to keys congest, while in the whole design (`runs/full_pnr`) the same array routed with the rest in about an hour. With tables generated for 17 templates (`tools/gen_tables.py --templates 17` in a copy of commit 1404f28), the array and the selection pass their unit tests (pattern_array random, directed and generated, all ten candidate_select cases); the 17-template array was not synthesized.

## Critical path at the end

Attempt 5, seed 1. The path runs from a raw row copy through the window OR, the long route to the key, and the popcount and count add into the rank register:

```
Info:   clk-to-q  0.40  0.40 Source row_right_TRELLIS_FF_Q_270.Q
Info:    routing  1.37  1.76 Net row_right[71] (94,40) -> (99,41)
Info:      logic  0.18  1.94 Source rank_next_LUT4_Z_1380_D_LUT4_Z_D_LUT4_Z.F
Info:    routing  3.11  5.05 Net rank_next_LUT4_Z_1380_D_LUT4_Z_D[0] (99,41) -> (105,14)
Info:      logic  0.18  5.24 Source rank_next_LUT4_Z_2552_A_LUT4_D.F
Info:    routing  1.14  6.37 Net rank_next_LUT4_Z_2552_A_LUT4_D_Z[2] (105,14) -> (102,11)
Info:      logic  0.18  6.55 Source rank_next_LUT4_Z_2171_C_LUT4_Z.F
Info:    routing  0.60  7.15 Net rank_next_LUT4_Z_2171_C[2] (102,11) -> (102,11)
Info:      logic  0.18  7.33 Source rank_next_LUT4_Z_2171.F
Info:    routing  0.12  7.45 Net rank_next[1582] (102,11) -> (102,11)
Info:      setup  0.00  7.45 Source rank_TRELLIS_FF_Q_2665.DI
Info: 1.12 ns logic, 6.34 ns routing
```

Routing is 85% of the path. In every attempt the critical path carries data from an image position to keys up to the template reach away. The placer never put the copy registers between a position and its readers, so the whole route stayed in one stage.

## Resources

The specification's estimate of the array (Derivations, section Resources) is 41,343 LUTs: 1,280 for the shift register, 675 for the window ORs, 688 scorers of 35 and 43 trees of 356. The requirement's line for template scoring is 26,000. The array takes 57,255 TRELLIS_COMB with 16 templates, 16,000 over the estimate and more than twice the requirement's line.

| Build | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 16 templates | 31,751 | 10,219 | 57,255 | 19,652 |
| 16 templates, carry outputs kept | 31,751 | 10,219 | 62,319 | 19,652 |
| 17 templates, packed only | 33,358 | 10,784 | 60,254 | 20,877 |

A CCU2C fills two TRELLIS_COMB. The estimate does not itemize the shared pair sums, their copies or the feed-in cell that nextpnr adds to each of the 2,532 carry chains (5,064 TRELLIS_COMB). With the other units at the specification's figures, the design comes to about 79,000 LUTs (94%) with 16 templates, well over the 80% line, so the array needs more sharing before the whole design is placed. The seventeenth template adds 3,000 TRELLIS_COMB.

The carry-output step is only in `flow/ooc/run.sh`. The whole-design flow does not have it, and there every carry chain costs two more TRELLIS_COMB (5,064 in the array).

## Not met and not checked

- 160 MHz is not met, after five attempts. The cause is the route from an image position to keys up to 12 positions away, 3.1 to 4.7 ns, in a stage that also holds two to four levels of LUTs and carry chains. A register stage of its own for that route would separate it from the logic, but the interface's five cycles are all used.
- Seed 2 of attempts 1 and 3 did not finish routing and is listed with its placement estimate.
- The 17-template table was synthesized, packed and simulated, but not placed.
- In-context timing is not checked. `image_valid` drives about 1,600 load multiplexers of the shift register, and the image comes from both sides of the die.
- The tree stages were never critical, so their own margin is not known from these runs.
- Function was checked before each run with a throw-away testbench against a Python model of the rank and tie rules of Data formats and trigger algorithm (sections Templates, Rank and best template), on 300 random crossings (38,700 keys) with 16 and with 17 templates in Verilator, and on 8 crossings in Icarus.
