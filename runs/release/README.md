# Release 4.1 run

`make release` ran from a clean clone of commit `32e9e85` with an empty home
folder from 20:59 and finished every step inside the machine's memory and
disk, in 6,818 s. The largest single process took 4.03 GB (`netlist-smoke`),
and the plan held at most 21.9 GB and 15 cores at once. It ended with "NOT MET" on the timing bars: the
committed seed of the run, seed 1, missed `core_clk` on grade 7 and did not
route on grade 8. Every other check passed. An earlier start at `c98fbc2`
was stopped by hand after 6 minutes, when `four-state` failed to build
(Icarus takes no `'{default: 0}` initializer on the new counter-check mask
of the testbench), and the fix is `32e9e85`.

Steps, each under `/usr/bin/time -v` (largest process) with the sum of the
step's processes sampled every few seconds:

| Step | Result | Wall time (s) | Largest process (GB) | Step sampled (GB) | Planned (GB) | Cores |
|---|---|---:|---:|---:|---:|---:|
| sim-training | passed | 4079 | 0.72 | 1.41 | 1.4 | 7 |
| synth | passed | 371 | 1.62 | 1.65 | 2.0 | 1 |
| pnr-g8-s1 | TIMED OUT (judged by the timing bar) | 5400 | - | 2.18 | 2.5 | 1 |
| pnr-g8-s2 | passed | 1746 | 2.20 | 2.18 | 2.5 | 1 |
| pnr-g8-s3 | passed | 1707 | 2.24 | 2.20 | 2.5 | 1 |
| pnr-g8-s4 | FAILED (judged by the timing bar) | 1905 | 2.21 | 2.18 | 2.5 | 1 |
| pnr-g7-s1 | FAILED (judged by the timing bar) | 1772 | 2.21 | 2.18 | 2.5 | 1 |
| pnr-g7-s2 | passed | 1908 | 2.21 | 2.18 | 2.5 | 1 |
| pnr-g7-s3 | FAILED (judged by the timing bar) | 1818 | 2.24 | 2.20 | 2.5 | 1 |
| pnr-g7-s4 | passed | 1578 | 2.24 | 2.20 | 2.5 | 1 |
| fold-equivalence | passed | 1046 | 1.05 | 1.07 | 3.0 | 1 |
| synth-units | passed | 389 | 0.99 | 1.02 | 2.5 | 1 |
| model | passed | 168 | 0.32 | 0.29 | 2.0 | 2 |
| four-state | passed | 273 | 0.54 | 0.55 | 1.5 | 1 |
| netlist-smoke | passed | 616 | 4.03 | 5.71 | 6.0 | 4 |
| full-length | passed | 359 | 0.95 | 1.82 | 3.0 | 4 |
| bit-g8 | FAILED | 1 | 0.00 | - | 1.5 | 1 |
| crossings-g8 | FAILED | 1 | 0.02 | - | 1.5 | 1 |
| io-budget-g8 | FAILED | 1 | 0.02 | - | 1.5 | 1 |
| reset-reach-g8 | FAILED | 1 | 0.01 | - | 1.5 | 1 |
| bit-g7 | passed | 7 | 0.35 | 0.38 | 1.5 | 1 |
| crossings-g7 | passed | 27 | 0.93 | 0.93 | 1.5 | 1 |
| io-budget-g7 | passed | 7 | 0.76 | 0.60 | 1.5 | 1 |
| reset-reach-g7 | passed | 7 | 0.76 | 0.64 | 1.5 | 1 |
| pnr-summaries | FAILED (judged by the timing bar) | 1 | 0.01 | - | 0.5 | 1 |
| mutants-release | passed | 217 | 0.65 | 3.98 | 4.0 | 6 |
| ci | passed | 1025 | 1.31 | 6.39 | 12.0 | 15 |
| clean | passed | 7 | 0.02 | 0.02 | 0.2 | 1 |

The training step ran `train_offsets`, `train_duty`, `train_interrupt`,
`train_centred`, `train_ber`, `train_core_reset` (3,531 to 3,932 s each,
17.0 to 18.8 ms simulated), `train_4096` (1,795 s) and `driver_counters`
(210 s), and every case passed: every target inside its window, every rule
as expected, the bus bit-exact after training with magnitudes, and
`train_centred` with dead lane 10 listed in `untrained` and its subcarrier
committed. CI inside the release passed in 1,025 s with five coverage jobs
and two planted rows at a time: 47 cases with 99.7% line coverage
(`host_pins` 299 s), 91 host tests, 597 model and script tests, 23 of 23
planted rows caught and m023 run as a listed miss. The release rows m009
and m011 were caught with a passing baseline. Fold equivalence proved
84,858 of 84,858 points. The grade 8 routed checks and bitstream failed
only because seed 1 left no routed design.

Place and route, every seed of both grades on one netlist (MHz, misses in
bold). Grade 8 seed 1 was still routing with about 990 overused wires after
8,000 iterations when its 90-minute time-out stopped it.

| Clock | Target | g7 s1 | g7 s2 | g7 s3 | g7 s4 | g8 s1 | g8 s2 | g8 s3 | g8 s4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `core_clk` | 130.01 | **125.20** | 135.01 | 143.25 | 132.91 | - | 147.89 | 163.59 | **124.56** |
| `link_clk[0]` | 125.03 | 129.75 | 138.91 | 166.72 | 150.49 | - | 149.19 | 186.95 | 167.59 |
| `link_clk[1]` | 125.03 | 139.43 | 154.42 | 170.85 | 152.21 | - | 170.71 | 172.50 | 155.96 |
| `link_clk[2]` | 125.03 | 137.40 | 155.45 | **123.76** | 149.43 | - | 171.35 | 161.89 | **116.78** |
| `link_clk[3]` | 125.03 | 134.46 | 153.61 | 146.35 | 140.96 | - | 191.42 | 178.70 | 165.70 |
| `out_clk` | 140.02 | 149.43 | 189.11 | 179.21 | 175.22 | - | 179.12 | 199.56 | 200.76 |

Hold violations reported by nextpnr: 0 on every routed seed.

Cause. The tracker restructure that gave the link subcarrier its third of
margin out of context added about 300 LUT4 and 370 flip-flops per
subcarrier, so the image now takes 35,282 LUT4 and 60,343 flip-flops, and
the static placer starts with its flip-flop group at 72.15% against its
70% target. The four failing paths are single long routes across the
device, not logic depth: the link configuration reset of subcarrier 2 from
(27,25) to a trim flip-flop next to its pins at (119,79), 7.26 ns of routing
on grade 7 seed 3; the link reset of subcarrier 2, 6.32 ns on grade 8 seed
4; and the synchronized `active` level of subcarrier 3's skew buffer into
its core logic, 4.30 ns (grade 7 seed 1) and 5.71 ns (grade 8 seed 4). The
fix for the next release is a reset copy placed beside each subcarrier's
trim flip-flops, as the link reset request already has, and a register on
the core side of the `active` level, then the four seeds again.

Seed 2 meets every clock with no hold violation on both grades (grade 7
also on seed 4, grade 8 also on seed 3), so seed 2 is now the committed
seed. Its bitstreams and routed checks were made after the run, from the
routed designs of this run copied before its clean-up, in a clone of
`32e9e85`: `make bit crossings io-budget reset-reach` with `SEED=2` passed
on both grades, 386 crossings within their bounds, smallest margins 1.281 ns
(grade 7) and 1.403 ns (grade 8), both on `CFLAG` settling, and 23 I/O
budget margins positive. Bitstream SHA-256, seed 2: grade 7
`d539fbfc83f02e5364a7560b6f2c49c10f06c95f5b94bdf64fa28e0d1d60e5d2`, grade 8
`c1ed658785244b728004694aa411f8390306ed88ca04d71cf23bef8abd01fc98`.
Placement pictures `release41_g7_s2.png` and `release41_g8_s2.png`. The
run itself packed grade 7 seed 1 (SHA-256
`c4fc31bb28ca596b2d26d7ac66dd7f3230a2be7254d7d4e6440dcbaa7fae2456`), which
misses `core_clk`, and no grade 8 bitstream.

| Tool | Version |
|---|---|
| Yosys | 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | 0.11.1 |
| Trellis (ecppack) | 1.4-12-ge821bcb |
| Verilator | 5.046 |

# Release plan

`make release` runs its steps side by side from the plan in
`flow/release_plan.py`. Each step states the cores, memory and disk it
needs, and the plan starts the steps in the order of the table below
whenever the step's own inputs are done and it fits within 15 cores and
32 GB. The machine has 48 GB, and other work on it takes about 12 GB, so
32 GB leaves about 4 GB of headroom. The training cases and the
place-and-route runs are the long poles, so they start first. CI runs its
own chains side by side and fills the machine by itself, so it runs alone,
with five coverage jobs and two planted rows at a time (six and three in a
plain `make ci`) to keep its chains near 15 cores. `RELEASE_PLAN_ONLY=1 make
release` prints the plan with its start times and stops.

| Step | Cores | Memory (GB) | Disk (GB) | Start, end (min) | Basis |
|---|---:|---:|---:|---|---|
| `sim-training` | 7 | 1.4 | 0.40 | 0, 77 | Measured: build 0.65 GB, 13 MB a case, 68 to 72 min a case side by side |
| `synth` | 1 | 2.0 | 0.15 | 0, 8 | Measured: 1.49 to 1.61 GB, 383 to 413 s, 106 MB |
| `pnr-run`, grades 8 and 7, seeds 1 to 4 | 1 each | 2.5 each | 0.35 each | 8, 44 (seven runs), 30, 65 (the eighth) | Measured: 2.18 GB, 25 to 45 min, 337 MB |
| `fold-equivalence` | 1 | 3.0 | 0.50 | 0, 30 | Measured: 2.2 GB, 25 to 53 min. Disk estimated |
| `synth-units` | 1 | 2.5 | 0.20 | 0, 11 | Time measured (372 to 648 s), memory and disk estimated |
| `model` | 2 | 2.0 | 0.05 | 0, 3 | Time and disk measured, memory estimated |
| `four-state` | 1 | 1.5 | 0.10 | 0, 6 | Time and disk measured, memory estimated |
| `netlist-smoke` | 4 | 6.0 | 0.60 | 45, 57 | Measured: 3.93 GB in `verilator_bin`, 5.0 GB in all with 3 jobs, 293 to 707 s, 560 MB |
| `full-length` | 4 | 3.0 | 0.30 | 3, 9 | Time measured (296 to 309 s), memory and disk estimated |
| `bit`, `crossings`, `io-budget`, `reset-reach`, each grade | 1 each | 1.5 each | 0.05 each | 43, 45 | Measured: 0.34 to 0.88 GB, 6 to 30 s |
| `pnr-summaries` | 1 | 0.5 | 0.01 | 65, 66 | Estimated |
| `mutants-release` | 6 | 4.0 | 1.00 | 57, 69 | Measured: 0.65 GB a build, 190 MB a row, 832 s under load |
| `ci` | 15 | 12.0 | 4.00 | 77, 97 | Time (827 s alone) and disk measured, memory estimated |
| Removal of intermediate files | 1 | 0.2 | 0 | 97, 98 | Estimated |

With these figures the plan takes about 98 minutes, uses at most 15 cores
and plans at most 21.9 GB at once, and its steps write 10.5 GB. The times
are those of each step alone, from earlier release records, so the start
times are a guide and not a promise. The number of training jobs follows
the cases of `tests/cases` that hold a `train` or `scan` line, up to seven,
so added cases lengthen `sim-training` in whole rounds of about 72 minutes
and the plan shows it.

The time-outs hold at this load, because no more than 15 cores are busy at
once. `host_pins` took 508 s of its 1,200 s in a CI run, and CI runs alone
here. A training case takes 68 to 72 minutes of its 3 hours, and a
place-and-route run 25 to 45 minutes of the step's 90.

Every step runs under `/usr/bin/time -v` with its own log in
`build/release/logs`. The release record (`build/release/steps.md`, copied
into `summary.md`) gives each step's result, wall time, the peak resident
memory of its largest single process (what `/usr/bin/time` measures), and
the sum over its processes sampled every 2 s. A step that runs past its
time-out is stopped and counts as failed. A step whose input failed is not
run and counts as failed, except after a place-and-route run that missed
timing, which still writes its routed design and is judged by the timing
bars of the release.

At its start the release compares the free disk of the build folder with
1.5 times what the steps write and stops at once when it is short. Each
planted row's copy and build are removed once its verdict is printed, the
baselines at the end of their run. The last step removes the Verilator and
unit builds, `ccache`, object files, the netlists and the routed designs,
SDF and configuration files with their stage stamps, and keeps the logs,
summaries, reports, bitstreams and placement pictures. With a requirement
it cannot meet (`RELEASE_DISK_GB=100000 PACKAGES=check make release`) the
release stops before its first step:

    release plan: STOP, 119.6 GB free on /var/cache/tineola-rel, the release needs 100000.0 GB (as asked in place of the 15.8 GB of the plan)
    release: stopped, not enough free disk

## Memory of the planted-row builds

In the release 4.1 run the kernel stopped eight `cc1plus` processes between
15:04 and 15:14 at 14.1 to 33.8 GB each, while each grew by about 0.1 GB a
second. Alone, a planted-row testbench build peaks at 0.64 GB in its
largest process, about what the `make sim` build takes, so `-Og`, the
output groups and the build jobs are not the cause. The release ran `make
ci`, whose planted rows build their baseline testbench in
`build/mutants/baseline-sim/tb`, beside `make mutants-release`, which built
its own baseline in the same folder at the same time. Two builds into one
folder at once were reproduced here: one compiler of
`Vtb_top_vm_classes_0.cpp` at `-Og` grew to 4.2 GB in 22 s at 0.2 GB a
second and was stopped, while the build alone takes 0.61 GB for that file.
The two builds rewrite the precompiled header that the other's compiler
reads.

Each run of `scripts/plant_bugs.py` now builds in its own folder
(`build/mutants/ci`, `release` or `only`), and `tb/run_cases.py` holds the
Verilator output folder locked while it checks and builds, so a second
build into that folder waits and then reuses the first. Each planted-row
build also runs under an 8 GB address-space limit, so a compiler that runs
away fails its own row, which then counts as not judged, instead of the
machine. A limit of 300 MB is seen to fail the build.

| Build | Largest process (GB) | Wall time (s) |
|---|---:|---:|
| `make sim` testbench at `-Os`, alone | 0.67 | 138 |
| Planted-row testbench at `-Og` through `ccache`, alone | 0.64 | 84 |
| Rows m016 and m021 with their baseline, three builds at once on 3 cores | 0.65 (3.7 summed) | 165 |
| Release 4.1 run, two baselines in one folder beside the other steps | 14.1 to 33.8 when stopped | - |
| Two builds into one folder at once, before the lock | 4.2 after 22 s, growing, stopped | - |
| Two builds into one folder at once, with the lock | 0.61, the second waits and reuses the first | 90 |
| Rows m003 and m021 with their baseline, after the change | 0.65 (2.9 summed) | 120 |

Rows m016 and m020 were caught by `skew_limit` and `walk_range` before the
change, and m003 and m021 by `snapshot` and `walk_range` both before and
after it, as in CI. The tests of `scripts/tests/test_plant_bugs.py` pass.

What was not shown. The six CI rows killed in the 4.1 run (m003, m007,
m008, m016, m020, m021) each built in a folder of its own, so the shared
baseline folder explains the killed baseline of `mutants-release` but not
those rows. They shared `build/ccache` with both baselines, and a build
from a cache filled by the two colliding builds did not run away here. The
reason the compiler grows without bound was not traced into GCC. In the
new plan CI and `mutants-release` never run at once, and the 8 GB limit
keeps any such compiler to its own row.

The scheduler was tested on short steps given as a JSON file
(`flow/release_plan.py run --steps`): the core and memory limits held back
the third of three 2-core steps on a 4-core budget, a failed step left the
step after it not run, a step was stopped at its time-out, a step marked
for the timing bar let the step after it run, and a step holding 0.3 GB
was measured at 0.31 GB. The removal of intermediate files was run on a
small build tree. Synthesis (1.61 GB, 383 s) and `netlist-smoke` (3.93 GB,
629 s on 3 jobs) were run alone for their figures. The whole release, CI
with five coverage jobs and two planted rows, and the release rows were not
run, and the memory of `ci`, `synth-units`, `model`, `four-state` and
`full-length` is estimated.

# Release 4.1, first run

`make release` ran from a clean clone of commit `5672dd7` with an empty home
folder from 14:22 and did not finish. Its own load and then a full disk
stopped it, so release 4.1 has no complete release record.

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 456 | Passed, 33,835 LUT4, 5,507 CCU2C, 58,847 flip-flops, 136 DP16KD, 16 DELAYF |
| `fold-equivalence` (background) | 3,188 | Passed, 83,122 of 83,122 points, 178 of 428 modules changed by the fold and proved equal |
| `synth-units` | 648 | Passed |
| `ci` | 2,795 | Failed. Lint, audit, register map check, driver build and host tests, the four unit testbenches, model tests, isolation and packing passed. `host_pins` timed out at 1,200 s in the coverage run at 26.6 of 29.6 ms (it took 508 s in CI at `4485dfd`), and six planted-bug builds were stopped by the kernel for lack of memory (m003, m007, m008, m016, m020, m021 not judged). The other 17 rows were caught, m024 to m028 among them |
| `mutants-release` (background) | 832 | Failed. m009 (`ber_other_up`) and m011 (`mode_down`) were caught, but the baseline build was stopped for lack of memory, so the verdicts have no passing baseline. m023 had lost its line, which moved into the driver with the procedure |
| `sim-training` (background) | - | Stopped at about 5.5 ms of simulated time when the disk filled |
| `pnr-grades` (8 seeds) | - | Grade 7 seed 3 finished and met every clock with no hold violation. The other seven runs failed to write their results when the disk filled |
| `netlist-smoke`, `four-state`, `full-length`, `model`, bitstreams | - | Not reached |

Cause. The release ran the seven training cases, eight place-and-route runs,
the fold proof and CI side by side on 15 cores and 47 GB. Under that load
the testbench builds of the planted rows, each compiled at `-Og` with
`cc1plus` taking 15 to 35 GB, ran out of memory, and `host_pins` ran at a
third of its usual speed. The disk then filled with the build folders of
earlier runs kept under `/var/cache`, and every process that wrote at that
moment failed. Fix for the next release: run the training cases after the
place-and-route runs rather than beside them, build the planted rows with
fewer jobs, and start from a machine with the old build folders removed.

Grade 7 seed 3 of `5672dd7` (`release41_g7_s3.png`):

| Clock | Target (MHz) | Achieved (MHz) | Setup slack (ns) |
|---|---:|---:|---:|
| `core_clk` | 130.01 | 143.37 | 0.717 |
| `link_clk[0]` | 125.03 | 155.13 | 1.552 |
| `link_clk[1]` | 125.03 | 147.75 | 1.230 |
| `link_clk[2]` | 125.03 | 151.65 | 1.404 |
| `link_clk[3]` | 125.03 | 140.75 | 0.893 |
| `out_clk` | 140.02 | 169.29 | 1.235 |
| `ref_clk` | 25.00 | 114.73 | 31.284 |

Hold violations reported by nextpnr: 0.

After the stop, grade 7 seed 1 and grade 8 seeds 1 and 3 were placed and
routed again from the release clone's netlist, three side by side. All met
every clock with no hold violation (MHz):

| Clock | Target | g7 s1 | g7 s3 | g8 s1 | g8 s3 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 130.01 | 142.07 | 143.37 | 161.21 | 155.28 |
| `link_clk[0]` | 125.03 | 155.47 | 155.13 | 178.19 | 163.80 |
| `link_clk[1]` | 125.03 | 153.21 | 147.75 | 161.73 | 167.45 |
| `link_clk[2]` | 125.03 | 146.43 | 151.65 | 171.70 | 176.52 |
| `link_clk[3]` | 125.03 | 140.23 | 140.75 | 173.37 | 172.00 |
| `out_clk` | 140.02 | 152.65 | 169.29 | 192.60 | 201.94 |

On seed 3 of both grades `make crossings`, `io-budget`, `reset-reach` and
`bit` passed: smallest crossing margins 1.408 ns (grade 7) and 1.604 ns
(grade 8), both on `CFLAG` settling. Bitstream SHA-256: grade 7 seed 3
`f35a9462ae46ed7e14f93457b72f3980ddbd6bb8fac267835f28b5ed2cfb25ab`, grade 8
seed 3 `f6dd2d3ecb29950e2243affe4e6fc4c050ac5b86050c99590d698218778e2da2`
(`release41_g8_s3.png`). Seeds 2 and 4 were not run again.

## Training cases through the driver, run outside the release

The seven training cases ran at `74c1c8c` (the same RTL, testbench and
driver as `5672dd7`, with the case files of the 16 MHz SCLK) outside the
release, six side by side and `train_4096` alone.

| Case | Wall time (s) | Simulated (ms) | Result |
|---|---:|---:|---|
| `train_offsets` | 4,320 | 18.1 | Passed, every target inside its window, 32 frames per subcarrier bit-exact |
| `train_duty` | 4,142 | 17.7 | Passed |
| `train_interrupt` | 4,323 | 18.2 | Passed |
| `train_4096` | 1,897 | 8.2 | Passed, every scanned zone inside its bounds |
| `train_ber` | 4,086 | 17.2 | Failed on the rule check only: lanes 5 and 13 reported the bounded rule where the case expects one zone. Every target lay inside its window, and 65 frames per subcarrier were judged after the training with no other error |
| `train_core_reset` | 4,302 | 18.5 | Failed on the rule check only: lanes 7 and 9 bounded against one zone expected. Every lane voided 2 or 3 readings for the core resets and repeated them, every target inside its window, 65 frames per subcarrier judged with no other error |
| `train_centred` | - | 18.7 when stopped | Failed. Lanes 3, 5, 11 and 15 reported the bounded rule against one zone expected, with their targets inside their windows, and dead lane 10 was reported not trained at target 0. Subcarrier 2 never committed after the training, because the driver's lane resets wrote lane 10's control from its own context, which did not hold the disable bit of the case's setup |

Causes. The model expects the one-zone rule wherever the lane's eye has no
run bounded by read zones, while the driver, as the release 4.0 procedure,
also bounds a run by a zone placed one bit from a read crossing inside the
range, so it reports those lanes as bounded with a target inside the same
window. The expected rule of the model must take placed zones into account,
and the cases must then still cover both rules. The dead-lane fault is in
the driver and is fixed at `3dc3ba9`, which reads the lane controls from the
device when a training starts. Neither fix was run through the RTL before
this record was written.

## Training cases before the second release run

After the rule fixes, the three failing cases and `train_duty` ran through
the RTL at `61a19f2`, four side by side beside other work.

| Case | Wall time (s) | Simulated (ms) | Result |
|---|---:|---:|---|
| `train_centred` | 3,254 | 17.0 | Passed, training returned `TINEOLA_PARTIAL` with dead lane 10 listed, every rule as expected |
| `train_ber` | 3,346 | 17.4 | Passed |
| `train_duty` | 3,416 | 17.9 | Passed |
| `train_core_reset` | 3,435 | 18.4 | Passed |

Cause and fix. At `24fd3ff` the driver stopped bounding a run by a zone
placed one bit from the only crossing, and `train_core_reset` then agreed
with the model, but `train_ber` lanes 5 and 13 and `train_centred` lanes 3
and 5 still reported the bounded rule (a run of the three cases at that
commit). Lanes 13 and 3 had a run above a crossing cut by the low end of
the range, which the driver no longer takes. Lane 5 reads a
change of parity at -7, where the edge without the sign enters its zone
(eye centre +15, duty offset 520 ps), so the driver has a whole crossing
below the run, which the model did not count because no clear tap lies
below it. The model now counts the first clear run as bounded where the
readings below it, with the lane's bit offset, show a whole crossing. The
host test `test_training_case_rules` runs the driver on every training
case's eyes and found both faults in two seconds each.

# Release 4.0 run

`make release` (`flow/release.sh`) ran from a clean clone of commit
`43decc1` with an empty home folder and ended after 4,533 s with "NOT MET
(failed: mutants-release)". Every other check passed. Release 4.0 adds a
DELAYF in front of every IDDRX2F with its trim sequencer and status, the
register map from one source with its C header, the eye training and walk
cases, and the programming guide. `DEVICE_ID` reads `0x7D5E0400`.

The planted rows of the release were stopped by hand after 1,027 s. Rows
m009 and m011 had been caught, but row m023 and the baseline run its case
`train_duty`, which takes about an hour, and `scripts/plant_bugs.py` gave
every check 30 minutes before it calls it undecided, so both would have
failed on the time-out. Commit `a1992f3` gives a row of a training case four
hours, and `make mutants-release` ran again from a clean clone of
`a1992f3` with an empty home folder (section Planted rows of release 4.0
below).

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 341 | Passed, 33,863 LUT4, 5,506 CCU2C, 58,703 flip-flops, 136 DP16KD, 16 DELAYF |
| `ci` (lint, audit, register map check, 42 cases judged in the coverage run, four unit testbenches, model and script tests, isolation, planted bugs) | 1,208 | Passed, 42 of 42 cases, 18 of 18 planted bugs caught |
| `fold-equivalence` (in the background) | 1,520 | Passed, 178 of 428 modules changed by the fold and proved equal, 82,966 of 82,966 points |
| `sim-training` (in the background) | about 3,810 | Passed, `train_duty` 3,752 s, `train_offsets` 3,795 s, `train_interrupt` 3,808 s |
| `mutants-release` (in the background) | 1,027 | Stopped by hand, m009 and m011 caught, m023 not judged (see above) |
| `synth-units` | 442 | Passed |
| `netlist-smoke` | 707 | Passed, `smoke` bit-exact on the synthesized netlist |
| `four-state` | 355 | Passed, no unknown sample after reset |
| `full-length` | 309 | Passed, eight runs, the rates of release 3.1 |
| `model` | 148 | Passed, both Murphi models and both planted faults of the out reset rule |
| `pnr-grades` (8 seeds side by side) | 2,120 | Both bars met, every seed of both grades meets every clock |
| `bit`, `crossings`, `io-budget`, `reset-reach`, grade 8 | 52 | Passed, smallest crossing margin 0.842 ns |
| `bit`, `crossings`, `io-budget`, `reset-reach`, grade 7 | 50 | Passed, smallest crossing margin 0.170 ns, LVDS receive figures marked as assumed |

The machine ran place and route, the fold, the three training cases, the
planted rows and CI at once, with a load average of up to 40 on 15 cores,
so the step times are long. Line coverage over the 42 cases was 99.6%
(1,770 of 1,778 lines, 6 excluded). The training cases ran at 4.7 to 4.8 us
of simulated time a second. In each, every one of the 16 lanes set a target
inside the window that the model derives from its eye, and every
subcarrier then had at least 32 frames judged bit for bit.

| Grade | Seed | Bitstream SHA-256 |
|---|---|---|
| 8 | 1 | `8ec4a954214a0455c9a4c884908ffa4c2327a6cb5e3fdfb3bb6839163a64c888` |
| 7 | 1 | `8f58a9387da79b8c2e9c8c8689e9ad11c6d2e16deaf39ee3ca3e1495ac322478` |

| Tool | Version |
|---|---|
| yosys | Yosys 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | nextpnr-0.11.1 |
| Trellis | ecppack 1.4-12-ge821bcb |
| Verilator | 5.046 2026-02-28 |

The bitstreams were written under `build/bit` and are not kept.

## Place and route of release 4.0

MHz, targets 130.01 (`core_clk`), 125.03 (each `link_clk`), 140.02
(`out_clk`) and 25 (`ref_clk`). nextpnr reported no hold violation on any
seed.

| Grade, seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 7, 1 (committed) | 143.29 | 151.75 | 159.39 | 139.14 | 151.61 | 168.18 | 104.53 | 0.713 | met |
| 7, 2 | 146.89 | 136.84 | 161.13 | 147.06 | 156.81 | 171.35 | 100.19 | 0.690 | met |
| 7, 3 | 144.93 | 148.99 | 154.70 | 146.95 | 154.37 | 149.14 | 101.39 | 0.437 | met |
| 7, 4 | 147.65 | 147.58 | 146.65 | 137.89 | 145.14 | 181.39 | 107.34 | 0.746 | met |
| 8, 1 (committed) | 166.44 | 168.72 | 175.07 | 174.46 | 178.38 | 187.41 | 124.24 | 1.684 | met |
| 8, 2 | 167.03 | 154.23 | 185.98 | 179.57 | 176.06 | 190.11 | 125.96 | 1.514 | met |
| 8, 3 | 160.54 | 172.62 | 174.98 | 167.50 | 178.35 | 193.54 | 109.88 | 1.463 | met |
| 8, 4 | 175.25 | 171.17 | 178.38 | 162.36 | 180.67 | 203.67 | 129.08 | 1.839 | met |

The delay rows of the crossing check on the committed seed:

| Row | Grade 7 | Grade 8 | Bound |
|---|---|---|---|
| Delay control, flip-flop to `LOADN`, `MOVE`, `DIRECTION` | 3.815 ns | 3.329 ns | 7.998 ns |
| Delay flag, `CFLAG` to its first flip-flop | 1.585 ns | 1.418 ns | 7.998 ns |
| Delay flag, settling | 2.981 ns | 2.403 ns | 3.999 ns |
| Delay status, held data | 2.008 ns | 1.591 ns | 15.385 ns |

The I/O cell check found all 16 lanes through a DELAYF loaded with 11 taps,
with its control and flag flip-flops on the lane's `link_clk`, on both
grades. The smallest crossing margin is no longer a delay row: on grade 7
it is the reset request from `ref_clk` into the link reset synchronizers,
7.828 ns against its bound of 7.998 ns, where the smallest margin of release
3.1 was 1.343 ns. The link reset now has nine copies per subcarrier, one
more for each lane's sequencer, which is the likely cause. The route was not
traced further. Placement of the committed seed: `release40_g7_s1.png`
for grade 7 and `release40_g8_s1.png` for grade 8.

## Planted rows of release 4.0

`make mutants-release` ran from a clean clone of commit `a1992f3` with an
empty home folder in 3,627 s, beside the end of the release run and
`.ci/run`, and ended with "2 of 3 planted bugs caught".

| Row | Fault | Case | Verdict | Time (s) |
|---|---|---|---|---:|
| m009 | Successor rule of the lock check off | `ber_other_up` | caught | 182 |
| m011 | No squelch at a `FRAME_LENGTH` change | `mode_down` | caught | 149 |
| m023 | Training on the sign edge only, by the bound at the next zone of the edge without the sign | `train_duty` | escaped | 3,478 |

Row m023 removed the line that lowers the top of an open run to the next
zone of the edge without the sign. In `train_duty` that zone lies above the
top of every lane's open run, so the line never acts there, and each lane
set the same target as in the release run (lane 8 at 83 inside 72 to 88).
The lanes of its subcarrier 2 are told apart instead by a change of rotation
parity without a loss of lock (lane 8 at tap 46), after which the procedure
raises the low end by the assumed widest zone of 12 taps. Commit `0589c13`
lists m023 as missed and adds m024, which plants the fault in that rule: a
parity change is no longer taken as a zone, so the procedure no longer knows
which edge carries the sign.

`python3 scripts/plant_bugs.py run --run release --only m024` then ran from
a clean clone of `0589c13` with an empty home folder. The baseline
`train_duty` passed in 2,937 s, and m024 was caught by `train_duty` in
2,988 s ("1 of 1 planted bugs caught"), so the sign-edge fault is caught in
the testbench procedure of release 4.0. Release 4.1 moves the procedure
into the host driver, and m024 follows its line there, where the host tests
of `make driver-test` catch it in CI.

# Release 3.1 run

`make release` (`flow/release.sh`) ran from a clean clone of commit
`c548788` with an empty home folder, and ended with "every check passed"
after 3,005 s. Release 3.1 keeps the RTL of release 3.0 except the counter
crossing's load enables, which no longer take the reset (`585d393`), and
`DEVICE_ID`, which reads `0x7D5E0301`. It adds six testbench cases at 3e-2
with the shipped settings, four full-length runs at 3e-2, targeted planted
faults, unit testbench cases of the tracker and arbiter rules, the reset
reach check of the routed design and the Murphi models to the release.

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 378 | Passed, 32,906 LUT4, 5,363 CCU2C, 56,729 flip-flops, 136 DP16KD |
| `ci` (lint, audit, 38 cases judged in the coverage run, unit testbenches, model and script tests, isolation, planted bugs) | 794 | Passed, 38 of 38 cases, 14 of 14 planted bugs caught |
| `fold-equivalence` (in the background) | 1,530 | Passed, 158 of 384 modules changed by the fold and proved equal, 79,486 of 79,486 points |
| `synth-units` | 464 | Passed |
| `netlist-smoke` | 681 | Passed, `smoke` bit-exact on the synthesized netlist |
| `four-state` | 163 | Passed, no unknown sample after reset |
| `full-length` | 277 | Passed, eight runs, see below |
| `mutants-release` | 90 | Passed, 2 of 2 planted bugs caught (m009 with the cases at 3e-2, m011) |
| `model` | 146 | Passed, both Murphi models and both planted faults of the out reset rule |
| `pnr-grades` (8 seeds side by side) | 1,997 | Both bars met, every seed of both grades meets every clock |
| `bit`, `crossings`, `io-budget`, `reset-reach`, grade 8 | 38 | Passed, smallest crossing margin 1.658 ns, no `host_rst` copy reaching a load enable |
| `bit`, `crossings`, `io-budget`, `reset-reach`, grade 7 | 40 | Passed, smallest crossing margin 1.343 ns, LVDS receive figures marked as assumed, no `host_rst` copy reaching a load enable |

Line coverage over the 38 cases was 99.5% (1,673 of 1,681 lines, 6
excluded). The six cases at 3e-2 took 50 to 85 s each in the coverage run,
and `host_pins` 425 s, with the place-and-route runs on the same machine.
The mode changes at 3e-2 gave their first frame of the new length 2.60
frames (down to 4,096) and 2.73 to 2.74 frames (up to 6,144) after the
write. The Murphi runs explored 1,038,247 states (message model), 7,210,613
(two faults, safety only) and 924,879 (pipeline). The bitstreams were
written under `build/bit` and are not kept.

## Full-length runs of release 3.1

| Run | Frame length | Links (ppm) | Bit error ratio | Whole frames | Offered (Gb/s) | Measured (Gb/s) | Skew buffer fill high-water | FIFO level high-water | Refused writes | Commits | Squelches |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `full_length_plus200` | 6,144 | +200 | 0 | 16 | 7.9391 | 7.9391 | 619 | 3 | 0 | 4 | 0 |
| `full_length_minus200` | 6,144 | -200 | 0 | 16 | 7.9359 | 7.9359 | 618 | 3 | 0 | 4 | 0 |
| `full_length_ber_plus200` | 6,144 | +200 | 3e-2 | 16 | 7.9391 | 7.9391 | 619 | 3 | 0 | 4 | 0 |
| `full_length_ber_minus200` | 6,144 | -200 | 3e-2 | 15 | 7.9359 | 7.9358 | 618 | 3 | 0 | 4 | 0 |
| `full_length_4096_plus200` | 4,096 | +200 | 0 | 26 | 7.9078 | 7.9078 | 618 | 3 | 0 | 4 | 0 |
| `full_length_4096_minus200` | 4,096 | -200 | 0 | 26 | 7.9047 | 7.9047 | 619 | 3 | 0 | 4 | 0 |
| `full_length_4096_ber_plus200` | 4,096 | +200 | 3e-2 | 25 | 7.9078 | 7.9078 | 618 | 3 | 0 | 4 | 0 |
| `full_length_4096_ber_minus200` | 4,096 | -200 | 3e-2 | 26 | 7.9047 | 7.9047 | 619 | 3 | 0 | 4 | 0 |

Commits and squelches are summed over the four subcarriers, one commit each
and no squelch before the link clocks stop. Every frame was bit-exact and
carried (L - 48) / 4 beats, so no beat was lost or repeated.

## Place and route of release 3.1

MHz, targets 130.01 (`core_clk`), 125.03 (each `link_clk`), 140.02
(`out_clk`) and 25 (`ref_clk`). nextpnr reported no hold violation on any
seed. Seeds 1 and 2 of both grades equal those of run 13 in
`runs/pnr/README.md`, whose netlist has the same RTL.

| Grade, seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 7, 1 (committed) | 141.24 | 147.89 | 139.59 | 137.61 | 146.91 | 178.44 | 108.41 | 0.612 | met |
| 7, 2 | 149.23 | 138.87 | 141.20 | 149.90 | 150.78 | 160.10 | 109.64 | 0.797 | met |
| 7, 3 | 150.04 | 155.69 | 151.06 | 136.39 | 141.48 | 162.73 | 105.88 | 0.666 | met |
| 7, 4 | 151.52 | 155.96 | 143.25 | 147.75 | 141.48 | 167.36 | 106.28 | 0.930 | met |
| 8, 1 (committed) | 170.91 | 158.10 | 169.64 | 177.65 | 168.21 | 209.95 | 135.87 | 1.673 | met |
| 8, 2 | 169.32 | 167.31 | 162.36 | 170.65 | 169.95 | 205.59 | 136.99 | 1.786 | met |
| 8, 3 | 166.31 | 175.50 | 167.67 | 169.89 | 161.32 | 201.25 | 111.01 | 1.679 | met |
| 8, 4 | 169.52 | 172.09 | 172.98 | 174.13 | 165.70 | 210.26 | 129.57 | 1.793 | met |

Grade 7 `core_clk` ranges from 141.24 to 151.52 MHz, against 144.72 to
156.18 MHz in release 3.0. The lowest, seed 1, is set inside the arbiter
(`fresh` into `stage2_valid`, four LUTs, run 13), no longer by a reset
route, and the slowest link clock is `link_clk[2]` of grade 7 seed 3 at
136.39 MHz. Placement of the committed seed: `release31_g7_s1.png` for
grade 7 and `release31_g8_s1.png` for grade 8.

# Release 3.0 run

`make release` (`flow/release.sh`) ran from a clean clone of commit
`c79504a` with an empty home folder. Every release check passed on both
grades and the script ended with "every check passed" after 2,715 s. The
netlist carries the 4,096-symbol mode, and the same netlist serves both
modes.

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 337 | Passed, 32,916 LUT4, 5,363 CCU2C, 56,725 flip-flops, 136 DP16KD |
| `ci` (lint, audit, 32 cases, coverage, unit testbenches, model and script tests, isolation, planted bugs) | 1,155 | Passed, 391 model and script tests, 6 of 6 planted bugs caught |
| `fold-equivalence` (in the background) | 1,272 | Passed, 158 of 384 modules changed by the fold and proved equal, 79,486 of 79,486 points |
| `synth-units` | 372 | Passed |
| `netlist-smoke` | 575 | Passed, `smoke` bit-exact on the synthesized netlist |
| `four-state` | 176 | Passed, no unknown sample after reset |
| `full-length` | 94 | Passed in both modes, see below |
| `pnr-grades` (8 seeds side by side) | 1,666 | Both bars met, every seed of both grades meets every clock |
| `bit`, `crossings`, `io-budget`, grade 8 | 36 | Passed, every crossing within its bound, smallest margin 1.891 ns (settling of `clock_good`) |
| `bit`, `crossings`, `io-budget`, grade 7 | 36 | Passed, smallest crossing margin 1.396 ns (settling of `clock_good`), LVDS receive figures marked as assumed |

Line coverage over the 32 cases was 99.2% (1,668 of 1,681 lines, 6
excluded). The step times are those of steps that ran side by side with the
eight place-and-route runs. The bitstreams were written under `build/bit`
and are not kept.

## Full-length runs

| Run | Frame length | Links (ppm) | Whole frames | Offered (Gb/s) | Measured (Gb/s) | Bus occupancy | Skew buffer fill high-water | FIFO level high-water | Refused writes |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `full_length_4096_plus200` | 4,096 | +200 | 26 | 7.9078 | 7.9078 | 88.26% | 618 | 3 | 0 |
| `full_length_4096_minus200` | 4,096 | -200 | 26 | 7.9047 | 7.9047 | 88.22% | 619 | 3 | 0 |
| `full_length_plus200` | 6,144 | +200 | 16 | 7.9391 | 7.9391 | 88.61% | 619 | 3 | 0 |
| `full_length_minus200` | 6,144 | -200 | 16 | 7.9359 | 7.9359 | 88.57% | 618 | 3 | 0 |

Every frame was bit-exact and every frame carried (L - 48) / 4 beats, so no
beat was lost or repeated. The skew buffer fill is below the 700 words of
the specification in all four runs. Before this release the fill monitor
counted the cycle after a reader's load, when the registered fill is
stale, and showed false high-waters of 1,353 to 1,355 words.

## Place and route

MHz, targets 130.01 (`core_clk`), 125.03 (each `link_clk`), 140.02
(`out_clk`) and 25 (`ref_clk`). nextpnr reported no hold violation on any
seed. The figures equal those of run 12 in `runs/pnr/README.md`, whose
netlist has the same RTL.

| Grade, seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 7, 1 (committed) | 156.18 | 158.13 | 147.34 | 136.30 | 146.46 | 173.22 | 108.18 | 0.661 | met |
| 7, 2 | 145.48 | 146.84 | 148.04 | 150.51 | 144.82 | 173.55 | 117.43 | 0.818 | met |
| 7, 3 | 144.72 | 147.43 | 148.54 | 141.84 | 148.90 | 183.22 | 116.17 | 0.782 | met |
| 7, 4 | 152.18 | 150.06 | 148.02 | 161.29 | 143.84 | 166.00 | 117.04 | 1.046 | met |
| 8, 1 (committed) | 166.14 | 176.83 | 171.73 | 165.23 | 155.26 | 199.92 | 125.14 | 1.557 | met |
| 8, 2 | 168.78 | 169.84 | 168.78 | 162.13 | 170.24 | 183.92 | 125.66 | 1.705 | met |
| 8, 3 | 170.65 | 169.35 | 171.14 | 182.32 | 167.08 | 212.04 | 124.66 | 1.832 | met |
| 8, 4 | 170.71 | 180.70 | 171.26 | 187.72 | 166.78 | 206.23 | 123.53 | 1.834 | met |

Placement of the committed seed: `release3_g8_s1.png` for grade 8, and
`runs/pnr/run12_g7_s1.png` for grade 7, which is the same placement.

## Statistics of both modes

The acquisition, relock, outage and locked-run statistics at 3e-2 with the
successor rule are those of `runs/statistics/README.md` (statistics code of
`b811691`, with `--successor`). The statistics code has since gained only
the run of a line in the other length. The locked run of the 4,096-symbol
mode (seed 404) was run again on commit `c79504a` and gave the same counts,
and the other runs were not repeated.

| Bar at 3e-2 | 6,144-symbol mode | 4,096-symbol mode |
|---|---|---|
| False lock per acquisition, 16 lanes | 4.3e-9 | 3.8e-9 |
| Cold start within 8 frames | 8,000 of 8,000, worst 6.99 frames | 8,000 of 8,000, worst 7.03 frames |
| Relock from a returning clock within 8 frames | 8,000 of 8,000, worst 7.69 frames (`QUALIFY_TIME` 750) | 8,000 of 8,000, worst 7.60 frames (`QUALIFY_TIME` 400) |
| Squelches in 1e7 locked lane-frames | 0 | 0 |

## The run before it

The release run of commit `ccf0827` passed every step except `four-state`,
which stopped in elaboration: Icarus refused the testbench's mode-change
timers, which `do_release` used before their declaration, while Verilator
had accepted them. Commit `c79504a` moves the declarations up and changes
nothing else, and `make four-state` passed on it before this run. The
place-and-route figures of that run were the same as those above.

# Release 2.0 run

`make release` (`flow/release.sh`) ran from a clean clone of commit
`b174f85` with an empty home folder, on a newly set-up machine where
`.ci/run` had not run, so the release's own package step installed pytest
and NumPy first. Every release check passed on both grades and the script
ended with "every check passed" after 1,455 s.

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 146 | Passed, 32,059 LUT4, 5,362 CCU2C, 55,997 flip-flops, 136 DP16KD |
| `ci` (lint, audit, 24 cases, coverage, unit testbenches, model and script tests, isolation, planted bugs) | 704 | Passed, 372 model and script tests |
| `fold-equivalence` (in the background) | 686 | Passed, 158 of 384 modules changed by the fold and proved equal, 78,562 of 78,562 points |
| `synth-units` | 189 | Passed |
| `netlist-smoke` | 293 | Passed, `smoke` bit-exact on the synthesized netlist |
| `four-state` | 70 | Passed, no unknown sample after reset |
| `full-length` | 46 | Passed, 7.9391 Gb/s at +200 ppm and 7.9359 Gb/s at -200 ppm, FIFO level high-water 3, no refused write |
| `pnr-grades` (8 seeds side by side) | 976 | Both bars met, grade 7 seed 2 misses `core_clk` |
| `bit`, `crossings`, `io-budget`, grade 8 | 17 | Passed, 342 crossings within their bounds, smallest margin 1.805 ns |
| `bit`, `crossings`, `io-budget`, grade 7 | 17 | Passed, smallest crossing margin 0.988 ns, LVDS receive figures marked as assumed |

Line coverage over the 24 cases was 99.2% (1,634 of 1,647 lines, 6
excluded). The bitstreams were written under `build/bit` and are not kept.

## Place and route

MHz, targets 130.01 (`core_clk`), 125.03 (each `link_clk`), 140.02
(`out_clk`) and 25 (`ref_clk`). nextpnr reported no hold violation on any
seed.

| Grade, seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 7, 1 (committed) | 154.39 | 149.95 | 150.56 | 153.85 | 142.63 | 163.53 | 109.84 | 0.987 | met |
| 7, 2 | 127.75 | 157.55 | 148.59 | 136.72 | 138.39 | 168.01 | 110.83 | -0.136 | `core_clk` misses |
| 7, 3 | 143.16 | 151.77 | 137.68 | 144.55 | 145.22 | 158.20 | 109.89 | 0.707 | met |
| 7, 4 | 141.48 | 155.76 | 143.33 | 130.28 | 147.95 | 160.59 | 109.12 | 0.322 | met |
| 8, 1 (committed) | 173.76 | 176.21 | 177.30 | 160.08 | 167.79 | 189.97 | 129.15 | 1.751 | met |
| 8, 2 | 144.15 | 187.76 | 155.26 | 165.67 | 162.92 | 177.65 | 131.93 | 0.755 | met |
| 8, 3 | 170.77 | 170.79 | 168.10 | 172.41 | 167.00 | 200.80 | 128.85 | 1.836 | met |
| 8, 4 | 160.46 | 175.47 | 170.94 | 160.28 | 171.64 | 198.61 | 127.86 | 1.460 | met |

Grade 7 against the release 1.0 run of `620f1ef`:

| Clock | `620f1ef`, seeds 1 to 4 | `b174f85`, seeds 1 to 4 |
|---|---|---|
| `core_clk` | 123.70, 125.03, 112.37, 122.94 | 154.39, 127.75, 143.16, 141.48 |
| Slowest `link_clk` | 124.72, 123.09, 109.94, 139.65 | 142.63, 136.72, 137.68, 130.28 |
| `out_clk` | 143.43, 152.42, 148.37, 142.59 | 163.53, 168.01, 158.20, 160.59 |

Placement of the committed seed, colours by unit:
`release2_g7_s1.png` and `release2_g8_s1.png`.

The one miss is grade 7 seed 2, where the `host_rst` copy of subcarrier 3's
`link_host` drives the staged load of its counter crossing across the
device (7.83 ns, register at (111, 92), loads near (77, 17)):

    posedge core_clk to posedge core_clk | u_core.g_subcarrier[3].u_link_host.host_rst_TRELLIS_FF_Q.Q
      -> u_core.g_subcarrier[3].u_link_host.u_counters_cross.g_staged.load_word_TRELLIS_FF_Q_18.M

The same reset is the worst `core_clk` path on grade 8 seeds 2 and 3. A
reset copy per counter bank, placed with the crossing, is the fix that
follows from the report, and it is not in this release.

## The run before it

The release run of `4d3844b` (3,393 s, on the previous machine) failed
only its four-state step. The snapshot memory's DP16KD is instantiated in
its 4096 x 4 form, and the primitive model of the testbench had only the
1024 x 18 and 512 x 36 forms, so every snapshot read was unknown. Commit
`b174f85` adds the 4096 x 4 form to the model, and its run passed. The
netlist and the place and route figures of the two runs are the same.

# Release 1.0 run

`make release` (`flow/release.sh`) ran from a clean clone of commit `620f1ef`
with an empty home folder, on a machine shared with other jobs. Every release
check passed and the grade 8 timing bar is met: the committed seed 1 and
seeds 2 and 4 meet every clock, and seed 3 misses `link_clk[1]` by 116 ps.
The script ended with "every check passed" after 3,191 s.

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 554 | Passed, 29,388 LUT4, 5,130 CCU2C, 52,077 flip-flops, 136 DP16KD |
| `ci` (lint, audit, 24 cases, coverage, unit testbenches, model tests, planted bugs) | 827 | Passed, 6 of 6 planted bugs caught, 325 model and script tests |
| `synth-units` | 547 | Passed |
| `netlist-smoke` | 668 | Passed, the `smoke` case bit-exact on the synthesized netlist |
| `four-state` | 165 | Passed, 3 frames per subcarrier, 19,480 samples and none unknown after reset |
| `full-length` | 127 | Passed, 7.9391 Gb/s at +200 ppm and 7.9359 Gb/s at -200 ppm |
| `pnr-grades` (8 seeds side by side) | 2,560 | Grade 8 bar met, seed 3 and every grade 7 seed miss |
| `bit GRADE=8` | 6 | Passed, 1,377,203 bytes |
| `crossings GRADE=8` | 31 | Passed, 342 crossings within their bounds, smallest margin 1.875 ns (settling in the lane configuration and error event crossings) |
| `io-budget GRADE=8` | 7 | Passed, 12 margins positive, every bus output from an ODDRX1F, every lane into an IDDRX2F |
| `bit GRADE=7` | 4 | Passed, 1,377,220 bytes |
| `crossings GRADE=7` | 23 | Passed, 342 crossings, smallest margin 1.357 ns (settling of the tick count) |
| `io-budget GRADE=7` | 6 | Passed |

The bitstreams were written under `build/bit` and are not kept. The
`pnr-grades` step ends with status 1 whenever any of its eight seeds fails,
and the script judges the grade 8 bar on its own.

## Place and route

MHz, targets 130.01 (`core_clk`), 125.03 (each `link_clk`), 140.02
(`out_clk`) and 25 (`ref_clk`):

| Grade, seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 8, 1 (committed) | 141.18 | 142.47 | 145.77 | 161.19 | 162.02 | 170.88 | 123.76 | 0.609 | met |
| 8, 2 | 145.88 | 144.82 | 144.47 | 143.35 | 135.56 | 168.29 | 111.58 | 0.621 | met |
| 8, 3 | 151.42 | 140.71 | 123.24 | 138.22 | 156.10 | 174.34 | 116.88 | -0.116 | `link_clk[1]` misses |
| 8, 4 | 151.72 | 156.59 | 147.25 | 164.80 | 159.44 | 163.93 | 111.05 | 1.042 | met |
| 7, 1 | 123.70 | 125.58 | 140.43 | 138.99 | 124.72 | 143.43 | 97.77 | -0.392 | for information |
| 7, 2 | 125.03 | 126.33 | 142.59 | 142.73 | 123.09 | 152.42 | 105.41 | -0.306 | for information |
| 7, 3 | 112.37 | 127.63 | 109.94 | 111.46 | 139.08 | 148.37 | 95.47 | -1.207 | for information |
| 7, 4 | 122.94 | 139.65 | 140.86 | 142.11 | 150.92 | 142.59 | 95.47 | -0.442 | for information |

nextpnr reported no hold violation on any of the eight runs. Seed 1 uses
39,840 LUT4 (47.6%), 52,077 flip-flops (62.3%) and 136 of 208 DP16KD, and
`release_g8_s1.png` shows its placement.

Seed 3 misses on a frame tracker of subcarrier 1. The placer put its
`entry_lock` flag 28 rows from the word decode that it feeds, and the path
passes six LUTs into the check word CRC, with three routes of 1.1 to 2.6 ns:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_subcarrier[1].u_link.g_lane[0].u_tracker.entry_lock_TRELLIS_FF_Q.Q
Info:    routing  2.56  2.95 Net u_core.g_subcarrier[1].u_link.g_lane[0].u_tracker.entry_lock (19,20) -> (32,48)
Info:    routing  1.31  4.44 Net ...u_tracker.info_report_TRELLIS_FF_Q_DI_LUT4_Z_C[1] (32,48) -> (33,33)
Info:    routing  1.13  6.39 Net ...u_tracker.crc_TRELLIS_FF_Q_2_DI_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z[0] (33,33) -> (34,48)
8.11 ns to u_core.g_subcarrier[1].u_link.g_lane[0].u_tracker.crc_TRELLIS_FF_Q_1.DI
```

The link side meets 167 MHz out of context on seeds 1 and 2, so the miss
is one of placement. The lane status word, which limited `core_clk` on seeds 3 and 4
of the previous run of `b1ebdbf`, is now a register before the gather, and
`core_clk` reaches 141.18 to 151.72 MHz. Its worst paths are the bare EBR
read of a snapshot memory into its output register (7.08 and 6.86 ns on
seeds 1 and 2) and a reader's head word or lane mask into the write enable
of its distributed RAM (6.60 and 6.59 ns on seeds 3 and 4). `out_clk` is
led by the output FIFO level flags (5.74 to 6.10 ns).

On grade 7, for information, `core_clk` reaches 112.37 to 125.03 MHz and
one to three link clocks miss on every seed. The limits are the snapshot EBR
read (8.90 ns on seed 3), a barrier step into the synchronous reset of an
overflow event register (8.08 ns on seed 1), a reader's distributed RAM
write enable (8.00 ns on seed 2) and a deframer's reset copy into another
subcarrier's held tick (8.13 ns on seed 4).

## Run of the branch commit `4da2392`

The same RTL was first released from commit `4da2392`, before the fixes of
`620f1ef`, which change only `scripts/crossings.py`, its tests and
`flow/release.sh`. Synthesis and every seed gave the figures above. The run
ended with "every check passed", yet the crossing checks of both grades had
failed:

```
error: u_core.u_output.u_check.g_cross[0].u_word.u_ack_sync (core_clk to out_clk, first stage): missing from the crossing table
error: u_core.u_output.u_check.g_cross[0].u_word.u_req_sync (out_clk to core_clk, first stage): missing from the crossing table
crossings: FAIL: 2 errors (24 s)
```

yosys had named 416 of the new status word registers after the `dst_valid`
net of that handshake, and the check took the module of an instance from
the source file of most registers named inside it, so it judged the
handshake to be `register_file`. The check now counts only registers named
after a net of their own, with a test that failed before the change. The
release script had run `crossings` in its background chain and only
printed the chain's status, so it now collects the failures of `bit`,
`crossings` and `io-budget` from the chain. A run with a stub `make` that
fails `crossings GRADE=8` ended "NOT MET (failed: crossings grade 8)".

# Release run of `b1ebdbf`

This run, from a clean clone of commit `b1ebdbf` with an empty home folder,
passed every release check and met the grade 8 bar on seeds 1, 2 and 4.
Seed 3 missed `core_clk` by 69 ps. The script ended with "every check
passed" after 3,070 s.

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 554 | Passed, 29,394 LUT4, 5,131 CCU2C, 51,837 flip-flops, 136 DP16KD |
| `ci` (lint, audit, 24 cases, coverage, unit testbenches, model tests, planted bugs) | 1,004 | Passed, 6 of 6 planted bugs caught, 324 model and script tests |
| `synth-units` | 632 | Passed |
| `netlist-smoke` | 579 | Passed, the `smoke` case bit-exact on the synthesized netlist |
| `four-state` | 202 | Passed, 3 frames per subcarrier, 19,480 samples and none unknown after reset |
| `full-length` | 98 | Passed, 7.9391 Gb/s at +200 ppm and 7.9359 Gb/s at -200 ppm |
| `pnr-grades` (8 seeds side by side) | 2,110 | Grade 8 bar met, seed 3 and every grade 7 seed miss |
| `bit GRADE=8` | 4 | Passed, 1,376,214 bytes |
| `crossings GRADE=8` | 21 | Passed, 342 crossings within their bounds, smallest margin 1.421 ns (settling of the tick count) |
| `io-budget GRADE=8` | 6 | Passed, 12 margins positive, every bus output from an ODDRX1F, every lane into an IDDRX2F |
| `bit GRADE=7` | 5 | Passed, 1,373,752 bytes |
| `crossings GRADE=7` | 22 | Passed, 342 crossings, smallest margin 1.158 ns (settling of `clock_good`) |
| `io-budget GRADE=7` | 5 | Passed |

The bitstreams were written under `build/bit` and are not kept. The
`pnr-grades` step ends with status 1 whenever any of its eight seeds fails,
which the grade 7 seeds and seed 3 do, and the script then judges the grade 8
bar on its own.

## Place and route of `b1ebdbf`

MHz, targets 130.01 (`core_clk`), 125.03 (each `link_clk`), 140.02
(`out_clk`) and 25 (`ref_clk`):

| Grade, seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 8, 1 (committed) | 138.12 | 151.58 | 136.26 | 142.55 | 162.84 | 180.38 | 108.57 | 0.452 | met |
| 8, 2 | 140.04 | 141.64 | 143.29 | 141.78 | 141.64 | 160.77 | 113.44 | 0.551 | met |
| 8, 3 | 128.85 | 149.23 | 145.24 | 158.55 | 169.12 | 145.05 | 115.18 | -0.069 | `core_clk` misses |
| 8, 4 | 139.16 | 158.20 | 142.88 | 161.19 | 156.23 | 165.73 | 122.67 | 0.506 | met |
| 7, 1 | 117.22 | 129.79 | 130.75 | 129.47 | 148.30 | 147.71 | 97.24 | -0.839 | for information |
| 7, 2 | 110.17 | 113.53 | 122.56 | 123.72 | 126.98 | 150.44 | 94.10 | -1.385 | for information |
| 7, 3 | 130.34 | 130.29 | 126.23 | 142.39 | 142.07 | 138.05 | 98.02 | -0.102 | for information |
| 7, 4 | 124.29 | 128.62 | 123.62 | 135.87 | 138.83 | 147.36 | 104.83 | -0.354 | for information |

nextpnr reported no hold violation on any of the eight runs. Seed 1 uses
39,848 LUT4 (47.6%), 51,837 flip-flops (62.0%) and 136 of 208 DP16KD, and
`run8_g8_s1.png` under the place and route runs shows its placement.

The worst `core_clk` path of seeds 3 and 4, and of grade 7 seeds 1 and 3, is
the register file's lane status word. A lane report of one subcarrier's
arbiter crosses the chip to the register file and then passes six LUTs of
the status gather into `gather_lane_word` (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_subcarrier[3].u_core.u_arbiter.latest_report_TRELLIS_FF_Q_80.Q
Info:    routing  4.01  4.41 Net u_core.latest_report[402] (20,18) -> (84,44)
Info:      setup  0.00  7.76 Source u_core.u_host.u_registers.gather_lane_word_TRELLIS_FF_Q_7.DI
Info: 1.48 ns logic, 6.29 ns routing
```

The status words are quasi-static, so `4da2392` registers them before the
gather, which costs no read cycle. The worst
path of seed 1 is an arbiter's `active_mask` into the write enable of a
reader's distributed RAM (7.24 ns), and that of seed 2 the bare EBR read of
a snapshot memory into its output register (7.14 ns). On grade 7 the same
snapshot read (9.08 ns, seed 2) and the skew buffer's write pointer into a
reader's fetch address (8.05 ns, seed 4) follow, and up to three link clocks
miss per seed.


# Release run of `ed84a16`

`make release` (`flow/release.sh`) ran from a clean clone of commit `ed84a16`
with an empty home folder. That run did not meet release 1.0: `core_clk`
missed on every grade 8 seed, and the netlist smoke test and the four-state
run failed. Both checks were fixed in `0673555` and `844269a`, and run 7 of
the place and route record and the run above followed.

| Step | Time (s) | Result |
|---|---:|---|
| Synthesis | 732 | Passed, 29,246 LUT4, 5,140 CCU2C, 50,653 flip-flops, 136 DP16KD |
| `ci` (lint, audit, 24 cases, coverage, unit testbenches, model tests, planted bugs) | 1,091 | Passed |
| `synth-units` | 526 | Passed, 29,825 LUT4 and 5,185 CCU2C with the hierarchy kept |
| `netlist-smoke` | 41 | FAILED, Verilator refused the `DIA0MUX` to `DOB17MUX`, `INIT_DATA` and `WID` parameters that yosys writes on the output FIFOs' DP16KD, because the netlist's DP16KD model did not declare them |
| `four-state` | 0 | FAILED, the elaboration could not be built from `cells_bb.v`, which does not declare DP16KD in this yosys. Past that, power-on toggles stayed unknown |
| `full-length` | 107 | Passed |
| `pnr-grades` (8 seeds side by side) | 4,153 | Ran, timing not met on any seed |
| `crossings GRADE=8` | 19 | Passed, 342 crossings within their bounds, smallest margin 1.921 ns (settling of a report handshake) |
| `io-budget GRADE=8` | | Passed, 12 margins positive, every bus output from an ODDRX1F, every lane into an IDDRX2F |
| `bit GRADE=8` | | Not reached in the run, see below |

## Place and route of `ed84a16`

Grade 8 is the bar of this release. MHz, targets 130.01 (`core_clk`), 125.03
(each `link_clk`), 140.02 (`out_clk`) and 25 (`ref_clk`):

| Seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 113.15 | 137.23 | 136.84 | 144.45 | 161.68 | 158.68 | 105.51 | -1.146 |
| 2 | 81.33 | 164.02 | 132.75 | 157.85 | 166.94 | 128.09 | 111.37 | -4.604 |
| 3 | 128.47 | 144.53 | 161.68 | 172.80 | 167.50 | 155.59 | 120.18 | -0.092 |
| 4 | 127.52 | 160.77 | 140.55 | 151.22 | 145.22 | 155.06 | 115.06 | -0.150 |

Grade 7, recorded for information:

| Seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` | Worst slack (ns) |
|---|---|---|---|---|---|---|---|---|
| 1 | 91.73 | 139.28 | 138.06 | 141.62 | 146.78 | 134.23 | 94.07 | -3.209 |
| 2 | 108.13 | 134.07 | 140.73 | 145.73 | 151.17 | 155.71 | 95.37 | -1.556 |
| 3 | 111.12 | 141.22 | 135.19 | 148.21 | 152.02 | 131.34 | 97.13 | -1.307 |
| 4 | 107.93 | 138.81 | 126.45 | 136.17 | 121.45 | 138.79 | 101.72 | -1.573 |

nextpnr reported no hold violation on any of the eight runs. Every link clock
meets on every grade 8 seed, and `out_clk` meets on seeds 1, 3 and 4. Seed 3
uses 39,718 LUT4, 50,653 flip-flops (60.6%) and 136 of 208 DP16KD, and
`run6_g8_s3.png` under the place and route runs shows its placement.

The worst `core_clk` paths of seeds 1 and 2 end on a single flip-flop that
the placer put at the opposite edge of the chip from its unit. yosys maps the
flip-flop's synchronous reset onto its LSR pin, which gives it a control set
of its own:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_subcarrier[2].u_core.u_deframer.armed_TRELLIS_FF_Q.Q
Info:    routing  5.21  5.61 Net u_core.g_subcarrier[2].u_core.u_deframer.armed (10,19) -> (81,66)
Info:    routing  5.16 12.01 Net u_core.g_subcarrier[2].u_core.u_deframer.armed_TRELLIS_FF_Q_LSR (81,66) -> (10,19)
Info: 1.40 ns logic, 10.89 ns routing
```

The `out_clk` miss of seed 2 is the same pattern on an output check register
(`half_crc`, 7.81 ns, 5.64 ns of it one route to (9,15)). On seeds 3 and 4 the
limit is logic depth: the change detection of the configuration crossing in
`link_host` (`frame_length` through seven LUTs to the enable of the held
configuration word, 7.78 ns on seed 3). The fixes that followed (run 7)
registered the configuration change detection and folded the synchronous
resets and clock enables of few loads into the data logic. The floorplan was
not needed.

## What went wrong in that run

The release script ran `make bit` after the seeds, and `bit` depended on a
passing `pnr`. With timing failed, `pnr` left no stamp, so `make bit` placed
and routed seed 1 again instead of packing, and the grade 8 and grade 7
bitstreams were not written. The run was stopped there, after the seeds,
`crossings` and `io-budget` of grade 8 had finished. That rerun also removed
seed 1's routed design and picture, so the picture kept is seed 3's. The
routed design of seed 3 packed with `ecppack --compress` into a 1,384,812-byte
bitstream outside the script. The `bit` target was changed after the run to pack
the existing routed design without placing again. The crossings and budget
checks of grade 7 were not run.
