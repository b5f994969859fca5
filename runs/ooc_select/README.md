# Out-of-context timing of candidate selection and lookup

We placed and routed `candidate_select` and `lookup` together, out of context, against the 160 MHz out-of-context target. A throw-away wrapper, kept outside the repository, registers every input of the pair, so that the ghost cycle starts from registers as it does behind `pattern_array`. All outputs of the pair go to ports. `primitive_out` is not included because its ODDRX1F cells need pins. The flow is the project's own synthesis setting and two seeds run side by side:

```
yosys -p "read_verilog -DSYNTHESIS -Irtl -Irtl/generated rtl/candidate_select.v rtl/lookup.v ooc_select.v;
          hierarchy -check -top ooc_select; synth_ecp5 -top ooc_select -nowidelut -json ooc.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json ooc.json --out-of-context --freq 160 \
  --placer static --seed 1 --report report1.json --detailed-timing-report
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.1. Synthesis of the pair took 171 s.

## Result

Neither seed meets 160 MHz, and neither reaches 120 MHz out of context.

| Seed | Fmax | Endpoints over 8.0 ns | Endpoints over 6.0 ns | Place and route |
|---|---|---|---|---|
| 1 | 109.35 MHz | 94 | 1,428 | 144 s, 676 MB |
| 2 | 110.39 MHz | 53 | 1,535 | 159 s, 677 MB |

The slowest register groups are the same on both seeds and lie within 1 ns of each other:

| Group | Worst arrival, seed 1 | Stage |
|---|---|---|
| `single_valid` | 9.15 ns | ghost cycle, dead mask of the group of three |
| `best_first`, `best_second` | 9.01 ns | best two of the slice with columns 41 and 42 |
| address rebuild, first cycle | 8.94 ns | template offset, add, first three index bits |
| `group_second`, `group_first` | 8.33 ns | block RAM output to the first XOR of four tables |
| `single_key`, `single_template` | 8.21 ns | ghost cycle, groups of three |

```
Info: Max frequency for clock 'clk': 109.35 MHz (FAIL at 160.00 MHz)
Info: 	          TRELLIS_FF:    7594/  83640     9%
Info: 	        TRELLIS_COMB:   12080/  83640    14%
Info: 	              DP16KD:      64/    208    30%
```

Each of these stages is a carry chain and about four LUT levels, and routing is 6.5 to 7.5 ns of every critical path. The schedule gives each step one cycle, and "Derivations" (section Latency) leaves 7.4 ns inside the requirement, less than one cycle, so no stage can be added.

## Resources

Each unit alone, synthesized with the same settings (a CCU2C holds two LUT4):

| Unit | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| `candidate_select` | 5,438 | 835 | 1,282 | 0 |
| `lookup`, 16 templates | 4,354 | 46 | 4,494 | 64 |
| `lookup`, 17 templates | 4,658 | 48 | 4,533 | 68 |

In LUT4 terms `candidate_select` takes 7,108 and `lookup` 4,446, against 4,000 and 800 in "Derivations" (section Resources). Of the lookup, about 3,300 LUT4 are the address rebuild and its slice window (with the rebuild removed, the unit synthesizes to 1,063 LUT4). The delayed image copy is 3,072 of the lookup's flip-flops. The dead state of 128 keys is about 2,100 LUT4 of `candidate_select` (3,314 LUT4 without it).

## Runs

| Run | Change | Seed 1 | Seed 2 | Limiting path |
|---|---|---|---|---|
| 1 | first complete RTL | 84.00 MHz | 87.42 MHz | level C, three-way merge and removal subtractions in one stage |
| 2 | sort rework | 94.08 | 88.82 | slice merge stage (seed 1), address rebuild with an adder per strip bit (seed 2) |
| 3 | no adder per strip bit | 98.03 | 102.71 | block RAM, 16:1 template multiplexer, check |
| 4 | output reset of unread tables, XOR combine | 97.25 | 85.02 | XOR built as a chain |
| 5 | XOR by reduction operators | 103.92 | 101.09 | seven-way sort with dead mask |
| 6 | dead mask in the ghost cycle, table outputs registered, window codes, inputs registered | 106.63 | 111.32 | address rebuild |
| 7 | address rebuild over two cycles | 113.29 | 112.46 | slice sort and ghost cycle |
| 8 | final clean-up | 109.35 | 110.39 | ghost cycle dead mask, slice sort |

Run 1 also showed a MULT18X18D, which came from a part-select index multiplied by a variable (`24*slice_index`). The indexing was rewritten as case statements.

## Causes and fixes

Run 1. The last sort stage merged four lists and the slice's last two columns in two levels of merges, and the removal of keys near the previous crossing's sends took three chained subtractions. One-hot multiplexers written as `if` chains became priority chains, and the "exactly one" tests used a subtraction, so each became a carry chain. The sort was rebuilt as two seven-way compare matrices per slice and one flat three-way merge. The removal is now one subtraction per candidate with the range checked in gates, and the merge of the six slice winners is split over two cycles (slices 0 and 1 first, then slice 2). The "exactly one" tests and one-hot multiplexers are now gates. Keys travel through the sort as absolute keys.

Runs 3 to 5. The table read is NOREG, because yosys maps inferred DP16KD that way, and its clock-to-out is 4.26 ns:

```
Info:   clk-to-q  4.26  4.26 Source tables.table_copy[1].table_template[5].memory.0.1.DOB0
Info:    routing  1.92  6.19 Net tables.table_copy[1].table_template[5].memory.0.1_DOB0[1] (13,46) -> (47,47)
```

Only the table being read keeps its output now, and the others are cleared through the block RAM output reset. The tables are then combined by XOR, which folds into the check. With balanced XOR trees (run 5) the words still arrived at 9.4 to 9.6 ns. The table outputs are therefore registered in groups of four, and the words are completed in the next cycle. `lookup` registers `prim_valid` and the words at T+14, and `primitive_out` drives ODDRX1F straight from its hold registers, so the first half still leaves at T+16. This moves one cycle between the two units and leaves the pin latency unchanged. The schedule in "Design" (section Cycle schedule) and steps 17 and 18 in "Derivations" still show T+13 and three output cycles.

Run 6. The slice 0 dead mask of crossing n+2 had to be formed in the cycle of crossing n's `winners_valid` from a decode of the winner keys (9.1 ns). The merge cycle now also forms the mask of keys 0 to 41 from the pair of slices 0 and 1, the full mask is registered a cycle later, and the counters are written one cycle after that. This let the dead mask move from the sort into the ghost cycle. The window now holds, for every start position, the code of the leftmost hit or the OR of five, so the rebuild selects code bits directly. The wrapper was also changed to register its inputs. Before that, the ghost cycle started at ports and was not timed.

Run 7. The rebuild (template offset, add, 67-way binary multiplexer) ran at 9.4 ns. It now narrows by the low three index bits in its first cycle and picks the group in the second. Slice 2's second cycle falls on `winners_valid`, so its addresses go straight into the table address multiplexer.

Flow settings were tried on run 5 and run 7 and kept as they are:

| Setting | Run | Fmax |
|---|---|---|
| without `-nowidelut` | 5 | 103.72, 102.74 MHz |
| without `-nowidelut` | 7 | 113.58 MHz |
| `--placer heap` | 5 with the dead mask change | 94.01, 94.25 MHz |
| `--placer heap --tmg-ripup` | 7 | 94.72 MHz |
| `--router router2` | 7 | 90.11 MHz |

## Not met and not checked

- The 160 MHz target is not met, and 120 MHz is not met out of context either. Closing 120 MHz needs work taken out of the ghost cycle, the slice sort and the rebuild's first cycle, because the latency leaves no cycle to add.
- The two units are about 6,750 LUT4 above their budget in "Derivations" (section Resources), which would take the design from 64,000 to about 70,750 LUTs (85%).
- Hold timing was not examined, and neither was the full design. `primitive_out` was only simulated, with the project's ODDRX1F model.
- The dead-time bypass assumes a crossing every three cycles, as `pattern_array` delivers. The self-check and the unit testbench both send crossings back to back, with resets only between idle stretches.
