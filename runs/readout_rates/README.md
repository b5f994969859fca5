# Readout at 100 kHz

`make rates` runs the top-level case `rates` in Verilator: 2,000 L1As at
100 kHz on average with random spacing, readout enabled, and every frame's
header and seven rows checked against the lane words driven and the
primitives at the pins. We ran it once on a snapshot of commit 8d9e096 on a
machine shared with six place-and-route runs.

```
NOTE top.rates: rates: 2000 L1As over 19.84 ms, link load 46.1%, largest event buffer occupancy 5
RESULT PASS top.rates checks=55002548 failures=0
- Verilator: $finish at 20ms; walltime 2454.620 s; speed 8.118 us/s
```

No event was lost, and the link load agrees with the 45.8% of
"Derivations", section Readout, within the random spacing. The whole run,
with the testbench build, took 54 minutes. The occupancy is read from 0x305
by the testbench, so a peak between two reads can be missed. The PHY clocks
ran at their default offsets (+80 and -60 ppm), not at the +-100 ppm limits.

## Commit b092804

We started `tools/release_full_length_rates.sh` on a clone of commit
b092804 at the same time as its `make full`, the line coverage and the
gate-level test. After 110 minutes of CPU time (the run above took 41
minutes of wall time) it had printed nothing, and we stopped it. Its
standard output went to a file without line buffering, which holds the
notes back, so how far it got is not known. Commit b092804 already has the
unoptimized test file of commit 709b9cf, the cause of the slow runs found
below; the run was not repeated. No rate figure stands for this commit.

## Commits 1158913 and 943f4a4 (same logic)

We ran the case twice from the repository root under `stdbuf -oL`, so the
notes appear as they are printed: first with the testbench of commit
1158913, then with that of commit 943f4a4, which adds a progress note every
20,000 crossings. Both passed with the same figures as on commit 8d9e096.
The first run gave:

```
NOTE top.rates: rates: 2000 L1As over 19.84 ms, link load 46.1%, largest event buffer occupancy 5
RESULT PASS top.rates checks=55002548 failures=0
- Verilator: $finish at 20ms; walltime 6937.551 s; speed 2.869 us/s
```

The second took 6,665 s (2.986 us/s), part of the time beside a CI run.

The longer run is not particular to this case. top.traffic simulates at
9.4 us/s on commit 8d9e096 and at 2.9 us/s on commit 943f4a4, run side by
side, each built by its own commit's `tests/top/run_top.sh`. Commit 8d9e096
predates commit 709b9cf, which compiles the main test sequence without
optimization, so that is the first candidate. We started a build of the
current testbench with it optimized and stopped it before it finished.

## Commit b7fbb02 (same logic)

The cause is the file compiled at -O0. Verilator had put the 32 lane
serializers and the other small processes of the testbench into the file
of the main sequence, so the processes with the most events ran
unoptimized. Commit b7fbb02 splits them into files of their own, compiled
at -O2 (`tests/top/run_top.sh`). top.traffic, built from the same sources,
ran at 3.1 us/s with the old split, 5.8 to 6.7 us/s with the new one and
6.8 us/s with every file at -O2 (a 15-minute compile). We did not look into
the rest of the difference to the 9.4 us/s of commit 8d9e096.

The rate case, run from the repository root under `stdbuf -oL`, for its
first 20 minutes beside a CI run:

```
NOTE top.rates: rates: 2000 L1As over 19.84 ms, link load 46.1%, largest event buffer occupancy 5
RESULT PASS top.rates checks=55002548 failures=0
- Verilator: $finish at 20ms; walltime 3306.852 s; speed 6.020 us/s
```
