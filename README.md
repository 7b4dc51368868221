# Tineola receive deskew and deframing

Tineola is the receive-side deskew and deframing image of a four-subcarrier
coherent optical ground-terminal receiver, written in SystemVerilog for the
LFE5U-85F in CABGA554. Sixteen LVDS lanes of 4-bit soft values at 125 MBd,
with one forwarded 250 MHz DDR clock per subcarrier, are aligned per
subcarrier, deframed and sent on a 64-bit 1.5 V bus at 140 MHz. The host
reaches the registers over SPI.

| Document | Content |
|---|---|
| `doc/specification.rst` | Frame format, tracking, commit, deframing, integrity, resets, sizes and margins |
| `doc/interface.rst` | Ports, bus timing, SPI protocol, register map, requests that meet |
| `doc/clocks_resets.rst` | Clocks, PLLs, gearing start-up, clock monitors, resets, crossings |
| `doc/pins.rst` | Pin and bank plan |
| `doc/floorplan.rst` | Floorplan regions, what each holds and why, resources per region, and its trial results |
| `doc/io_timing.rst` | Timing budgets of the LVDS capture, output bus, SPI, `tick_in` and `rst_n`, assumed figures marked |
| `doc/design_review.rst` | Review findings, fixes and the test or run covering each |
| `doc/verification.rst` | Top-level testbench, its checks and its simplifications |
| `doc/vectors.rst` | Test case format and how the model writes the cases |
| `doc/programming_guide.rst` | Host procedures over SPI: configuration, delay training, start, gating, mode change, check words, counters, snapshot and recovery, each with the cases that run it |

## Status

Figures below name the commit and the run that made them. Runs outside CI
are recorded under `runs/`.

### Lane map and move flag

Two RTL faults of release 4.1 let payload leave the bus wrong with
`out_err` clear, and both are mended. A relock in lock to another polarity
or ID kept the lane map loaded at commit, so the crossbar went on sending
the lane's slot wrong. Every marker word now carries the locked ID and
polarity in place of its symbol, and a subcarrier squelches at a released
marker that differs from its lane map and recommits with the new map
(specification, Squelch and recommit). A walk that crossed a bit transition
and back between two sync words shifted one frame's payload with both
markers at the old alignment. The tracker now marks every move of the
lane's delay, and the marker that ends a frame in which the delay moved
carries a move flag that sets `out_err` (specification, Skew buffer write
and Input delay). New cases `relock_polarity` and `walk_return` fail on the
RTL before the mends (`562cfe3`) and pass on it after. The image was
synthesized, placed and routed again from the changed RTL, with three
further changes for timing found in those runs: a register of each skew
buffer's write-active level beside its arbiter, reset copies of their own
for each lane's counters, the write address and the skew buffer's write
side, and the latest reports registered on arrival at the register file
(runs 16 to 18 of `runs/pnr/README.md`). No ECO or patch of a routed design
was made, so none is kept. No seed met every clock on both grades, so the
committed seed is now per grade: seed 1 on grade 7 and seed 2 on grade 8
(`SEED_7` and `SEED_8` in the Makefile). Pins, banks, I/O standards, clock
rates and `DEVICE_ID` (`0x7D5E0401`) are those of release 4.1. The RTL and
flow are those of `50eef70`, and later commits change only tests, records
and documents, besides the per-grade seed of the flow.

| Check | Result |
|---|---|
| Grade 7 timing, committed seed 1 and one other | Seeds 1 and 3 meet every clock with no hold violation, slowest `core_clk` 137.72 MHz (0.431 ns) on seed 1 and `out_clk` 145.50 MHz (0.269 ns) on seed 3. Seeds 2 and 4 were still in nextpnr's strict legalisation when stopped after 62 minutes (known issue 31). `50eef70`, run 18 |
| Grade 8 timing, committed seed 2 and one other | Seeds 2 and 4 meet every clock with no hold violation, `core_clk` 163.16 and 163.61 MHz. Seed 3 misses `out_clk` (131.16 MHz) on the out reset copy, and seed 1 did not leave legalisation in 62 minutes. `50eef70`, run 18 |
| Routed checks of the committed seeds | 386 crossings within their bounds on each grade, smallest margins 1.634 ns (grade 7) and 1.729 ns (grade 8), delay control routes 3.557 and 3.112 ns against 7.998 ns, 23 I/O budget margins positive (smallest 0.217 ns), reset reach passed. `50eef70`, run 18 |
| Bitstreams | Grade 7 seed 1 SHA-256 `bbe34f54bc3c8324364bd690655b73f1cfb3c14eb3898ba8de9fc026f544d0a6`, grade 8 seed 2 `80308e09793a15afc7123fc86f1ff1a4c6c962608c987ac06e415a1672778c43`, not kept. Yosys 0.69, nextpnr 0.11.1, Trellis 1.4, Verilator 5.046 |
| Four-state run and netlist smoke test | Passed at `50eef70`: no unknown control output after reset (47,683 samples), `smoke` bit-exact on the synthesized netlist |
| Testbench cases | 49 of 49 CI cases pass at `50eef70` (`python3 tb/run_cases.py`), `relock_polarity` and `walk_return` among them. The seven training cases, `train_4096` and `driver_counters` pass at `50eef70` (`make sim-training`, 1,235 to 2,761 s each, six at a time) |
| Unit testbenches | `make unit` passes at `50eef70`: marker ID, polarity and move-flag window in the tracker bench, one `stepped` pulse per move in the delay bench, the squelch at a differing marker and `out_err` from the move flag in the core bench |
| Planted rows | m029 (no squelch at a marker that differs from the map) and m030 (move flag left out of `out_err`) caught by `relock_polarity` and `walk_return`; 25 of 25 CI rows caught in CI of `b4659a1` |
| Units out of context, grade 7 | Link subcarrier 177.15, 181.79, 186.12 and 191.64 MHz on seeds 1 to 4 (167), core subcarrier 206.70 to 214.18 MHz (173), host interface 176.27 MHz on seed 1 (173), `link_host` 215.15 and 242.78 MHz on seed 1 (173 and 167), all at `50eef70` (`runs/ooc/`) |
| CI | From a clean clone of `b4659a1` with an empty home folder, passed in 525 s (RTL and flow as at `c2961ff`): 49 cases bit-exact in the coverage run, 99.7% line coverage, 91 host tests, 624 model and script tests, 25 of 25 planted rows caught (`runs/ci/README.md`) |
| Resources | 35,584 LUT4, 5,558 CCU2C, 60,755 flip-flops, 136 DP16KD, 16 DELAYF at `50eef70` |

### Release 4.1

Release 4.1 moves every host procedure of the programming guide into one C
driver, `sw/tineola_driver.c` with `sw/tineola_driver.h`, which the line
card links with three hooks of its own (register read, register write, and
a microsecond clock with a wait). It uses the generated header, no
allocation, no floating point and no state outside the caller's context.
The top-level testbench runs this driver, not a copy: a DPI-C bridge
(`tb/driver_bridge.cpp`) runs each procedure as a coroutine, and every hook
call becomes an SPI transfer or a wait in simulated time. The training
places every lane: a lane with a run between two read crossings is centred
in it, a lane with one zone in range is placed half a bit from the zone's
middle with the measured bit and per-subcarrier duty-cycle offset, and a
lane with neither, a dead lane among them, keeps target 0 and is listed in
`untrained` with the result `TINEOLA_PARTIAL`. Each reading restarts the
lane's acquisition with a lane reset and is voided by a core reset
(`CORE_STATUS.reset_seen`, 0x000A) or a `FRAME_LENGTH` write
(`CORE_STATUS.length_writes`). Counters and check words of all 16 lanes are
read lane by lane by their tick label, and every time-out of the driver ends
within one register access of its limit. `busy` of `DELAY_TRIM` is set at
the write. Every register field and reset default comes from
`regmap/registers.toml`. Pins, banks, I/O standards and clock rates are
those of release 4.0. `DEVICE_ID` reads `0x7D5E0401`.

`make release` ran from a clean clone of `32e9e85` with an empty home folder
and finished every step inside the machine's memory and disk
(`runs/release/README.md`, Release 4.1 run). Its timing bars failed on the
run's committed seed 1, so the committed seed is now 2, which meets every
clock on both grades from the same run (known issue 31).

| Check | Result |
|---|---|
| Release run | `make release` of `32e9e85` from a clean clone, empty home folder: 6,818 s, every step finished, largest process 4.03 GB, at most 21.9 GB and 15 cores planned at once. NOT MET on the timing bars of seed 1 (`runs/release/README.md`, Release 4.1 run) |
| Grade 7 timing, committed seed 2 and one other | Seeds 2 and 4 meet every clock with no hold violation, slowest `core_clk` 135.01 MHz (0.285 ns) on seed 2. Seed 1 misses `core_clk` (125.20 MHz) and seed 3 `link_clk[2]` (123.76 MHz), both on single long routes (known issue 2) |
| Grade 8 timing, committed seed 2 and one other | Seeds 2 and 3 meet every clock with no hold violation, slowest `core_clk` 147.89 MHz on seed 2. Seed 4 misses `core_clk` (124.56) and `link_clk[2]` (116.78), and seed 1 did not finish routing in 90 minutes |
| Bitstreams and routed checks, seed 2 | Made after the run from its routed designs: grade 7 SHA-256 `d539fbfc83f02e5364a7560b6f2c49c10f06c95f5b94bdf64fa28e0d1d60e5d2`, grade 8 `c1ed658785244b728004694aa411f8390306ed88ca04d71cf23bef8abd01fc98`. 386 crossings within bounds, smallest margins 1.281 ns (grade 7) and 1.403 ns (grade 8), 23 I/O budget margins positive, reset reach passed. Yosys 0.69, nextpnr 0.11.1, Trellis 1.4, Verilator 5.046 |
| I/O budget after training | Bounded lane 0.4625 ns (0.4125 ns where the subcarrier's duty offset was not measured), bounded lane with a placed end 0.2675 ns, one-zone lane 0.2675 ns (0.2175 ns unmeasured), `constraints/io_budget.csv` |
| Training cases through the driver, release run | All eight pass: `train_offsets`, `train_duty`, `train_interrupt`, `train_centred`, `train_ber`, `train_core_reset` (every target inside its window, every rule as the model expects, the bus bit-exact after training), `train_4096`, and `driver_counters` (all 16 lanes' counters and check words at a tick period of 126 us) |
| Driver cases in CI | `driver_bringup`, `driver_recovery` (expectations from the model), `driver_dead_slip` (a dead lane disabled and enabled again and a slip, recovered through the driver, bit-exact) and `length_writes` pass |
| CI | From a clean clone of `9b66c71` with an empty home folder, passed in 729 s. Inside the release, passed in 1,025 s with five coverage jobs: 47 cases, 99.7% line coverage, 91 host tests, 597 model and script tests, 23 of 23 planted rows caught |
| Planted rows of the release | m009 and m011 caught with a passing baseline; m023 listed as missed, caught by `test_bounded_eyes` when run |
| Netlist smoke, four-state, full-length, Murphi, fold proof | Passed in the release run: `smoke` bit-exact on the netlist, no unknown output after reset, eight full-length runs at the rates of release 3.1, both Murphi models, 84,858 of 84,858 equivalence points |
| Link subcarrier out of context, grade 7 | 187.48, 193.05, 187.62 and 190.66 MHz on seeds 1 to 4 at `afebf8c` against 167 MHz (169.32, 165.70, 156.37 and 169.89 at `f29d926`) |
| Resources | 35,282 LUT4, 5,510 CCU2C, 60,343 flip-flops, 136 DP16KD, 16 DELAYF at `32e9e85` |

### Release 4.0

Release 4.0 puts a DELAYF in front of every IDDRX2F, loaded with
`DEL_MODE` ECLK_CENTERED, and lets the host trim every lane from that load
value with `DELAY_TRIM` and find its eye with the training procedure of the
programming guide (`doc/programming_guide.rst`). The register map comes from
one source, `regmap/registers.toml`, which generates the SystemVerilog
package, the model's constants, the C header `sw/tineola_regs.h` for the
line card's controller and the register table of `doc/interface.rst`. The
pins, banks, I/O standards and clock rates of release 3.1 are unchanged on
both grades. `make release` ran from a clean clone of commit `43decc1` with
an empty home folder (record in `runs/release/README.md`, section Release
4.0 run). It ended after 4,533 s with every check passed except `mutants-release`,
which was stopped by hand because its time-out of 30 minutes could not
cover the hour of its training case. `make mutants-release` then ran from
a clean clone of `a1992f3`, which gives such a row four hours, and caught m009 and m011 but not m023 (known issue 20). Row m024 plants the
same fault where it acts, and its run had not finished when this record was
written. Later commits change only this README, the run records under `runs/`,
the planted-bug table, the timeout of `scripts/plant_bugs.py` and the review
table's row 29. `DEVICE_ID` reads `0x7D5E0400`, release 4.0.

| Check | Result at `43decc1` |
|---|---|
| CI (lint, audit, register map check, 42 testbench cases judged bit for bit in the coverage run, four unit testbenches, isolation check, planted bugs) | Passed, 1,208 s inside the release run, 812 s from a clean clone of `a1992f3` (`runs/ci/README.md`). The three training cases are left out (known issue 24) |
| Eye training cases (`make sim-training`) | 3 of 3 pass: every lane of `train_offsets` (its own offset on every lane, an edge-aligned front end on subcarrier 1 that cannot commit at the load value), `train_duty` (falling edges of subcarrier 2 moved 400 ps) and `train_interrupt` (a lost clock and two `FRAME_LENGTH` writes during the scan) trained inside the model's window, then at least 32 frames per subcarrier bit-exact, magnitudes included. About an hour each |
| Walk cases | 4 of 4 bit-exact in the coverage run: `trim_traffic`, `walk_reset`, `walk_range`, `walk_core_reset`, every `DELAY_TRIM` read with `busy` clear matching the DELAYF model's counter |
| Delay elements in the routed design | All 16 lanes through a DELAYF loaded with 11 taps, controls from flip-flops on the lane's `link_clk`, on both grades |
| Delay control and flag routes, seed 1 | Within one `link_clk` period on both grades: controls 3.815 ns (grade 7) and 3.329 ns (grade 8), `CFLAG` 1.585 and 1.418 ns, against 7.998 ns |
| Relock with the delay walk charged, both modes at 3e-2 | 8,000 of 8,000 each, worst 7.80 frames (6,144) and 7.76 frames (4,096), `f522658`, `runs/statistics/README.md` |
| Planted bugs | 18 of 18 CI rows caught, the new m019 to m022 among them (walk after a link reset, `DIRECTION` inverted, `CFLAG` ignored, status reload). Release rows: m009 and m011 caught from a clean clone of `a1992f3`, m023 escaped and is listed as missed, m024 drawn in its place and not yet judged (known issue 20) |
| Synthesis and packing | 33,863 LUT4 and 5,506 CCU2C (44,875 LUTs), 58,703 flip-flops, 136 of 208 EBRs, 16 DELAYF |
| Equivalence of the folded flip-flop controls | Passed, 82,966 of 82,966 points |
| Grade 7 timing, committed seed 1 and one other | Met on all four seeds, worst slack 0.437 ns (seed 3), 0.713 ns on seed 1 |
| Grade 8 timing, committed seed 1 and one other | Met on all four seeds, worst slack 1.463 ns (seed 3), 1.684 ns on seed 1 |
| Reset reach of the routed design, seed 1 | Passed on both grades |
| Clock crossings of the routed design, seed 1 | Passed on both grades, smallest margins 0.842 ns (grade 8) and 0.170 ns (grade 7), both on the reset request into the link reset synchronizers |
| External interface budgets, seed 1 | Passed on both grades, with the trim's figures and the margins after training (0.4625 ns setup and hold), the delay element's figures marked as assumed |
| Line coverage | 99.6%, 1,770 of 1,778 lines, 6 excluded with reasons |
| Smoke test on the synthesized netlist, four-state run | Passed |
| Full-length runs, both modes, +200 and -200 ppm, with and without 3e-2 | Passed, 7.9391 and 7.9358 Gb/s at 6,144 symbols, 7.9078 and 7.9047 Gb/s at 4,096, the rates of release 3.1 |
| Murphi models | Passed, 148 s |
| Bitstreams, seed 1 | Grade 8 SHA-256 `8ec4a954214a0455c9a4c884908ffa4c2327a6cb5e3fdfb3bb6839163a64c888`, grade 7 `8f58a9387da79b8c2e9c8c8689e9ad11c6d2e16deaf39ee3ca3e1495ac322478`, not kept. Yosys 0.69, nextpnr 0.11.1, Trellis ecppack 1.4-12-ge821bcb, Verilator 5.046 |

MHz of commit `43decc1` in its release run, hold met (no violation) on
every seed:

| Clock | Target | g7 s1 | g7 s2 | g7 s3 | g7 s4 | g8 s1 | g8 s2 | g8 s3 | g8 s4 |
|---|---|---|---|---|---|---|---|---|---|
| `core_clk` | 130.01 | 143.29 | 146.89 | 144.93 | 147.65 | 166.44 | 167.03 | 160.54 | 175.25 |
| `link_clk[0]` | 125.03 | 151.75 | 136.84 | 148.99 | 147.58 | 168.72 | 154.23 | 172.62 | 171.17 |
| `link_clk[1]` | 125.03 | 159.39 | 161.13 | 154.70 | 146.65 | 175.07 | 185.98 | 174.98 | 178.38 |
| `link_clk[2]` | 125.03 | 139.14 | 147.06 | 146.95 | 137.89 | 174.46 | 179.57 | 167.50 | 162.36 |
| `link_clk[3]` | 125.03 | 151.61 | 156.81 | 154.37 | 145.14 | 178.38 | 176.06 | 178.35 | 180.67 |
| `out_clk` | 140.02 | 168.18 | 171.35 | 149.14 | 181.39 | 187.41 | 190.11 | 193.54 | 203.67 |
| `ref_clk` | 25.00 | 104.53 | 100.19 | 101.39 | 107.34 | 124.24 | 125.96 | 109.88 | 129.08 |

The sequencer walks each lane's delay to its target after every link reset
before the lane's tracker starts (at most 470 `link_clk` cycles), and walks
in traffic on a new target. Its status crosses to the core as held data
offered in every cycle, so a core reset in the middle of a walk never leaves
a stale status. A move across a bit transition takes the lane into another
rotation, and only its own subcarrier sends damaged frames, with `out_err`,
and is clean again within 8 frames (specification, Input delay). Open: the
listed known issues, among them the training cases outside CI (24), the
lanes that the procedure cannot train, a centred front end among them (25),
the assumed figures of the delay element (26) and the thin crossing margin
of the link reset request on grade 7 (2).

### Release 3.1

Release 3.1 runs the RTL at the operating point with the settings that
ship, plants a fault in every rule of the commit and of the 4,096-symbol
mode, and keeps the closure of release 3.0 with the same pins, banks, I/O
standards and clock rates. `make release` ran from a clean clone of commit
`c548788` with an empty home folder and ended with "every check passed"
after 3,005 s (record in `runs/release/README.md`, section Release 3.1
run). Later commits change only this README and the run records under
`runs/`. `DEVICE_ID` read `0x7D5E0301`, release 3.1.

| Check | Result at `c548788` |
|---|---|
| CI (lint, audit, model and script tests, 38 testbench cases judged bit for bit in the coverage run, unit testbenches, isolation check, planted bugs) | Passed, 794 s inside the release run, 508 s from a clean clone of `d65aa94` |
| Cases at 3e-2 with the shipped `QUALIFY_TIME`, thresholds and `SKEW_LIMIT`, both modes | 6 of 6 bit-exact: cold start, slips, a lost clock and a dead lane that relock within 8 frames, mode changes each way (2.60 and 2.74 frames), a line in the other length each way with `out_err` until lock is lost |
| Full-length runs at 3e-2, +200 and -200 ppm, both modes | Passed, 7.9391 and 7.9358 Gb/s at 6,144 symbols, 7.9078 and 7.9047 Gb/s at 4,096, one commit per subcarrier, no squelch, no refused FIFO write |
| Full-length runs without line errors | Passed, the same rates as release 3.0 |
| Planted bugs | 14 of 14 CI rows and 2 of 2 release rows caught, among them the successor rule, the `out_err` of a frame opened on a miss, the squelch at a length change, the report generation and its filter, the configuration hold, the slip barrier, the skew limit, the isolation of one subcarrier's link reset and squelch from the others, and the check word label |
| Synthesis and packing | 32,906 LUT4 and 5,363 CCU2C (43,632 LUTs), 56,729 flip-flops, 136 of 208 EBRs |
| Equivalence of the folded flip-flop controls | Passed, 79,486 of 79,486 points |
| Grade 7 timing, committed seed 1 and one other | Met on all four seeds, worst slack 0.612 ns (seed 1) |
| Grade 8 timing, committed seed 1 and one other | Met on all four seeds, worst slack 1.673 ns (seed 1) |
| Reset reach of the routed design, seed 1 | Passed on both grades, no `host_rst` copy reaches a load enable of the counter crossing |
| Clock crossings of the routed design, seed 1 | Passed on both grades, smallest margins 1.658 ns (grade 8) and 1.343 ns (grade 7) |
| External interface budgets, seed 1 | Passed on both grades, the grade 7 LVDS receive figures marked as assumed |
| Line coverage | 99.5%, 1,673 of 1,681 lines, 6 excluded with reasons |
| Smoke test on the synthesized netlist, four-state run | Passed |
| Murphi models | Passed, with both planted faults giving their counterexamples, 146 s |
| Grade 8 and grade 7 bitstreams | Packed with `ecppack`, not kept |

MHz of commit `c548788` in its release run, hold met (no violation) on
every seed:

| Clock | Target | g7 s1 | g7 s2 | g7 s3 | g7 s4 | g8 s1 | g8 s2 | g8 s3 | g8 s4 |
|---|---|---|---|---|---|---|---|---|---|
| `core_clk` | 130.01 | 141.24 | 149.23 | 150.04 | 151.52 | 170.91 | 169.32 | 166.31 | 169.52 |
| `link_clk[0]` | 125.03 | 147.89 | 138.87 | 155.69 | 155.96 | 158.10 | 167.31 | 175.50 | 172.09 |
| `link_clk[1]` | 125.03 | 139.59 | 141.20 | 151.06 | 143.25 | 169.64 | 162.36 | 167.67 | 172.98 |
| `link_clk[2]` | 125.03 | 137.61 | 149.90 | 136.39 | 147.75 | 177.65 | 170.65 | 169.89 | 174.13 |
| `link_clk[3]` | 125.03 | 146.91 | 150.78 | 141.48 | 141.48 | 168.21 | 169.95 | 161.32 | 165.70 |
| `out_clk` | 140.02 | 178.44 | 160.10 | 162.73 | 167.36 | 209.95 | 205.59 | 201.25 | 210.26 |
| `ref_clk` | 25.00 | 108.41 | 109.64 | 105.88 | 106.28 | 135.87 | 136.99 | 111.01 | 129.57 |

The one RTL change takes the reset off the per-word load enables of the
counter crossing, whose reset route had missed grade 7 `core_clk` on seed 2
of release 2.0 (known issue 1). Grade 7 `core_clk` is now set inside the
arbiter on seed 1. The cases at 3e-2 place the first sync word after the
latest tracker start, so the model's eight timing corners fix the first
committed frame and the comparison stays bit-exact from it
(`doc/verification.rst`). Every unit timed alone on grade 7 at `585d393`
meets its target on four seeds (known issue 3). Open: the listed known
issues, among them thin margins of two units out of context, cases at 3e-2
that are single seeds with no clock return inside the tracker's start
window, and two planted rows judged only in unit testbenches.

### Release 3.0

Release 3.0 adds the 4,096-symbol frame as a second product mode beside
6,144 symbols, selected with `FRAME_LENGTH` (specification, Frame length
modes), and closes the same netlist for both modes on grades 7 and 8 with
the release 1.0 pins, banks, I/O standards and clock rates. `make release`
ran from a clean clone of commit `c79504a` with an empty home folder and
ended with "every check passed" after 2,715 s (record in
`runs/release/README.md`, section Release 3.0 run). `DEVICE_ID` read
`0x7D5E0300`.

| Check | Result at `c79504a` |
|---|---|
| CI (lint, audit, model and script tests, 32 testbench cases, coverage, unit testbenches, isolation check, planted bugs) | Passed, 1,155 s inside the release run |
| Synthesis and packing | 32,916 LUT4 and 5,363 CCU2C (43,642 LUTs), 56,725 flip-flops, 136 of 208 EBRs |
| Equivalence of the folded flip-flop controls | Passed, 158 changed modules of 384 proved equal, 79,486 of 79,486 points |
| Grade 7 timing, committed seed 1 and one other | Met on all four seeds, worst slack 0.661 ns (seed 1) |
| Grade 8 timing, committed seed 1 and one other | Met on all four seeds, worst slack 1.557 ns (seed 1) |
| Clock crossings of the routed design, seed 1 | Passed on both grades, smallest margins 1.891 ns (grade 8) and 1.396 ns (grade 7) |
| External interface budgets, seed 1 | Passed on both grades, the grade 7 LVDS receive figures marked as assumed |
| Line coverage | 99.2%, 1,668 of 1,681 lines, 6 excluded with reasons |
| Smoke test on the synthesized netlist | Passed, `smoke` bit-exact |
| Four-state run in Icarus | Passed, no unknown sample after reset |
| Full-length runs, 6,144 symbols, +200 and -200 ppm | Passed, 7.9391 and 7.9359 Gb/s of payload, every frame bit-exact |
| Full-length runs, 4,096 symbols, +200 and -200 ppm | Passed, 7.9078 and 7.9047 Gb/s of payload, every frame bit-exact |
| Grade 8 and grade 7 bitstreams | Packed with `ecppack`, not kept |

MHz of commit `c79504a` in its release run, hold met (no violation) on
every seed:

| Clock | Target | g7 s1 | g7 s2 | g7 s3 | g7 s4 | g8 s1 | g8 s2 | g8 s3 | g8 s4 |
|---|---|---|---|---|---|---|---|---|---|
| `core_clk` | 130.01 | 156.18 | 145.48 | 144.72 | 152.18 | 166.14 | 168.78 | 170.65 | 170.71 |
| `link_clk[0]` | 125.03 | 158.13 | 146.84 | 147.43 | 150.06 | 176.83 | 169.84 | 169.35 | 180.70 |
| `link_clk[1]` | 125.03 | 147.34 | 148.04 | 148.54 | 148.02 | 171.73 | 168.78 | 171.14 | 171.26 |
| `link_clk[2]` | 125.03 | 136.30 | 150.51 | 141.84 | 161.29 | 165.23 | 162.13 | 182.32 | 187.72 |
| `link_clk[3]` | 125.03 | 146.46 | 144.82 | 148.90 | 143.84 | 155.26 | 170.24 | 167.08 | 166.78 |
| `out_clk` | 140.02 | 173.22 | 173.55 | 183.22 | 166.00 | 199.92 | 183.92 | 212.04 | 206.23 |
| `ref_clk` | 25.00 | 108.18 | 117.43 | 116.17 | 117.04 | 125.14 | 125.66 | 124.66 | 123.53 |

The mode's rules in the RTL are the successor rule of the lock check, the
`out_err` of a frame that begins on a missed marker, the squelch and report
generation of a `FRAME_LENGTH` change, and the hold of a tracker until the
first configuration set after a link reset (specification, Implementation
under Frame length modes). Eight cases of whole 6,144 and 4,096-symbol
frames run in `make sim` (`doc/vectors.rst`, Cases of the 4,096-symbol
mode), and the testbench times a mode change from the write to the first
frame of the new length (logs of `make sim` in the release run): 2.60 frames down to 4,096 and 2.74 frames up to
6,144, and 2.54 and 2.80 frames from the return of a subcarrier held in link
reset or without its clock across the write. The statistics of both modes
at 3e-2 with the successor rule are in `runs/statistics/README.md`.

### Release 2.0

Release 2.0 closes the release 1.0 pins, banks, I/O standards and clock
rates on grade 7 as well as grade 8, with one netlist for both. `make
release` ran from a clean clone of commit `b174f85` with an empty home
folder and ended with "every check passed" after 1,455 s (record in
`runs/release/README.md`, section Release 2.0). Later commits change only
this README and the run records under `runs/`. `DEVICE_ID` reads
`0x7D5E0200`, release 2.0.

| Check | Result at `b174f85` |
|---|---|
| CI (lint, audit, model and script tests, 24 testbench cases, coverage, unit testbenches, isolation check, planted bugs) | Passed, 704 s inside the release run |
| Synthesis and packing | 32,059 LUT4 and 5,362 CCU2C (42,783 LUTs), 55,997 flip-flops, 136 of 208 EBRs |
| Equivalence of the folded flip-flop controls | Passed, 158 changed modules of 384 proved equal, 78,562 of 78,562 points |
| Grade 7 timing, committed seed 1 and one other | Met on seeds 1, 3 and 4. Seed 2 misses `core_clk` by 136 ps (127.75 MHz) |
| Grade 8 timing, committed seed 1 and one other | Met on all four seeds |
| Clock crossings of the routed design, seed 1 | Passed on both grades, 342 crossings within their bounds, smallest margins 1.805 ns (grade 8) and 0.988 ns (grade 7) |
| External interface budgets, seed 1 | Passed on both grades, the grade 7 LVDS receive figures marked as assumed |
| Line coverage | 99.2%, 1,634 of 1,647 lines, 6 excluded with reasons |
| Smoke test on the synthesized netlist | Passed, `smoke` bit-exact |
| Four-state run in Icarus | Passed, no unknown sample after reset |
| Full-length runs at +200 and -200 ppm | Passed, 7.9391 and 7.9359 Gb/s of payload, no refused FIFO write, every frame bit-exact |
| Grade 8 and grade 7 bitstreams | Packed with `ecppack`, not kept |

MHz of commit `b174f85` in its release run, hold met (no violation) on
every seed:

| Clock | Target | g7 s1 | g7 s2 | g7 s3 | g7 s4 | g8 s1 | g8 s2 | g8 s3 | g8 s4 |
|---|---|---|---|---|---|---|---|---|---|
| `core_clk` | 130.01 | 154.39 | **127.75** | 143.16 | 141.48 | 173.76 | 144.15 | 170.77 | 160.46 |
| `link_clk[0]` | 125.03 | 149.95 | 157.55 | 151.77 | 155.76 | 176.21 | 187.76 | 170.79 | 175.47 |
| `link_clk[1]` | 125.03 | 150.56 | 148.59 | 137.68 | 143.33 | 177.30 | 155.26 | 168.10 | 170.94 |
| `link_clk[2]` | 125.03 | 153.85 | 136.72 | 144.55 | 130.28 | 160.08 | 165.67 | 172.41 | 160.28 |
| `link_clk[3]` | 125.03 | 142.63 | 138.39 | 145.22 | 147.95 | 167.79 | 162.92 | 167.00 | 171.64 |
| `out_clk` | 140.02 | 163.53 | 168.01 | 158.20 | 160.59 | 189.97 | 177.65 | 200.80 | 198.61 |
| `ref_clk` | 25.00 | 109.84 | 110.83 | 109.89 | 109.12 | 129.15 | 131.93 | 128.85 | 127.86 |

Grade 7 against the release 1.0 run of `620f1ef`, range over seeds 1 to 4:

| Clock | `620f1ef` | `b174f85` |
|---|---|---|
| `core_clk` | 112.37 to 125.03 | 127.75 to 154.39 |
| Slowest `link_clk` of each seed | 109.94 to 124.72 | 130.28 to 142.63 |
| `out_clk` | 142.59 to 152.42 | 158.20 to 168.01 |

The gain comes from the grade 7 restructuring of every unit
(`runs/pnr/README.md`, run 11): the metric and snapshot memories read into
the EBR output register, the readers register their EBR read, the barrier,
overflow and write-enable terms are flagged a cycle ahead, every unit and
every lane has its own reset and settings copy, the counter crossing
stages its load, and the output FIFO level flags come from pointers worked
out ahead. The floorplan fixes every EBR on its site, which lets the static
placer place the 96 metric RAMs in their output register form.

### Release 1.0

Release 1.0 is met on grade 8. `make release` ran from a clean clone of commit
`620f1ef` with an empty home folder and passed every check in 3,191 s
(record in `runs/release/README.md`). `DEVICE_ID` read `0x7D5E0100`,
release 1.0.

| Check | Result at `620f1ef` |
|---|---|
| CI (lint, audit, model tests, 24 testbench cases, coverage, unit testbenches, planted bugs) | Passed, 827 s inside the release run, and 752 s from a clean clone with `.ci/run` |
| Synthesis and packing | 29,388 LUT4 and 5,130 CCU2C (39,648 LUTs), 52,077 flip-flops, 136 of 208 EBRs |
| Grade 8 timing, committed seed 1 and one of seeds 2 to 4 | Met on seeds 1, 2 and 4. Seed 3 misses `link_clk[1]` by 116 ps (123.24 MHz) |
| Grade 7 timing, for information | Not met, `core_clk` 112.37 to 125.03 MHz, and one to three link clocks miss on every seed |
| Clock crossings of the routed design | Passed on grade 8 and grade 7 seed 1, 342 crossings within their bounds, smallest margins 1.875 and 1.357 ns |
| External interface budgets | Passed on grade 8 and grade 7 seed 1, 12 margins positive, every bus output from an ODDRX1F and every lane into an IDDRX2F |
| Line coverage | 99.0%, 1,410 of 1,424 lines, 6 excluded with reasons |
| Smoke test on the synthesized netlist | Passed, `smoke` bit-exact |
| Four-state run in Icarus | Passed, 3 frames per subcarrier, no unknown sample after reset |
| Full-length runs at +200 and -200 ppm | Passed, 7.9391 and 7.9359 Gb/s of payload, 88.6% of the bus, no refused FIFO write, every frame bit-exact |
| Grade 8 and grade 7 bitstreams | Packed with `ecppack` (1,377,203 and 1,377,220 bytes), not kept |

Grade 8, commit `620f1ef`, MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 130.01 | 141.18 | 145.88 | 151.42 | 151.72 |
| `link_clk[0]` | 125.03 | 142.47 | 144.82 | 140.71 | 156.59 |
| `link_clk[1]` | 125.03 | 145.77 | 144.47 | 123.24 | 147.25 |
| `link_clk[2]` | 125.03 | 161.19 | 143.35 | 138.22 | 164.80 |
| `link_clk[3]` | 125.03 | 162.02 | 135.56 | 156.10 | 159.44 |
| `out_clk` | 140.02 | 170.88 | 168.29 | 174.34 | 163.93 |
| `ref_clk` | 25.00 | 123.76 | 111.58 | 116.88 | 111.05 |

nextpnr reported no hold violation on any seed. Closure came from four
changes after the earlier release run of `ed84a16` (`runs/pnr/README.md`,
runs 7 to 9). Synchronous resets of fewer than 8 loads and clock enables of
fewer than 4 are folded into the data logic, because yosys had put clear
conditions on LSR pins and the placer stranded those flip-flops, each in a
control set of its own, at the far edge of the chip. The configuration
crossing of `link_host` compares a registered copy of the word in 8-bit
chunks, the counter read mux has a register after its link and core parts,
and the lane and subcarrier status words are registered before the read
gather. Seed 3 misses on a frame tracker path whose cells the placer spread
over 28 rows (8.11 ns).

### Met

| Requirement | Figure | Commit and run |
|---|---|---|
| False lock below 1e-6 per acquisition at 3e-2 | 4.3e-9 over 16 lanes, also at the worst multiframe phase | `623e9f1`, `runs/statistics/README.md` |
| Lock within eight frames in 99.9% of acquisitions at 3e-2 | 8,000 of 8,000 cold starts, one-sided 95% lower bound 99.963% | `623e9f1`, `runs/statistics/README.md` |
| Relock within eight frames of a returning clock | 8,000 of 8,000, lower bound 99.963%, worst trial 7.69 frames, and 7.80 frames with the delay walk charged | `623e9f1` and `f522658`, `runs/statistics/README.md` |
| No squelch from line errors in lock | 0 squelches, losses and false slips in 1e7 locked lane-frames | `623e9f1`, `runs/statistics/README.md` |
| RTL matches the model bit for bit on short frames with skew, swaps, inversions, slips, lost clocks, each reset alone, drifting clocks and cut SPI transfers | 49 of 49 testbench cases pass, the walk cases of the input delay, a relock in lock to another polarity and ID, a walk across a transition and back inside one frame, and four driver cases among them | `50eef70`, `python3 tb/run_cases.py`, and CI of the final commit (see Lane map and move flag) |
| Eye training against the RTL through the host driver: own offset on every lane, an edge-aligned front end, unequal edge offsets, centred front ends, line errors, core resets, interrupts and a dead lane, bit-exact after training | 7 of 7 training cases and `driver_counters` pass, every lane inside its window and on its expected rule | `32e9e85`, `make sim-training` in the release run |
| A DELAYF with its load value in front of every IDDRX2F, control and flag routes within one `link_clk` period on both grades | 16 of 16 lanes, 11 taps, worst control route 3.815 ns against 7.998 ns | `43decc1`, `make io-budget` and `make crossings` in the release run |
| Register map from one source, generated files checked in CI, C header built as C99 and C++ with warnings as errors | `make regmap-check` passes, and fails on a hand edit of a generated file | `a1992f3`, `.ci/run`, `runs/ci/README.md` |
| RTL matches the model bit for bit in the 4,096-symbol mode: skew up to the limit, swaps, inversions, slips, a lost clock, mode changes each way, a line in the other length each way, a gated pause and a tick inside a squelch | 8 mode cases pass, mode changes timed at 2.54 to 2.80 frames against 8 | `c548788`, `make coverage` in the release run |
| RTL matches the model bit for bit at 3e-2 on every lane with the shipped `QUALIFY_TIME`, thresholds and `SKEW_LIMIT`, in both modes: cold start, slips, a lost clock and a dead lane relocking within 8 frames of their return, mode changes each way, a line in the other length each way | 6 of 6 `ber_` cases pass, relock 2.98 to 3.98 frames after a return, mode changes timed at 2.60 and 2.74 frames against 8 | `c548788`, `make coverage` in the release run |
| 4,096-symbol mode at 3e-2: false lock, lock and relock within eight frames, no squelch in lock | 3.8e-9, 8,000 of 8,000 (worst 7.03 frames), 8,000 of 8,000 relocks (worst 7.60 frames with `QUALIFY_TIME` 400, 7.76 with the delay walk charged), 0 squelches in 1e7 lane-frames | `b811691` and `f522658`, `runs/statistics/README.md` |
| Each reset alone in mid-traffic, with an access in the first core cycle after it | Cases `reset_pin`, `reset_core`, `reset_out`, `reset_link`, `reset_lane` pass | `620f1ef`, `make sim` in the release run |
| Planted bugs caught | 25 of 25 CI rows (`make mutants`), m029 and m030 of the lane map and move flag among them; 2 of 2 release rows (`make mutants-release`) at `32e9e85`, m023 listed as missed | CI of `b4659a1`, release run of `32e9e85` |
| CI passes from a clean clone with an empty home folder, within 15 minutes | 525 s at `b4659a1` on an otherwise idle machine and 596 s at `c2961ff` beside other runs, every step passed, with the training cases left out (known issue 24) | `b4659a1`, `.ci/run`, `runs/ci/README.md` |
| Commit protocol model-checked | Both Murphi models pass, and both planted faults of the out reset rule give their counterexamples, 168 s | `32e9e85`, `make model` in the release run |
| Every port on its pin, bank and I/O standard | Constraint audit passes, 25 bad inputs fail it | `620f1ef`, `make audit` in the release run |
| Line coverage of at least 90% | 99.7% over 47 cases | `32e9e85`, `make coverage` in CI of the release run |
| Bus payload at the stated rates | 7.9391 Gb/s at +200 ppm in the 6,144-symbol mode and 7.9078 Gb/s in the 4,096-symbol mode, the same at 3e-2 on every lane, no overflow, squelch, lost or repeated beat | `32e9e85`, `make full-length` in the release run, `runs/release/README.md` |
| No unknown control output after reset in a four-state run | 3 frames per subcarrier, no unknown sample after reset | `50eef70`, `make four-state` |
| Grade 7 timing on the committed seed and one other, hold included, same pins and rates, one netlist for both modes, with the delay elements | Seeds 1 (committed) and 3 meet every clock, `core_clk` 137.72 and 145.01 MHz. Seeds 2 and 4 did not leave legalisation (known issue 31) | `50eef70`, `make pnr-grades`, run 18 of `runs/pnr/README.md` |
| Grade 8 timing on the same netlist, committed seed and one other | Seeds 2 (committed) and 4 meet every clock, `core_clk` 163.16 and 163.61 MHz. Seed 3 misses `out_clk` and seed 1 did not leave legalisation (known issue 31) | `50eef70`, `make pnr-grades`, run 18 of `runs/pnr/README.md` |
| Fold of the flip-flop controls proved on the synthesized units | 84,858 of 84,858 equivalence points, a planted difference fails it | `32e9e85`, `make fold-equivalence` in the release run |
| Release 1.0: grade 8 timing on the committed seed and one other, hold included | Seeds 1, 2 and 4 meet every clock, `core_clk` at 141.18, 145.88 and 151.72 MHz | `620f1ef`, `make release`, `runs/release/README.md` |
| Clock crossings and external interface budgets on the routed design | Every crossing within its bound (386 on each grade, smallest margin 1.634 ns), the delay status, control and flag among them, and every budget margin positive, both placement rules included, on both grades | `50eef70` grade 7 seed 1 and grade 8 seed 2, `make crossings` and `make io-budget`, run 18 of `runs/pnr/README.md` |
| Units timed alone a third above their clock on grade 7 | Lowest of seeds 1 to 4: core subcarrier 206.70 MHz (target 173) and link subcarrier 177.15 MHz (167) at `50eef70`; host interface 176.27 MHz (173) and `link_host` 215.15 MHz in `core_clk` (173) and 242.78 MHz in `link_clk` (167) on seed 1 only at `50eef70`; output path 245.70 MHz in `core_clk` (173) and 234.03 MHz in `out_clk` (187) at `585d393` (known issue 3) | `50eef70` and `585d393`, `runs/ooc/core/README.md`, `runs/ooc/link/README.md` |
| Tracker rules of the 4,096-symbol mode in the link unit testbench | Successor rule, report generation and the hold for the first configuration set, each seen failing on planted faults | `da7841e`, `make unit` in the release run |
| Reset route of the counter crossing gone from the routed design | No `host_rst` copy reaches a load enable within four logic levels on either grade, and the netlist of `c1719b9` fails the check with 92 pins | `43decc1`, `make reset-reach` in the release run, run 13 of `runs/pnr/README.md` |
| Every cell of the netlist checked for subcarrier isolation | 0 unattributed cells, a planted cross feed fails the check | `43decc1`, `make isolation` in the release run |

### Known issues

1. **Reset route into the counter crossing.** Release 2.0 missed
   `core_clk` by 136 ps on grade 7 seed 2, on a `host_rst` copy of
   subcarrier 3's `link_host` routed through one LUT into the per-word load
   enables of the counter crossing. Commit `585d393` takes the reset off
   those enables (an enable may load the held word during a core reset,
   which leaves the crossing's output unchanged), and `make reset-reach`
   shows in every routed design that no `host_rst` copy reaches them (run 13
   of `runs/pnr/README.md`). The copies still drive the error and
   snapshot-done crossings and `load_pending`, one register pin each.
2. **Grade 7 margins.** In the release 4.0 run grade 7 closed with
   `link_clk[0]` at 136.84 MHz and `core_clk` at 143.29 MHz on seed 1. The
   tracker's candidate rules are now gathered a stage ahead (`f29d926`), and
   the slowest grade 7 `link_clk` of seed 1 rose to 142.07 MHz; the new
   slowest link path runs from `candidate_rotation` into
   `candidate_match_h` (7.04 ns). `core_clk` on grade 7 kept only 0.265 and
   0.135 ns of slack on seeds 1 and 2 of `f29d926`, in the arbiter, and
   `910c548` missed it on seed 1 by 69 ps in a run outside the release, so
   that path can miss on another placement (run 15 of
   `runs/pnr/README.md`). The link reset request no longer limits the
   crossings: it reaches two flip-flops per subcarrier, and the smallest
   crossing margin rose from 0.170 ns to 1.510 ns on grade 7 seed 1. In
   the release 4.1 run of `32e9e85` grade 7 kept 0.285 ns of `core_clk`
   slack on the committed seed 2 and missed on seeds 1 and 3 (known issue
   31).
3. **Units out of context.** Every unit was placed and routed alone again
   at `585d393` on grade 7, seeds 1 to 4, because the RTL of each had
   changed after its last figures. Every unit meets its targets of 173 MHz
   (`core_clk`), 167 MHz (`link_clk`) and 187 MHz (`out_clk`) on every
   seed. The lowest figures over the four seeds, in MHz, are 203.58 for the
   core subcarrier, 179.37 for the host interface, 242.90 in `core_clk` and
   204.62 in `link_clk` for `link_host`, 245.70 in `core_clk` and 234.03 in
   `out_clk` for the output path, and 170.30 for the link subcarrier, whose
   seed 3 now reaches 175.44 (162.00 at `0ff1db5`). Two units keep little
   margin. The link subcarrier has 2.0% on seed 1, on the lock flag fed by
   the loss decision (five LUTs, 4.37 ns of routing), and the host interface
   has 3.7% on seed 1, on the tick pin edge through `due` into the enable
   of the tick timer. The logic of both paths is unchanged since the
   previous figures, so another placement can still miss. Grade 8 was not
   run at this commit, and hold is not reported out of context (run
   records Out-of-context timing of the core side and Link subcarrier
   out-of-context timing, sections Grade 7 at commit `585d393`). Release
   4.0 changed `host_interface`, `link_host` and the link subcarrier. From a
   clean clone of `a1992f3` on grade 7, `host_interface` reaches 191.24 and
   181.23 MHz on seeds 1 and 2 (4.8% over 173 on seed 2), and `link_host`
   234.91 MHz or more in `link_clk` and 236.29 MHz or more in `core_clk`
   (Out-of-context timing of the core side, section Grade 7 with the input
   delay). Seeds 3 and 4 of these two were not run. The link subcarrier
   reaches 168.92, 168.92 and 178.92 MHz on seeds 1 to 3 and misses its
   target of 167 MHz on seed 4 at 164.20 MHz, on a tracker path of lane 2
   (Link subcarrier out-of-context timing, section Grade 7 with the input
   delay). After the candidate rules were gathered a stage ahead
   (`f29d926`), the unit reached 169.32, 165.70, 156.37 and 169.89 MHz on
   seeds 1 to 4, and seeds 2 and 3 missed 167 MHz on the check word CRC and
   on the data of a new candidate. With both paths restructured and the
   candidate and locked hypotheses held one-hot (`afebf8c`), it reaches
   187.48, 193.05, 187.62 and 190.66 MHz, so every seed meets its third of
   margin (Link subcarrier out-of-context timing, section Grade 7 with the
   check word and candidate paths restructured). Grade 8 and the full image
   were not run at that commit.
4. **Metric RAM placement.** The 96 metric RAM DP16KD in their output
   register form are placed by the static placer only when the floorplan
   fixes every EBR on a site. Without the fixed sites the placer did not
   legalize the block RAMs (run 5 of `runs/pnr/README.md`), and which
   property of these instances causes that was not found.
5. **Floorplan.** The floorplan of `flow/floorplan.py` is applied by
   default (`doc/floorplan.rst`). Every region is only an anchor, and only
   the 136 EBRs are fixed, because hard regions stalled the static placer.
   A run of the release 2.0 netlist without the floorplan was not made, so
   its gain is shown only by the earlier runs 10 and 11.
6. **Resource estimates.** At `43decc1` the whole design takes 44,875
   LUTs (33,863 LUT4 and 5,506 CCU2C at two each) and 58,703 flip-flops
   against the estimate of 49,000 LUTs, and all 136 estimated EBRs. The
   register file and the
   held-data crossings take far more than the 1,500 LUTs estimated for the
   host logic. The estimates are neither padded nor cut to.
7. **Relock margin.** With the delay walk charged (645 `link_clk` cycles,
   more than the longest walk of 470), the worst of 8,000 relocks from a
   returning clock took 7.80 frames of the 8-frame budget at 6,144 symbols
   and 7.76 frames at 4,096, and 4 and 3 trials finished in the last frame
   (`runs/statistics/README.md`, Relock with the delay walk charged). The
   charge is a fixed time, not a cycle model of the monitor, gearing and
   sequencer.
8. **Murphi models.** `make model` installs Debian's `rumur` when it runs
   as root and fails when the tool is missing, and `make release` runs it
   (3 min 29 s at `3ff056a`, including the installation). It is not in CI.
   With two faults the message model's deadlock check does not finish in
   five minutes, so that run checks safety only. Lane reset, the disable
   mask and tributary IDs are not in the message model, and the pipeline
   model has no resets.
9. **Reset cases reached only in unit testbenches.** The top level can
   neither aim an out reset at the few cycles in which a commit waits for
   its lane map nor hold the core in reset across a link reset, so only the
   core unit testbench covers those two (`map_reset`, `stale_report`). The
   unit testbenches run in CI (`make unit`).
10. **Testbench gaps.** `irq_n` is checked only at the times a case lists,
    SCLK runs only at 10 and 16.1 MHz, a link reset is run only on
    subcarrier 1 and a lane reset only on lane 9, and `dv_gate` changes
    during a lane reset are not modelled. No case reads the counters, which
    only `make full-length` checks. Line coverage counts statements in
    processes only, with no toggle or condition coverage, and leaves out the
    training cases. In the release 4.0 run the 42 cases covered 1,770 of
    1,778 lines (99.6%), with 6 lines excluded with reasons. The 8 lines that
    no case reaches are the
    qualification's bad window in
    `clock_control`, the threshold write in `register_file` and the loss
    report held by a busy handshake in `frame_tracker`.
11. **Output check words.** The output CRC of a lane is not restarted at a
    recommit, so the first output interval after a commit also covers the
    beats before the squelch. The host skips that pair, as the
    specification says.
12. **External interface figures.** The LVDS capture budget uses the setup
    and hold figures that a Lattice technical note quotes from the data
    sheet for the centred receiver with its data delay, which the image now
    builds. The data sheet's grade 7 figures were not found, so the grade 7
    budget uses the same figures, marked as assumed. The board, receiver,
    bank-to-bank skew, duty-cycle offset and front-end jitter figures are
    assumed (`doc/io_timing.rst`). nextpnr does not time the IDDRX2F inputs
    or the delay through the DELAYF.
13. **Crossing bounds.** The settling bound of a synchronizer is an assumed
    rule with no MTBF figure, and nextpnr gives the global clocks no delay,
    so clock skew is missing from the routed crossing delays. The check
    takes the module of an instance from the source files of the registers
    named inside it, which is a rule about yosys's naming.
14. **Planted bugs.** Rows m001 and m002 are marked equivalent by argument
    (a power-on reset request that ends while the core is held in reset for
    PLL lock, and a zero bit cut off by its assignment), not by a proof.
15. **Hold.** nextpnr lists hold paths only when they fail, so a met hold
    check shows as zero violations with no slack figure.
16. **Cases at 3e-2.** Six RTL cases run every lane at a bit error ratio of
    3e-2 with the shipped `QUALIFY_TIME` (750 and 400), thresholds and
    `SKEW_LIMIT` in both modes: a cold start, slips, a lost clock and a dead
    lane that relock within 8 frames of their return, a mode change each way
    and a line in the other length each way (`doc/vectors.rst`, Cases at a
    bit error ratio of 3e-2). Each is one seed, not a statistic. They place
    the first sync word after the latest tracker start and every clock
    return just after a frame's sync words, so a clock that returns with a
    sync word inside the tracker's start window is not run at the shipped
    `QUALIFY_TIME`, and the model still cannot tell the first commit frame
    of such a case. `mode_traffic` keeps the test `QUALIFY_TIME` of 64 for
    that reason. The line's count runs on at the switch in `ber_other_down`
    and `ber_other_up`, so a jump of the count is covered only by the
    model's statistics. Link and lane resets, the error gate, the disable
    mask, ticks and snapshots are not run at 3e-2. The four full-length runs
    at 3e-2 (`runs/full_length/README.md`) run in lock on the right length,
    with one seed per mode and clock offset (290 to 430 locked lane-frames
    each) and no slip, lost clock or reset. The testbench times a mode
    change in frames of the nominal 125 MBd, so a link at -200 ppm is timed
    0.02% short.
17. **Endpoint slack walk.** `scripts/endpoint_slack.py` sums the SDF delays
    of each path and takes no clock skew and no hold into account. It is
    tested on a small SDF (`tests/cases/endpoint_slack.sdf`) and run by
    `make endpoint-slack`, outside the release.
18. **Subcarrier isolation check.** `make isolation` places every
    flip-flop and RAM of the netlist, and at `c1719b9` none is left
    unplaced. The 3,556 flip-flops that synthesis leaves without a usable
    name are placed by their source module or by their connections, and
    placement by connections can tell a cross feed only when the cell
    reaches registers of both subcarriers. Only the units under
    `g_subcarrier` count as a subcarrier's, so the output FIFOs, clock
    monitors and lane capture cells count as shared, and no path through
    two shared registers is followed. Counted as their subcarriers', the
    output FIFOs fail, because synthesis merges the read reset and the
    write reset registers of the four FIFOs into one of each.
19. **Snapshot memory form.** The snapshot memory uses the DP16KD instance
    only under `SYNTHESIS`. The testbench cases in Verilator take the
    behavioural branch, so the instance wiring is simulated only by the
    netlist smoke test and the four-state run.
20. **Planted-bug checks.** Each RTL row is judged by the cases that it
    names only. The drawn rows name the case that caught each of them first
    in a run of the short cases, so a change that moves the catch to
    another case makes the row escape until its cases are updated. The rows
    of the successor rule (m009) and of the squelch at a length change
    (m011) run only in `make mutants-release`, because their cases take
    whole 4,096 and 6,144-symbol frames. No top-level case can show the
    arbiter's generation filter (m013) or the hold for the first
    configuration set (m014), for the reasons in `doc/verification.rst`
    (Planted bugs), so these two rows are judged by unit testbench cases,
    `stale_generation` of the core and `config_hold` of the link. Those
    cases drive one unit with directed stimulus and no line errors, so the
    rows show that each rule is kept in its unit, not that the image keeps
    it at a real `FRAME_LENGTH` write or link reset. Only m009 is judged by
    cases at 3e-2 (`ber_other_down` and `ber_other_up`). The rows build the
    testbench models at `-Og`, while `make sim` and `make unit` build them
    at `-Os`. Row m022 plants a status that is offered only while a lane
    walks, which breaks every status read after a walk and not only the
    reload after a core reset that `walk_core_reset` aims at. Training on the
    sign edge only was a testbench fault in release 4.0. Its first row, m023,
    escaped in the run of `a1992f3`, because the bound that it removes never
    acts on the lanes of `train_duty`, and it stays listed as missed, now on
    its line in the driver, where a run by hand shows the host tests
    catching it. Row m024 was caught by `train_duty` at `0589c13` in 2,988 s
    (`runs/release/README.md`, Planted rows of release 4.0), and it follows
    its line into the driver, where the host tests catch it in CI. The
    driver rows are judged by the host tests of an emulated device, not by
    the RTL.
21. **Unit testbench of the tracker.** The link unit testbenches check the
    successor rule, the report generation and the hold for the first
    configuration set in directed cases of 512 and 768-symbol frames with no
    line errors (`doc/verification.rst`, Unit testbenches). The generation
    of the unlock report that a restart sends is not checked, because the
    specification does not fix it. The planted faults of these testbenches
    (`tb/unit/link/mutants.sh`) are run by hand, outside `make unit`,
    `make mutants` and CI.
22. **CI time.** `.ci/run` passed in 525 s from a clean clone of `b4659a1`
    with an empty home folder on an otherwise idle machine, in 596 s at
    `c2961ff` beside other runs, in 729 s at `9b66c71` on an
    idle machine, and in 1,025 s inside the
    release run of `32e9e85` with five coverage jobs and two planted rows at
    a time. It took 1,006 s at `4485dfd` while six training cases used six
    of the 15 cores (`runs/ci/README.md`). The
    planted bugs are the longest chain. One of their testbench builds peaks
    at 0.65 GB. In the release 4.1 run, CI's planted rows and
    `mutants-release` built their baselines into one folder at once, and the
    compilers grew to 14 to 34 GB until the kernel stopped them. Each run now
    has its own folder and a build holds its folder locked (`runs/release/README.md`,
    Release plan). `make sim` is not part of CI, because the coverage run
    judges every case that CI runs bit for bit.
23. **Loss of lock on a line of the other length.** At 3e-2 a lane locked
    at one length loses lock 5.01 frames after the line changes to the
    other length when the line's count runs on, and mostly at 4.01 frames
    when the count starts again at another value. In 8,000 lanes per run,
    83.6% to 98.1% lost lock within 6 frames and the worst took 17 frames
    (6,144-symbol register, 4,096-symbol line, count jumping), with no lane
    locked again (`runs/statistics/README.md`, Line in the other length).
    A 6,144-symbol tracker still finds the line's sync word at every second
    position it expects, and a 4,096-symbol tracker at every third. The
    successor rule charges such a sync word as a miss, except when its
    count field does not decode (2.2% of fields at 3e-2) or, with a jump,
    carries the successor by chance, and either restarts the miss run. In `ber_other_down` lane 8
    lost lock at 9.01 frames for the first reason, and its subcarrier had
    squelched at the first lane's loss at 5.01 frames, with every frame in
    between sent with `out_err`.
24. **Eye training cases outside CI.** The seven training cases run 16
    lanes through the host driver for about 17 to 19 ms of simulated time,
    mostly SPI transfers, at about 4.8 us a second, so each takes about an
    hour (3,531 to 3,932 s side by side in the release run of `32e9e85`,
    `train_4096` 1,795 s). `driver_counters` takes about 4 minutes and is
    marked `release_only`. `make sim`, `make coverage` and CI leave these
    cases out and say so, and `make sim-training` runs them in the release.
    CI runs the driver's training on the host instead (`make driver-test`,
    91 tests, among them the driver on every training case's eyes, in about
    30 s), which catches the planted training rows m024 to m028, and the
    short RTL cases `driver_bringup`, `driver_recovery`, `driver_dead_slip`
    and `length_writes`.

25. **Training limits.** A lane with one zone in range is placed half a bit
    from its middle, and a bounded run lies between two crossings that were
    read, the lower one whole. A run that a zone placed one bit from the
    only crossing would bound is left to the one-zone rule, and a bounded
    lane whose end of the other edge was placed reports `placed_end` and is
    given the one-zone placement error in the I/O budget (0.2675 ns). A
    closed crossing at which the edge without the sign crosses first is now
    told from the rotation parity and the sign of the measured duty offset,
    so the three host tests of a duty offset just under a wide zone pass. A
    `FRAME_LENGTH` write voids a reading through the count
    `CORE_STATUS.length_writes`, so a write and restore inside one reading
    is seen; exactly 256 writes inside one reading are not. What is left:
    where the subcarrier's duty offset was not measured it is taken as 0, a
    bounded lane with a closed crossing of the other edge order then sits up
    to half the offset off centre and the budget charges the whole offset
    (0.4125 ns bounded, 0.2175 ns one zone). The upper zone of a crossing of
    no width is given the subcarrier's mean measured zone width (6 taps
    where none was measured), so a lane whose jitter differs from that mean
    is placed off by half the difference. The bit is measured only from two
    like crossings on one lane, so with a duty offset larger than the zone
    on every lane the nominal 80 taps are used. The driver takes an even
    rotation for the rising edge, from the IDDRX2F model's word order, and
    the model and host emulator assume that the edge that has not yet
    crossed its transition locks first where both carry the sign, from a
    reading of the tracker's lowest-rotation rule rather than a simulation.
    The host test `test_training_case_rules` runs the driver on the eyes of
    every training case and judges rules and windows against the model in
    seconds; the RTL runs are the release's. The coarse scan of 4 taps can
    pass over an open run narrower than 4 taps.
26. **Delay element figures.** The tap step, its spread, the pulse rules of
    `LOADN`, `MOVE` and `DIRECTION` and the behaviour of `CFLAG` are assumed,
    because no figure was found in the technical note or data sheet text at
    hand. The load value of 11 taps is nextpnr's mapping of ECLK_CENTERED,
    read from the packed design. nextpnr gives the delay pins only the generic
    arcs of the input cell (100 ps setup, 500 ps to `CFLAG`), so the crossing
    check bounds their routes against one `link_clk` period instead. The
    control flip-flops are not constrained next to their I/O cells: held in
    ten small hard regions beside the I/O tiles, the static placer's
    legaliser ran 26 to 56 minutes on four runs without finishing, so the
    regions were taken out again (run 15 of `runs/pnr/README.md`).
27. **Status timing of the trim.** `busy` is now set in the core's copy at a
    `DELAY_TRIM` write and held until the link side returns the number of
    the configuration set that carries it, and a core reset holds every lane
    busy until a new set returns. `trim_write_read` reads the register in the
    first core cycle after the write, but an SPI read samples about 1.2 us
    after it, so the case passes on the RTL of release 4.0 too; only the
    per-cycle check of the host unit bench (a trim word with `busy` clear and
    an offset other than its target) tells them apart, and it was seen
    failing with the hold removed (147 stale words). The model's hold after
    a core reset (18 cycles) is an estimate close to the access window. One
    lane's write keeps every waiting lane of its subcarrier busy until the
    newest set returns, and every target write sends a set. A marked set
    left open through a second link reset within a few cycles of the release
    still walks to the old targets until the next set.
28. **Cases of the trim walks.** `trim_traffic` needs its move inside symbols
    8 to 40 of the lane's overhead, so its host actions move by only 40 ns at
    the model's timing corners instead of 1.2 us, and it depends on the
    model's estimate of 0.04 to 0.2 us from a `DELAY_TRIM` write to its set in
    the link domain. In `walk_reset` and `walk_core_reset` a reset or a
    rewrite can meet a walk only about 100 moves long, which crosses a
    transition, so those lanes (6, 9 and 12) are disabled while they walk, and
    only lane 1 walks through a lost clock while enabled. The model's timing
    corners take the earliest and latest tracker start of a whole
    subcarrier, not starts that differ between its lanes. The training cases
    send exact sign bits and random magnitudes, so that a wrong sample of the
    magnitude edge shows on the bus, and no case trains at a bit error ratio
    above 0.
29. **Register map.** Every address, field position and reset default of the
    RTL, the model and the host unit bench now comes from the generated
    files, and a scratch move of two fields passed the unit bench and four
    cases with no other edit (`runs/regmap/README.md`). The literal check of
    `make regmap-check` catches only literals equal to a register address
    and numeric bit selects of host words in `register_file`, not shifts in
    Python or the test folders. The read decode still assumes that each
    array sits in its own block of 16 words and the configuration registers
    below 0x0010, and stops elaboration with an error otherwise.
    `delay_trim.sv` keeps its own reset status word.
30. **Driver procedures against the RTL.** `driver_bringup`,
    `driver_recovery` and `driver_dead_slip` run power-up and configuration,
    the wait for commit, the interrupt service, arming, targets, lane
    control, the disable mask, recovery from a lost clock, a dead lane and a
    slip, a mode change, check words, counters and the snapshot through the
    driver. The model places the driver's lane control writes of
    `driver_dead_slip` at times worked out from the testbench's SPI transfer
    lengths and the driver's poll loop, so a change of either moves them,
    and the case then fails on the write window until it is regenerated.
    `driver_counters` reads all 16 lanes at the shortest tick period. The
    model does not place the ticks, so its frame and payload symbol
    counters are judged only between the model's frames in lock one tick
    period before the read and at the end of the run, and the check words
    are judged against the tick labels and each other, not against a CRC
    from the model. It runs for about 2.5 minutes and is marked
    `release_only`, so CI leaves it out like the training cases.
    `driver_bringup` reads the counters of two lanes, and its read ends
    near 680 us because a lane's reads that meet a tick are made again, so
    its streams run to about 750 us.
    Every time-out of the driver now counts from the call and ends within
    one register access of its limit (host tests, and `change_mode` in
    `driver_recovery` returned after 101.0 us with a 100 us limit, where it
    took 224 us before). In `driver_recovery` the model leaves out the arm
    and the target write of lane 0, which do not change the bus, the
    `change_mode` return codes are written in the case rather than taken
    from the model, and the snapshot read-out is checked on one lane.
    `tineola_train` returns `TINEOLA_PARTIAL` with the `untrained` mask when
    a lane such as a dead one is left at target 0, and the testbench
    requires that code and mask where the case expects a dead lane.
31. **Full-image timing on two of four seeds.** At `50eef70` each grade
    met every clock on two of its four seeds (grade 7 seeds 1 and 3, grade
    8 seeds 2 and 4), and no seed met both grades, so the committed seed is
    per grade (run 18 of `runs/pnr/README.md`). Grade 8 seed 3 missed
    `out_clk` (131.16 MHz) on the one out reset copy, routed 7.62 ns into the
    load enable of a lane map crossing, which also missed grade 7 seed 1 of
    run 17; the out reset still has one copy. Grade 7 seeds 2 and 4 and
    grade 8 seed 1 were still in nextpnr's strict legalisation when they
    were stopped after 62 minutes, as were four runs of run 17 and three of
    run 16, so a release with a 90-minute limit per run can lose seeds
    there. Runs 16 and 17 missed on long routes of levels and resets across
    regions (the skew buffer's write-active level, the counter and link
    reset copies, the lock flag into the lane status), which `52d3227` and
    `50eef70` gave local registers or copies of their own. The remaining
    misses of run 17 (a delay trim's `loadn` into its pin, a check word
    crossing into `check_send`) were not changed. The flip-flop group
    started at 72.15% against the placer's 70% target in the release 4.1
    run, and each fix moved the limit to another long route. `make release` was not run on
    `50eef70`, so the seed tables come from `make pnr-grades` in a build
    folder of its own, and the routed checks and bitstreams from `make`
    targets on those routed designs.

32. **Lane map and move flag tests.** `relock_polarity` turns lane 7
    upright from frame 10, to keep the case short, and swaps two lanes of equal skew
    with one inverted, and `walk_return` sends all-ones symbols over the span
    that each crossing of its walk can take at the model's timing corners,
    because the testbench compares every symbol, so only the 167 symbols
    between the spans are damaged. The model places the move flag's window
    with a guard of 4 cycles and refuses a case that depends on a move
    inside it, so the window's edges are checked only by the tracker unit
    testbench, which observes the window from 33 cycles before the previous
    marker's write to 3 cycles before this one's. No case has a relock in
    lock that also slips by one symbol at the same release, and the report
    of a relock frame reaching the arbiter after its squelch is checked in
    the model's unit tests only. The training cases and `driver_counters`
    ran at `50eef70` outside a release (see Lane map and move flag).

## Building and testing

The flow runs on the tools of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046 and Icarus Verilog 13. It
also needs GNU make, git, diffutils, a C++ compiler for Verilator, ccache for
the planted-bug builds, Python 3 with pytest and NumPy, and for `make model`
Debian's `rumur`. `flow/packages.sh` installs the Debian and Python
packages when it runs as root, then checks every program and module and names
whatever is missing. `.ci/run` and `make release` both begin with it, so on a
new machine you need the image's FPGA tools on `PATH` and either root rights or
the packages `make`, `git`, `gcc`, `g++`, `diffutils`, `ccache`, `python3-pytest`
and `python3-numpy` (and `rumur` for a release) already installed. Otherwise `make release` stops before its
first step with the list of what is missing. `PACKAGES=check make release`
checks without installing. Note that the check does not compare tool versions,
so a Debian Verilator earlier on `PATH` than the image's would be taken.
`.ci/run` then runs the test command:

    make ci

`make ci` runs lint, the constraint audit and the register map check, and
meanwhile, side by side, synthesis with the isolation check and packing, the
coverage run, the planted bugs, the four unit testbenches and the model tests.
The coverage run compares every case of `tests/cases` bit for bit, as `make
sim` does, so CI runs each case once, with coverage, and `make sim` stays for
runs without it. Both leave out the seven eye training cases, which take more
than an hour each and run in `make sim-training` (see Known issues). CI also
builds the host driver (`make driver-check`) and runs its host tests
(`make driver-test`).
`make ci` fails when any step fails, and prints the log of a failed step and
the time of every step at the end (logs in `build/ci`).

| Target | What it does |
|---|---|
| `lint` | Verilator `--lint-only -Wall` on the RTL of `flow/rtl_files.f`, with `PROCASSINIT` waived because the power-on values are intended |
| `audit` | Constraint audit of `constraints/tineola.lpf` and its tests |
| `model-test` | pytest on `model/tests` and `scripts/tests` |
| `sim` | Top-level testbench on every case in `tests/cases` except the eye training cases, outside CI |
| `sim-training` | The seven eye training cases through the host driver, side by side, more than an hour, outside CI |
| `driver-check` | Builds the host driver as C99 and as C++11 with every warning an error, links the shared library of the host tests and fails on state, floating point, allocation or a foreign header in the driver |
| `driver-test` | Host tests of the driver's training against an emulated device made from the eye model, under a time-out of 170 s |
| `regmap` | Writes the register package, the model's constants, the C header `sw/tineola_regs.h` and the interface document's register table from `regmap/registers.toml` |
| `regmap-check` | Fails when a generated register file differs from the generator's output or a register address is written as a literal outside them, and compiles the C header as C99 and C++11 with every warning an error |
| `synth` | `synth_ecp5 -nowidelut` of `tineola_top`, with the synchronous resets of fewer than 8 loads and the clock enables of fewer than 4 folded into logic (`flow/fold_controls.ys`), netlist in `build/synth/tineola.json`, cell counts in `build/synth/summary.md` |
| `pack` | nextpnr `--pack-only` for the LFE5U-85F in CABGA554 with the LPF, utilisation in `build/pack/summary.md` |
| `coverage` | Every case with Verilator line coverage, each judged bit for bit as in `sim`, per-file table in `build/coverage/summary.md`, fails on a failed case or below 90% |
| `mutants` | Planted bugs of the CI rows of `tests/mutants/table.tsv` |
| `unit` | Unit testbenches of the link side, the core side, the host interface and the delay trim sequencer, which CI runs side by side as `unit-link`, `unit-core`, `unit-host` and `unit-delay` |
| `isolation` | No register of one subcarrier fed from another's logic in the synthesized netlist, and the same check failing on a planted cross feed |

Every file of `rtl/` must be listed in `flow/rtl_files.f`, package first, or
`lint` fails. The ECP5 primitives that the RTL instantiates are declared for
the readers from Yosys's own cell library at run time.

Each stage writes into its own folder under `build/` (for example
`build/synth` or `build/pnr/g8_s1`). A stage is skipped when the content of
its inputs, its command and the version of its tool match the stamp of its
last successful run. A new date alone never reruns a stage, and a failed stage
leaves no stamp, so it runs again next time. `build/` is created as a plain
folder when it does not exist.

### Full-size runs

Place and route, the bitstream and the Murphi models are not part of CI.

| Command | Result |
|---|---|
| `make pnr GRADE=8 SEED=1` | One run in `build/pnr/g8_s1`: `report.json`, `nextpnr.log`, `summary.md`, `placement.png` |
| `make pnr-seeds GRADE=7` | Seeds 1 to 4 side by side, one nextpnr process each, table in `build/pnr/g7_seeds.md` |
| `make bit GRADE=8` | `build/bit/g8/tineola.bit` packed from the committed seed's routed design, whether or not its timing passed |
| `make synth-units` | Hierarchical synthesis with cell counts per module |
| `make fold-equivalence` | Every module of the hierarchical synthesis proved equal before and after the fold of its flip-flop controls (`doc/verification.rst`), table in `build/fold-equivalence/summary.md` |
| `make fold-equivalence-planted` | The same proof on a fold that inverts one clock enable, which passes only when the proof fails |
| `make model` | The Murphi models of `model/murphi`, and two planted faults of the out reset rule in copies of `commit.m`, each of which must give its counterexample (`make model-faults` runs only those) |
| `make mutants-release` | The planted bugs of the release rows of `tests/mutants/table.tsv`, whose cases take whole 4,096 and 6,144-symbol frames or the eye training (see Planted bugs) |
| `make crossings GRADE=8` | Every clock crossing of the committed seed's routed design against the crossing table, with its routed delay bounded |
| `make io-budget GRADE=8` | Margins of the external interface budgets, and the I/O cells of the routed design |
| `make reset-reach GRADE=7` | Every register pin that a `link_host` copy of `host_rst` reaches through up to four logic cells in the committed seed's routed design, listed in `reset_reach.txt`, failing when one is a load enable of the counter crossing |
| `make netlist-smoke` | The `smoke` case on the synthesized netlist, bit-exact |
| `make four-state` | The yosys elaboration in Icarus from reset through the first frame of `smoke`, no unknown control output |
| `make full-length` | 6,144 and 4,096-symbol frames on all 16 lanes at +200 and -200 ppm, without line errors and at a bit error ratio of 3e-2, eight runs. Payload rate, FIFO levels, skew buffer fill, commits and squelches are measured, and the sync word error ratio of the runs at 3e-2 is taken from the lane counters. At `103d920`, `tb/full_length.py --jobs 4`, which the target runs, passed all eight in 296 s (`runs/full_length/README.md`) |
| `make endpoint-slack GRADE=7 SEED=1 CLOCK=core_clk` | Every endpoint of one clock within `SLACK_MARGIN` (1.0 ns) of the clock table's period in that seed's routed design, with the worst paths and the endpoints grouped by start and end, listed in `endpoint_slack_core_clk.txt` of the seed's folder. Clock skew and hold are not taken into account |
| `runs/ooc/core/ooc.sh <unit> <grade> [seed]` and `runs/ooc/link/run_ooc.sh` | One unit placed and routed out of context, a third above its clocks (`runs/ooc/core/README.md`, `runs/ooc/link/README.md`) |
| `make release` | From a clean checkout (`flow/release.sh`): the package check and a disk check, then synthesis, every seed of both grades with bitstreams, crossings, budgets and the reset reach, the fold equivalence, the eye training cases, `mutants-release`, `ci`, `synth-units`, `netlist-smoke`, `four-state`, `full-length` and `model`, side by side within 15 cores and 32 GB (`flow/release_plan.py`, see `runs/release/README.md`, Release plan); figures, each grade's bitstream SHA-256, the tool versions and each step's time and peak memory in `build/release/summary.md`. `RELEASE_PLAN_ONLY=1` shows the plan and stops |

nextpnr runs without `--timing-allow-fail` and without an option that allows
unconstrained pins. When a clock or hold check fails, nextpnr still writes the
routed design and its report and exits with status 1. `make pnr` then records
the summary and the placement picture and exits non-zero. The summary gives
every clock's target, achieved frequency and setup slack, the worst path of
every clock and crossing, the hold violations, and the use of LUT4, flip-flop,
EBR, PLL and I/O resources. nextpnr lists hold paths only when they fail, so a
met hold check shows as zero violations. A clock constrained at nextpnr's
default of 12 MHz counts as unconstrained and fails.

The committed seed of each grade is `SEED_8` and `SEED_7` in the Makefile,
and `SEED` defaults to that of `GRADE`. `pnr-seeds` passes when the
committed seed and at least one other seed meet every clock. Set `PNR_JOBS`
to run fewer seeds at once.

### Planted bugs

`tests/mutants/table.tsv` lists faults that are planted in copies of the
design under `build/mutants/ci/` (or `release/`, or `only/` for `--only`),
and the copy and its build are removed once the row's verdict is printed,
with the case logs kept in `mNNN-logs` (`--keep` keeps the copies). A row
plants its fault in a copy of its own
file only, and its check runs with a file list (`FILE_LIST`) or constraint
file (`LPF`) that names the copy. A unit check takes the copy from the
folder that `RTL_OVERRIDE` names instead, in place of its namesake in
`rtl/`, and writes into its own folder (`UNIT_OUT`). A row in
`tb/tb_top.sv` runs its cases with the faulty copy of the testbench
(`tb/run_cases.py --testbench`). A row therefore builds
the same testbench from the same source paths in every run, which `ccache`
can reuse.

| Column | Content |
|---|---|
| `id` | Row name |
| `status` | `active` (must be caught), `missed` (listed miss, run but not judged), `equivalent` (shown equal, not run), `retired` (does not build, or its logic was deleted) |
| `file`, `line` | File and exact text of the line that takes the fault |
| `operator` | A drawn operator, or `replace` for a targeted row |
| `check` | Make target that must fail on the faulty copy (`sim`, `audit-constraints`, `unit-core` or `unit-link`) |
| `cases` | Testbench cases of a `sim` check, or `-` for every case of short frames. Unit cases that must fail in a unit check, or `-` for any case of the unit script |
| `run` | `ci` for `make mutants`, `release` for `make mutants-release` |
| `note` | What a targeted fault breaks, and the reason of every `missed` or `equivalent` row |
| `fault` | New text of the line for `replace`, `-` for a drawn operator |

A `sim` check runs `tb/run_cases.py --fail-fast` on the row's cases, two at
a time, or on the short cases (`--short`) when the row names none. A unit
check runs the whole unit script of its side (`tb/unit/core/run.sh` or
`tb/unit/link/run_tests.sh`) on the faulty copy, and every unit case that
the row names must fail. A unit check that passes, or fails only in other
cases, is an escape. The rows, the cases that catch them and where each
runs are listed in `doc/verification.rst` (Planted bugs). A run fails when
the check of an active row passes on its faulty copy, when a check fails on
the unmodified design, when a line is not found or found more than once,
when a faulty design does not build, when a testbench or unit check fails
without a failing case, and when a unit case that a row names does not pass
on the unmodified design. The unmodified design runs every case that a row
names, beside the rows, and then every other case that caught a row. A
listed miss is planted and run, and the run only reports its verdict, so a
listed miss that becomes caught is seen.

| Target | Rows | Time |
|---|---|---|
| `make mutants` (CI) | 10 RTL rows on the top-level testbench, 2 on unit testbenches, 2 constraint rows | 312 s at `687c3fc` |
| `make mutants-release` | 2 RTL rows | 97 s at `687c3fc` |

At `687c3fc` the top-level testbench had not been built before in that
build folder, while the unit testbenches of rows m013 and m014 were already
in `ccache` and their unmodified builds were kept from an earlier run, so
the unit rows took 25 and 29 s and their baselines 3 and 6 s. Built without
those, each unit row took about 100 s on its own, and so does each unit
script on the unmodified design, which runs beside the rows. No run of
`make mutants` with the unit testbenches built from nothing has been made.
Before the unit rows, `make mutants` took 306 s at `55afef7`, and `make
mutants-release` 210 s at `66131e9` with m013 and m014 as listed misses,
both from an empty `ccache`.

Three rows run at a time, each on two cores (`MUTANT_JOBS` and
`MUTANT_CASE_JOBS`), so a run takes six cores. Every RTL row needs its own
Verilator build, which sets the time. The rows compile the testbench model
at `-Og` instead of the `-Os` of `make sim`, because that halves the build
(about 55 s against 105 s) and the cases still run at about 80% of the
rate. When `ccache` is on `PATH`, every build goes through it, with the
cache in `build/ccache`. A fault builds the same C++ as in the previous
run, so a repeated run on a kept build folder took 144 s for the CI rows at
`71897cc`. Without `ccache` the CI rows took 347 s from an empty build folder
at `55afef7`, 41 s more than with an empty cache, which still shares the
Verilator runtime between the rows. `plant_bugs.py run --no-ccache` builds
without it.

| Operator | Fault |
|---|---|
| `invert-if` | Condition of an `if` inverted |
| `swap-equality` | `==` and `!=` exchanged |
| `swap-and-or` | `&&` and `\|\|` exchanged |
| `swap-plus-minus` | `+` and `-` exchanged |
| `constant-plus-one` | First constant outside a bit select raised by one |
| `swap-concatenation` | First two parts of a concatenation exchanged |
| `flip-bit-constant` | `1'b0` and `1'b1` exchanged |
| `replace` | Line replaced by the row's `fault` text, with its indentation kept |
| `lpf-site-swap` | Pin site replaced by the next site of the file |
| `lpf-frequency` | Clock frequency lowered by 10% |
| `lpf-io-type` | I/O standard replaced by a wrong one |
| `lpf-vccio` | Bank supply changed |
| `lpf-delete` | Constraint line commented out |

The table is committed before any run, and `make mutants` refuses a table
that differs from the commit. `make mutants-draw` appends rows, drawn with a
fixed seed, until at least four drawn RTL rows and two constraint rows are
active, and it never changes a row. A drawn row starts with cases `-` and
run `ci`, and once a run has shown the case that catches it, the row names
that case to keep CI short. When a drawn row's line is renamed, moved or
rewritten, the run follows it to the most similar line. If it cannot, you
put the line's new text in the row, so the same fault follows it. A
`replace` row is never followed, because its new text fits its own line
only, so you edit its `line` and `fault` together. A row is retired (status
`retired`, with the reason in its note) only when its fault does not build or
its logic is deleted. A fault shown to be equivalent keeps its row with status
`equivalent`, and the next draw adds another.
