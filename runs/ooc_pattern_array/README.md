# Out-of-context timing of the pattern array

We placed and routed `pattern_array` with its 43 `pattern_tree` instances on their own, at the 160 MHz out-of-context target, with the generated table of 16 templates (`TEMPLATE_REACH` 14). The flow is `flow/ooc/run.sh`, which runs the project's synthesis setting, drops unused carry outputs, places and routes two seeds side by side and summarises the logs:

```
SEEDS="1 2" OUT=build/pattern_array/run5 flow/ooc/run.sh pattern_array rtl/pattern_array.v rtl/pattern_tree.v
```

Tools: yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --freq 160 --placer static`). The static placer worked on every run, so the default placer was never needed.

## Result

The array does not meet 160 MHz. The best routed seed reached 134.2 MHz (attempt 5, seed 1), which clears the 120 MHz core clock out of context but leaves the in-context margin thin. The RTL committed with this record is that of attempt 5. Five attempts were made, and each is described below.

| Attempt | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 | Fmax seed 2 | Place and route, seed 1 / 2 |
|---|---|---|---|---|---|
| 1 | 68,082 | 19,492 | 76.8 MHz, placement estimate | 64.8 MHz, placement estimate | stopped in routing |
| 2 | 54,872 | 21,104 | 92.1 MHz | 95.8 MHz | 916 s / 1,112 s |
| 3 | 56,440 | 19,382 | 133.7 MHz | 97.7 MHz, placement estimate | 1,855 s / stopped in routing |
| 4 | 58,710 | 16,138 | 108.1 MHz | 105.6 MHz | 2,302 s / 1,421 s |
| 5 | 57,255 | 19,652 | 134.2 MHz | 98.4 MHz, placement estimate | seed 2 not finished when recorded |

Synthesis of the array takes 200 to 245 s and 1.8 GB. Block RAMs are not used. Attempts 2 to 5 drop the unused carry outputs before placement (see below). Attempt 1 did not.

## Latency

Slice s of a crossing leaves the array at T+5+s, when `image_valid` is at T, as the interface asks. The five register stages of the final design are listed below.

| Register | Cycle of slice 0 | Holds |
|---|---|---|
| image shift register | T+1 | 8 rows of 156 positions, plus the OR of neighbours in the GEM rows |
| position registers | T+2 | pair sums of each group and the raw rows, two copies |
| rank register | T+3 | 11-bit rank of each of the 688 key and template pairs |
| tree register | T+4 | the four (16 templates) or five (17) winners of level 2 in each column |
| output register | T+5 | rank and template of the best template of each column |

## Attempts

**1. First version.** One image shift register, window ORs and masked weights once per position, pair sums shared by every template with the same offset between the two layers of a pair, two quad sums per key and template in a register, and the tree registered after levels 1 and 3. The packer reported 68,082 TRELLIS_COMB, 81% of the device, and the static placer gave a placement estimate of 76.8 MHz. The router had 176,000 of 186,000 arcs still open after 430 s, and we stopped both seeds.

Two causes were found in the netlist. yosys maps a plain magnitude compare (`b > a`) to a carry chain plus one LUT per bit, 13 LUT4 for an 11-bit compare, while the borrow of a subtraction needs only the chain. And every carry chain from yosys ends in a COUT net without a load, for which nextpnr packs a feed-out cell of two TRELLIS_COMB:

```
Info:     Total LUT4s:     53432/83640    63%
Info:         logic LUTs:  27504/83640    32%
Info:         carry LUTs:  25928/83640    30%
Info: 	        TRELLIS_COMB:   68082/  83640    81%
```

**2. Leaner logic.** The tree compares by borrow. `flow/ooc/drop_unused_cout.py` disconnects the unused carry outputs (3,908 on this netlist, 7,816 TRELLIS_COMB less). The GEM rows of the shift register also keep the OR of each position with the next one, which comes free in the load multiplexer and brings the 5-wide window to one LUT. Each group of eight positions has its own copy of the layer weight. The design routed at 92.1 and 95.8 MHz. The critical path ran from a weight copy through the mask, the pair sum and the quad sum, with two long routes:

```
clk-to-q   0.40   0.40  window[6].local_weight[3].value
routing    0.73   1.13
logic      0.18   1.31  mask LUT
routing    3.83   5.14  (8,71) -> (59,47)
logic      0.64   5.78  pair sum chain
routing    3.36   9.14  (59,47) -> (101,66)
logic      1.72  10.86  quad sum chain, setup
```

A pair sum at a position is read by keys up to the template reach away on both sides, and with the array spread over most of the die that is a route of 3 to 5 ns. The stage held two of them.

**3. Position registers.** The pair sums and the window ORs are registered where they are made, in two copies, one for the keys on the left of the position and one for those on the right. The rank of each key and template is registered next, and the tree is registered once, after level 2. Seed 1 routed at 133.7 MHz. Seed 2 had 141,791 arcs open after 38 minutes of routing and was stopped. The critical path now held one long route, but it ran from the mask to the pair sum, because nextpnr packs the copy register with the carry chain that drives it and places both near the readers:

```
clk-to-q   0.40   0.40  strip
routing    1.06   1.46  strip[807]
logic      0.18   1.64  window OR
routing    0.19   1.82
logic      0.18   2.00  mask
routing    4.67   6.68  (62,43) -> (22,59)
logic      0.68   7.36  pair sum chain
routing    0.12   7.48  sum_right, setup
Info: 1.44 ns logic, 6.04 ns routing
```

**4. Masked weights in the register.** The masked weights were registered in two copies, and the pair sums moved after the register, to let the long route end in a single LUT. yosys then folded the pair sums of keys with one reader into the multi-operand adder of the rank, so the stage after the register held a chain, three LUT levels and a chain behind a long route, and both seeds were slower (108.1 and 105.6 MHz).

**5. One LUT for the mask.** Attempt 3 again, with the raw image rows in the position registers in place of the window ORs. The window OR for the layer count is done after the register, so the mask before the long route is a single LUT instead of the window OR and the AND. Seed 1 routed at 134.2 MHz. Seed 2 had not finished routing when this record was written.

## Critical path at the end

Attempt 5, seed 1. The long route now starts after a single LUT, but the
rank stage behind it still holds three LUT levels:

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
Info: 1.12 ns logic, 6.34 ns routing
```

## Resources

The specification's estimate of the array (Derivations, section Resources) is 41,343 LUTs: 1,280 for the shift register, 675 for the window ORs, 688 scorers of 35 LUTs and 43 trees of 356. The requirement's line for template scoring is 26,000. The final array takes 57,255 TRELLIS_COMB with 16 templates, 16,000 more than the estimate and more than twice the requirement's line. The estimate counts each carry-chain cell as one LUT and leaves out the shared pair sums and the one feed-in cell that nextpnr adds to every carry chain (2,532 chains here), and the layer count alone costs about 11 LUTs per scorer.

| Part | LUT4 | CCU2C | TRELLIS_COMB after packing |
|---|---|---|---|
| Array, 16 templates | 31,751 | 10,219 | 57,255 |
| Array, 16 templates, without the carry-output step | | | about 62,300 |

With the other units at the specification's figures, the design comes to about 79,000 LUTs (94%), well over the 80% line, so the array needs more sharing before the whole design can be placed. The 17-template table was synthesized and simulated but not placed: with the structure of attempt 2 it packed to 57,940 TRELLIS_COMB and 22,869 TRELLIS_FF, 3,068 more than with 16.

The carry-output step is part of `flow/ooc/run.sh` only. The whole-design flow does not have it yet, and without it every carry chain costs two more TRELLIS_COMB.

## Not met and not checked

- 160 MHz is not met. Every attempt's critical path holds one or two routes of 3.3 to 4.7 ns that carry a position's data to keys up to 14 positions away, and the stages before and after it already hold a LUT and one or two carry chains. A stage of its own for that route would fit, but the five cycles of the interface are all used.
- Only seed 1 of attempts 3 and 5 and both seeds of attempts 2 and 4 finished routing. Seeds that stopped are listed with their placement estimate.
- In-context timing is not checked. The input path from `triad_image` to the shift register carries `image_valid` to about 1,600 load multiplexers, and the image arrives from both sides of the die.
- The tree stages were never the critical path, so their own margin is not known from these runs.
- Function was checked with a throw-away testbench against a Python model of the specification's rank and tie rules, on 300 random crossings of 129 keys, with 16 and with 17 templates, before each run.
