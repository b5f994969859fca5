# Model study: efficiency, fakes, split tracks and third-key losses

We ran the bit-exact model on generated events with threshold 4 layers (the reset value when the study was run), stretch 3, every weight 1, and the sixteen default templates and lookup tables. The tables below are the program's own output, copied unchanged. The run is deterministic, and the same command gives the same figures.

```
make -C model study
```

This builds `study` and runs `study --seed 1 --crossings 240000 --scan-crossings 40000` in the build folder. It took 17 s on one core.

## Generator settings

Every scan uses Gaussian scattering of 0.3 half-strips per layer, a layer efficiency of 0.95 for both cathode and GEM layers, and track positions between half-strips 16 and 112 (0 to 128 in the last scan). Tracks are matched to primitives within 2 keys, from the crossing in which their on-time triads decode to four crossings later. A primitive with no track in that reach is a fake.

| Scan | Tracks | Slopes | Background | Late layers |
|---|---|---|---|---|
| Efficiency against slope | one every 8 crossings | -4.75 to +4.75 | none | none |
| Fake rate | 0.1 per crossing | -3.5 to +3.5 | 0 to 4 hits per layer per crossing, GEM clusters at a quarter of that per GEM layer | none |
| Split tracks | one every 8 crossings | -3.5 to +3.5 | none | 0.05 to 0.3 of cathode layers |
| Third-key losses | 0.5 to 4 per crossing | -3.5 to +3.5 | 0.5 hits per layer per crossing | none |

## Efficiency against slope

| Slope (half-strips per layer) | Tracks | Found | Efficiency | Mean layer count | Bend RMS error | Fired twice |
|---|---|---|---|---|---|---|
| -4.75 to -4.25 | 1577 | 1446 | 91.7% | 4.72 | 0.51 | 1 |
| -4.25 to -3.75 | 1561 | 1561 | 100.0% | 6.97 | 0.14 | 0 |
| -3.75 to -3.25 | 1610 | 1609 | 99.9% | 7.53 | 0.11 | 0 |
| -3.25 to -2.75 | 1660 | 1660 | 100.0% | 7.58 | 0.11 | 0 |
| -2.75 to -2.25 | 1579 | 1579 | 100.0% | 7.55 | 0.11 | 0 |
| -2.25 to -1.75 | 1586 | 1586 | 100.0% | 7.58 | 0.11 | 0 |
| -1.75 to -1.25 | 1580 | 1580 | 100.0% | 7.57 | 0.11 | 0 |
| -1.25 to -0.75 | 1597 | 1597 | 100.0% | 7.56 | 0.12 | 0 |
| -0.75 to -0.25 | 1548 | 1548 | 100.0% | 7.57 | 0.11 | 0 |
| -0.25 to +0.25 | 1552 | 1552 | 100.0% | 7.56 | 0.11 | 0 |
| +0.25 to +0.75 | 1548 | 1547 | 99.9% | 7.53 | 0.11 | 0 |
| +0.75 to +1.25 | 1555 | 1555 | 100.0% | 7.59 | 0.11 | 0 |
| +1.25 to +1.75 | 1582 | 1582 | 100.0% | 7.52 | 0.11 | 0 |
| +1.75 to +2.25 | 1593 | 1593 | 100.0% | 7.57 | 0.11 | 0 |
| +2.25 to +2.75 | 1548 | 1548 | 100.0% | 7.53 | 0.11 | 0 |
| +2.75 to +3.25 | 1574 | 1574 | 100.0% | 7.58 | 0.11 | 0 |
| +3.25 to +3.75 | 1564 | 1564 | 100.0% | 7.56 | 0.11 | 0 |
| +3.75 to +4.25 | 1576 | 1576 | 100.0% | 7.62 | 0.20 | 0 |
| +4.25 to +4.75 | 1610 | 1603 | 99.6% | 6.71 | 0.64 | 3 |

The efficiency is flat at 99.9% or better over the whole template range. The sixteen templates end at +4 and -3.5, and the table shows that asymmetry. In the -4 bin the mean layer count is 6.97 against 7.62 in the +4 bin, and beyond -4.25 the efficiency falls to 91.7%, while beyond +4.25 it stays at 99.6%. The seventeenth template (-4) closes this gap. The bend from the default tables is good to 0.11 half-strips per layer inside the range. In the +4 bin the error grows to 0.20 because the 6-bit bend field stops at +3.875.

## Fake rate against background density

| Background hits per layer per crossing | Tracks | Efficiency, threshold 4 | Fakes, threshold 4 | Fakes per 1,000 crossings, threshold 4 | Efficiency, threshold 5 | Fakes, threshold 5 | Fakes per 1,000 crossings, threshold 5 |
|---|---|---|---|---|---|---|---|
| 0.00 | 3975 | 98.6% | 445 | 11.1 | 98.4% | 20 | 0.5 |
| 0.25 | 4025 | 98.4% | 1095 | 27.4 | 98.3% | 96 | 2.4 |
| 0.50 | 4011 | 98.6% | 2196 | 54.9 | 98.6% | 273 | 6.8 |
| 1.00 | 3991 | 97.7% | 8186 | 204.7 | 98.2% | 968 | 24.2 |
| 2.00 | 3934 | 94.7% | 38220 | 955.5 | 97.2% | 6385 | 159.6 |
| 4.00 | 4077 | 90.2% | 74551 | 1863.8 | 91.9% | 41879 | 1047.0 |

Fakes without background at threshold 4: 445, of which 427 have a layer count of 4 and 435 the GEM match bit.

| Nearest track | 3 keys | 4 keys | 5 keys | 6 keys or more |
|---|---|---|---|---|
| Fakes | 70 | 299 | 45 | 31 |

At the reset threshold of 4 layers, a single track makes fakes even without background. Almost all of them have count 4 with the GEM match bit, 3 to 5 keys from the track. They are a bent template at a neighbouring key that collects both GEM layers, whose windows are 5 wide, and two cathode layers of the track. The ghost reach of 2 keys does not cover them. At threshold 5 the same events give 0.5 fakes per 1,000 crossings instead of 11.1, and the efficiency stays within 0.2%. Because of this run the reset value of the threshold became 5. The tables above were not rerun with it; the fake-rate scan shows both thresholds.

Background raises the fake rate steeply, because a stretch of 3 keeps three crossings of background in each layer. The efficiency is 98.6% even at zero background. The missed tracks that we looked at overlap another track in key and time, so they fall into its dead zone or lose hits on a distrip that is still sending the other track's triad.

## Tracks split over two crossings

| Late fraction per layer | Tracks | Split | Fired with partial count | Share of split | Share of all | Fired twice | Not found |
|---|---|---|---|---|---|---|---|
| 0.05 | 5000 | 1319 | 1317 | 99.8% | 26.3% | 0 | 1 |
| 0.10 | 5000 | 2257 | 2248 | 99.6% | 45.0% | 0 | 5 |
| 0.20 | 5000 | 3582 | 3538 | 98.8% | 70.8% | 3 | 2 |
| 0.30 | 5000 | 4386 | 4243 | 96.7% | 84.9% | 3 | 8 |

Tracks that fired twice (d is the crossing in which the on-time triads decode):

- late fraction 0.20, track key 94, late layer mask 0x3c: key 92 (count 4) in crossing d+0, key 95 (count 6) in crossing d+1
- late fraction 0.20, track key 65, late layer mask 0x1c: key 63 (count 4) in crossing d+0, key 66 (count 5) in crossing d+1
- late fraction 0.20, track key 68, late layer mask 0x18: key 69 (count 5) in crossing d+0, key 66 (count 4) in crossing d+0
- late fraction 0.30, track key 28, late layer mask 0x3c: key 26 (count 4) in crossing d+0, key 29 (count 6) in crossing d+1
- late fraction 0.30, track key 44, late layer mask 0x18: key 45 (count 5) in crossing d+0, key 42 (count 4) in crossing d+0
- late fraction 0.30, track key 28, late layer mask 0x3c: key 26 (count 4) in crossing d+0, key 29 (count 6) in crossing d+1

A split track almost always fires in its first crossing with the count of its on-time layers, because those layers and the two GEM layers usually reach the threshold. Its late layers never raise the count of the primitive. The dead zone stops a second primitive in most cases. There are two exceptions:

- When the key layer and most layers after it are late (masks 0x1c and 0x3c), the on-time key is set by layers 0 and 1 and the GEM layers and lies 2 keys from the track. The late layers then make a key 3 keys further on the best one, which is outside the dead zone, so the track fires again one crossing later.
- Two fires in the same crossing, 3 keys apart, one of them with count 4, look like the fakes of the previous section that happen to fall within 2 keys of the track.

## Third-key losses at the merge

| Tracks per crossing | Crossings | Efficiency | Primitives | Merge removals | Third-key cases | Sends lost | Sends lost per 1,000 crossings |
|---|---|---|---|---|---|---|---|
| 0.5 | 40000 | 93.9% | 25268 | 18416 | 1177 | 860 | 21.50 |
| 1.0 | 40000 | 87.5% | 44223 | 32601 | 4225 | 2260 | 56.50 |
| 2.0 | 40000 | 73.4% | 67795 | 48358 | 12910 | 3721 | 93.03 |
| 4.0 | 40000 | 47.0% | 79483 | 50079 | 26775 | 2623 | 65.58 |

Merge removals are frequent. A track is still in the image in the crossing after it fires, so its key usually wins its slice again and is then dropped at the merge. A third-key case needs a third candidate in that slice in that crossing. "Sends lost" counts the keys that a single-step selection would have sent and the two-step selection did not. Such a key can still be sent in a later crossing while its hits are held, so this is an upper bound on tracks lost for this reason. At 0.5 tracks per crossing, 860 sends are lost in 40,000 crossings. At high rates the limit of two primitives per crossing dominates the inefficiency.

## Not covered

- The model has not yet been compared with the RTL. These figures rest on the model's reading of the format note alone.
- The background is uniform and uncorrelated. Neutron-induced clusters and correlated hits in neighbouring half-strips were not generated.
- Only stretch 3 and thresholds 4 and 5 were run, with all weights set to 1.
- The GEM clusters of a track sit at one effective layer position, the one used to build the templates.
