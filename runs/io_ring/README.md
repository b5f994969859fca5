# I/O ring, before the pin plan was committed

Flow: yosys `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package CABGA756 --speed 8 --seed 1`
(default placer), ecppack. The ring is a throw-away top with every port of the
pin plan, the three PLLs (upper-left from the TTC clock, upper-right from
clk40, lower-left from the GEM clock), `ECLKSYNCB` and `CLKDIVF` on both sides,
`DELAYF` and `IDDRX2F` on all 32 lanes, `IDDRX1F` on the 56 GEM pins and the
RGMII inputs, `ODDRX1F` on the 33 output pins and the RGMII outputs, and
`USRMCLK` for the flash clock. Its logic only keeps every cell alive; the
ring itself is not part of the repository.

## What the tools refused, and the fix

| Run | Message | Cause | Fix |
|---|---|---|---|
| 1 | `Assertion failure: ctx->checkBelAvail(bel)` in `placer_static.cc` | static placer with pre-placed I/O cells | default placer for the ring |
| 2 | `Unable to route edge clock source 'eclk_l_raw' to pin 'es_l.ECLKI' using dedicated routing` | 240 MHz was on CLKOS2 of the upper-left PLL | 240 MHz on CLKOP of both PLLs, 120 MHz on CLKOS, 40 MHz on CLKOS2 |
| 3 | `incompatible IO voltages 2V5 and 3V3 on bank 0` | the LPF parser does not expand `[*]` in `IOBUF PORT` | one `IOBUF` line per port |
| 4 | `Trellis limitation: DRIVE can only be set on 3V3 IO pins` | `DRIVE=8` on LVCMOS25 outputs | drive left at default on 2.5 V pins |
| 5 | none | | passes, 0 warnings, 0 errors, bitstream packs |

## Final run, excerpt

```
Info: Promoted 'eclk_l' to bank 7 ECLK0.
Info: Promoted 'eclk_r' to bank 2 ECLK0.
Info: placed PLL 'pll_l' at bel 'X1/Y4/EHXPLL_UL'
Info: placed PLL 'pll_g' at bel 'X2/Y94/EHXPLL_LL'
Info: placed PLL 'pll_r' at bel 'X125/Y4/EHXPLL_UR'
Info: 	          TRELLIS_IO:     164/    365    44%
Info: 	             IOLOGIC:     121/    224    54%
Info: 	            SIOLOGIC:      11/    141     7%
Info: 	             CLKDIVF:       2/      4    50%
Info: 	           ECLKSYNCB:       2/     10    20%
Info: Max frequency for clock                   '$glbnet$sclk_l': 249.94 MHz (PASS at 120.25 MHz)
Info: Max frequency for clock                   '$glbnet$sclk_r': 249.94 MHz (PASS at 120.25 MHz)
Info: Max frequency for clock                     '$glbnet$gclk': 657.89 MHz (PASS at 40.08 MHz)
Info: Max frequency for clock                   '$glbnet$clk120': 154.01 MHz (PASS at 120.25 MHz)
0 warnings, 0 errors
```

Not checked by the ring: signal integrity, the board's VCCIO rails, and the
timing of the real logic. `IDDRX2F.ALIGNWD` is not connected by nextpnr in
`IDDRX2` mode, so word alignment is done in fabric.
