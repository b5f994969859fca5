# First full-size place and route

The whole design of commit 07c6b80 was synthesized with `flow/synth.tcl`
(yosys 0.69, `synth_ecp5 -nowidelut`) and placed and routed with
nextpnr-ecp5 0.11.1 on the frozen constraints, `--placer static`, no
allow-fail or allow-unconstrained option. Seeds 1 and 2 ran with the default
router (router1) through `flow/pnr_seeds.sh`. Seed 3 ran by hand with
`--router router2`, after router1 was seen to stall. The JTAG register
bridge was already in this commit, so the weights and tables are live and
synthesis keeps them.

## Utilisation

```
Info:     Total LUT4s:     66518/83640    79%
Info:      Total DFFs:     31012/83640    37%
Info: 	          TRELLIS_IO:     164/    365    44%
Info: 	                DCCA:       5/     56     8%
Info: 	              DP16KD:      70/    208    33%
Info: 	             EHXPLLL:       3/      4    75%
```

The three PLLs were placed at the sites of the I/O ring (`X1/Y4/EHXPLL_UL`,
`X125/Y4/EHXPLL_UR`, `X2/Y94/EHXPLL_LL`), and both edge clocks were promoted
to their bank edge clocks. The 79% of LUT4 is above the specification's
budget of 64,000 (77%), and the later RTL of commit 96c1eb9 packs to 69,315
(82%), with 81,005 of 83,640 logic cells (96%) once the carry halves are
counted.

## Placement

| Seed | Router | Placement | clk120 after placement | Worst slack |
|---|---|---|---|---|
| 1 | router1 | 2,545 s | 57.87 MHz | -8.96 ns |
| 2 | router1 | 1,957 s | 60.43 MHz | |
| 3 | router2 | 2,182 s | 57.44 MHz | |

```
Info: Max frequency for clock         '$glbnet$host_bridge.jtck': 164.12 MHz (PASS at 12.00 MHz)
Info: Max frequency for clock '$glbnet$phy_clk125$TRELLIS_IO_IN': 204.21 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$sclk_right': 141.88 MHz (PASS at 120.25 MHz)
Info: Max frequency for clock                '$glbnet$sclk_left': 158.78 MHz (PASS at 120.25 MHz)
Info: Max frequency for clock                            'clk40': 128.01 MHz (PASS at 40.08 MHz)
Info: Max frequency for clock                   '$glbnet$clk120': 57.87 MHz (FAIL at 120.25 MHz)
```

The placement estimates of the crossings (seed 1) are all shorter than the
bounds of "Clocks and resets", section List of crossings. They are estimates
before routing and do not stand as the routed bound:

```
Info: Max delay posedge $glbnet$sclk_left        -> posedge $glbnet$clk120                  : 4.28 ns
Info: Max delay posedge $glbnet$sclk_right       -> posedge $glbnet$clk120                  : 3.31 ns
Info: Max delay posedge $glbnet$clk120           -> posedge $glbnet$sclk_left               : 7.07 ns
Info: Max delay posedge $glbnet$clk120           -> posedge $glbnet$sclk_right              : 5.95 ns
Info: Max delay posedge $glbnet$host_bridge.jtck -> posedge $glbnet$clk120                  : 3.62 ns
Info: Max delay negedge clk40                    -> posedge $glbnet$clk120                  : 1.07 ns
```

## Routing

None of the three seeds had finished routing when this record was written,
and the runs were stopped there. nextpnr writes its placed netlist only at
the end, so there is no routed timing report, no crossing bound from routed
delays, no bitstream and no placement picture of this run.

| Seed | Router | Arcs | Last report read |
|---|---|---|---|
| 1 | router1 | 256,027 | 124,666 arcs still to route after 4,253 s of routing |
| 2 | router1 | 256,038 | 114,095 arcs still to route after 4,812 s of routing |
| 3 | router2 | 256,038 | 17,817 overused wires at iteration 27, up from 6,672 at iteration 11 |

```
Info:     324000 |    68529     252476 |  236   711 |    124666|       3.42    4252.71|
Info:     iter=27 wires=1192658 overused=17817 overuse=18095 archfail=NA
```

## Cause and next steps

The clk120 estimate of 58 MHz after placement is half the target. The
out-of-context runs already showed the trigger path short of its 160 MHz goal
(`runs/ooc_select`: candidate selection and lookup at 109 to 113 MHz), and at
full size the array and the selection spread over most of the die, so their
wide compare trees take long routes. With 79% of the LUT4 used, router1 keeps
ripping up the same congested region. The next run needs the re-timed
selection and lookup, the array's own out-of-context result, and more
sharing in the array to bring the LUT4 count back under 80%, before the
routers are compared again on one netlist.
