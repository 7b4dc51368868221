# Full-size place and route

Each run places and routes the whole image with
`nextpnr-ecp5 --85k --package CABGA554 --speed <grade> --lpf constraints/tineola.lpf --placer static --seed <seed>`,
through `make pnr-seeds GRADE=<grade> SEEDS="..."` or `flow/pnr.sh`. No run
uses `--timing-allow-fail`. nextpnr routes fully and writes its report even
when a clock fails, then exits with status 1. Frequencies are nextpnr's routed
figures in MHz. Targets are 130.01 (`core_clk`), 125.03 (each `link_clk`,
125 MBd plus 200 ppm) and 140.02 (`out_clk`). nextpnr reported no hold
violation in any run, and it reports hold paths only when they fail. Each run
took 35 to 41 minutes per seed with four seeds side by side on a loaded
machine.

| Run | Source | Grade, seed | `core_clk` | Slowest `link_clk` | `out_clk` | Result |
|---|---|---|---|---|---|---|
| 1 | work tree of 11:37, before the core integration was complete | 8, 1 | 73.29 | 111.09 | 113.75 | 4 clocks fail |
| 2 | work tree of 13:15, trackers not yet final | 8, 1 | 99.58 | 125.72 | 148.48 | `core_clk` fails |
| 2 | same | 8, 2 | 101.96 | 129.02 | 139.22 | `core_clk`, `out_clk` fail |
| 3 | commit `071671c` | 8, 1 | 100.97 | 120.73 | 166.28 | `core_clk`, 1 link fail |
| 3 | same | 8, 2 | 94.97 | 78.43 | 150.26 | `core_clk`, 2 links fail |
| 3 | same | 8, 3 | 84.77 | 122.25 | 172.89 | `core_clk`, 2 links fail |
| 3 | same | 8, 4 | 72.26 | 94.51 | 177.09 | `core_clk`, 1 link fail |
| 3 | same | 7, 1 | 83.27 | 107.57 | 146.50 | `core_clk`, 3 links fail |
| 3 | same | 7, 2 | 75.40 | 104.26 | 116.24 | every clock but `ref_clk` fails |
| 4 | commit `57865f8` | 8, 1 | 103.27 | 134.46 | 161.81 | `core_clk` fails |
| 4 | same | 8, 2 | 108.03 | 129.07 | 166.86 | `core_clk` fails |
| 4 | same | 8, 3 | 97.10 | 124.92 | 155.47 | `core_clk`, 1 link fail |
| 4 | same | 8, 4 | 108.91 | 137.74 | 150.94 | `core_clk` fails |
| 5 | commit `042949d` (counter read tree, deframer reset copies, metric RAM as DP16KD in `OUTREG` mode) | 8, 1 and 2 | | | | placement did not finish, stopped after 77 minutes |
| 5 | same, with the inferred metric RAM of `e0c7d80` | 8, 1 | 117.22 | 142.15 | 170.36 | `core_clk` fails |
| 6 (release run) | commit `ed84a16` | 8, 1 to 4 | 113.15, 81.33, 128.47, 127.52 | 136.84, 132.75, 144.53, 140.55 | 158.68, 128.09, 155.59, 155.06 | `core_clk` fails on every seed, `out_clk` on seed 2 (`runs/release/README.md`) |
| 6 (release run) | same | 7, 1 to 4 | 91.73, 108.13, 111.12, 107.93 | 138.06, 134.07, 135.19, 121.45 | 134.23, 155.71, 131.34, 138.79 | for information |
| 7 | commit `11ea9f9` (configuration change registered, counter mux split, rare flip-flop controls folded) | 8, 1 to 4 | 149.70, 136.78, 143.02, 142.63 | 139.12, 141.34, 155.40, 136.13 | 169.69, 169.06, 150.31, 162.18 | every clock met on every seed |
| 7 | same | 7, 1 and 2 | 125.64, 119.23 | 121.43, 122.62 | 153.23, 144.93 | for information, `core_clk` and one link clock miss |
| 8 (release run) | commit `b1ebdbf` (tick compare a cycle ahead, power-on value of the local configuration reset) | 8, 1 to 4 | 138.12, 140.04, 128.85, 139.16 | 136.26, 141.64, 145.24, 142.88 | 180.38, 160.77, 145.05, 165.73 | seeds 1, 2 and 4 meet every clock, seed 3 misses `core_clk` (`runs/release/README.md`) |
| 8 (release run) | same | 7, 1 to 4 | 117.22, 110.17, 130.34, 124.29 | 129.47, 113.53, 126.23, 123.62 | 147.71, 150.44, 138.05, 147.36 | for information |
| 9 (release runs) | commits `4da2392` and `620f1ef` (status words registered before the read gather), one netlist | 8, 1 to 4 | 141.18, 145.88, 151.42, 151.72 | 142.47, 135.56, 123.24, 147.25 | 170.88, 168.29, 174.34, 163.93 | seeds 1, 2 and 4 meet every clock, seed 3 misses `link_clk[1]` (`runs/release/README.md`) |
| 9 (release runs) | same | 7, 1 to 4 | 123.70, 125.03, 112.37, 122.94 | 124.72, 123.09, 109.94, 139.65 | 143.43, 152.42, 148.37, 142.59 | for information |
| 10 | commit `24ccf63` (output FIFO level flags from pointers ahead, one-hot scheduler, FIFO write registered next to the EBR) | 7, 1 | 106.95 | 125.36 | 164.69 | `out_clk` met, `core_clk` fails |
| 10 | same, with the floorplan of `25f9968` | 7, 1 | 112.28 | 121.89 | 159.67 | `out_clk` met, `core_clk` and `link_clk[3]` fail, every constrained cell inside its region |
| 11 | commit `0c9aa30` (grade 7 restructuring of the four units, metric and snapshot RAMs with the EBR output register), every EBR fixed on its floorplan site | 7, 1 to 4 | 144.01, 133.71, 133.17, 122.58 | 129.52, 127.15, 125.03, 127.73 | 176.03, 169.84, 164.85, 161.21 | seeds 1 and 2 meet every clock, seed 3 misses `link_clk[3]` by less than 1 ps, seed 4 misses `core_clk` |
| 11 | same | 8, 1 and 2 | 154.15, 156.54 | 129.65, 146.37 | 194.10, 197.39 | every clock met |
| 15 | commit `910c548`, before the fixes below | 7, 1 and 8, 1 | 128.85, 174.79 | 147.65, 165.84 | 163.56, 206.10 | grade 7 `core_clk` fails |
| 15 | commit `f29d926` (reset copies from the chain, candidate rules gathered) | 7, 1 and 2 | 134.64, 132.33 | 142.07, 153.89 | 166.03, 170.21 | every clock met |
| 15 | same | 8, 1 and 2 | 161.81, 158.28 | 166.61, 170.50 | 196.81, 182.08 | every clock met |

Utilisation of run 3 (grade 8, seed 1): 40,788 LUT4 of 83,640 (48.8%),
50,412 flip-flops (60.3%), 136 DP16KD of 208, 2 EHXPLLL, 4 CLKDIVF, 4
ECLKSYNCB, 87 IOLOGIC and 99 I/O. The pictures `run1_g8_s1.png` to
`run4_g8_s1.png` show the placement of seed 1 of each run, coloured by unit.

## Resources per unit

`make synth-units` at commit `57865f8` keeps the hierarchy. The LUT column
counts LUT4 plus two per CCU2C carry cell, the usual equivalent. The unit
estimates are those of the requirements, and the design was neither padded
nor cut to them. The lane capture and check word logic lives in the frame
tracker, so the first row compares with the sum of both estimates. The
register file's read mux, most of which selects the 176 counters, is counted
with the host logic.

| Unit | Modules | LUTs | FFs | EBRs | Estimate (LUTs, RAMs) |
|---|---|---|---|---|---|
| Lane capture, check word and sync search, 16 lanes | `frame_tracker`, `metric_ram` | 21,921 | 24,976 | 96 | 23,200, 96 |
| Skew buffers and readers, 16 lanes | `skew_buffer`, `lane_reader` | 1,788 | 760 | 16 | 5,600, 16 |
| Arbiter, barrier and commit, 4 subcarriers | `alignment_arbiter`, `marker_barrier`, `core_subcarrier` | 2,052 | 1,924 | 0 | 7,200, 0 |
| Crossbar, deframer and output FIFOs, 4 subcarriers | `deframer`, `output_fifo`, `fifo_memory` | 920 | 1,180 | 8 | 6,000, 8 |
| Scheduler and output check words | `bus_scheduler`, `output_check`, `output_path` | 1,430 | 812 | 0 | 1,500, 0 |
| Counters and snapshot | `core_counters`, `link_counters`, `snapshot` | 5,188 | 9,820 | 16 | 4,000, 16 |
| SPI, registers, ticks, clock control and crossings | `register_file`, `spi_slave`, `host_interface`, `tick_generator`, `clock_control`, `link_host`, crossing modules | 7,587 | 12,176 | 0 | 1,500, 0 |
| Whole design, with 82 LUTs of glue | | 40,968 | 51,692 | 136 | 49,000, 136 |

Most flip-flops beyond the estimate's proportions are the held data of the
69 request and acknowledge crossings (8,687), the latched counters and the
twice-registered metric RAM outputs.

## Run 1

The first run placed the image as it stood while the units were still being
written. Its worst `core_clk` path (13.65 ns, 11.81 ns of it routing) ran from
the `committed` flag of one subcarrier across the chip into the clock enable
of the deframer. `out_clk` failed on the reset of the output FIFO pointers,
and the link clocks on threshold and frame-length registers fanning out into
clock enables of the trackers.

The core and output units were reworked out of context before the next run
(`runs/ooc/core/README.md`): the commit check became a six-stage pipeline, the
readers gained a prefetch, and the output path registers its read enable a
cycle ahead.

## Run 2

Every link clock and `out_clk` met on seed 1. `core_clk` reached 99.58 MHz.
Its worst path (10.04 ns, 8.75 ns routing) went from the address register of
the SPI slave through the register read mux, which yosys had merged with the
comparators of the configuration crossings:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_host.u_spi.address_TRELLIS_FF_Q_2.Q
Info:    routing  2.03  2.43 Net u_core.u_host.host_address[1] (74,43) -> (54,63)
Info:    routing  3.06  5.67 Net u_core.g_subcarrier[0].u_link_host.config_word_... (54,63) -> (94,83)
Info:    routing  2.28  9.74 Net u_core.g_subcarrier[0].u_link_host.config_word_... -> register_word
Info: 1.29 ns logic, 8.75 ns routing
```

Seed 2 failed `core_clk` on the snapshot EBR output (4.26 ns clock-to-output,
unregistered) routed to the register file, and missed `out_clk` by 0.04 ns on
the beat CRC of the output check words.

The fixes were a local copy of the read address and a two-stage read mux in
the register file, a register on the snapshot data next to its EBRs, and a
beat CRC formed from two halves over two cycles.

## Run 3

The register file and snapshot paths left the critical list, and `out_clk`
met on every seed with 10 to 37 MHz to spare. Two path families remained.

* `core_clk`: the reader step and the `running` flag of a subcarrier drove the
  clock enables of the deframer's beat registers, which sit near the output
  FIFO at the bottom while the readers sit next to the skew buffers (9.90 ns
  on seed 1, 13.84 ns on seed 4, mostly routing).
* `link_clk`: the synchronized link reset cleared most registers of all four
  trackers of a subcarrier through their synchronous resets (10.58 ns on seed
  4, 8.28 ns on seed 1). Seed 2 also showed a 12.75 ns path inside one
  tracker into the enable of its `locked` flag, and seeds 2 and 3 showed the
  metric RAM's unregistered EBR output (7.5 to 8.2 ns) where the placer put
  its first register away from the EBR.

On grade 7 (seeds 1 and 2, run with `flow/pnr.sh` on the same netlist) the
same two families limit `core_clk` (12.01 and 13.26 ns from `running` into
the deframer) and the link clocks. Seed 2 also failed `out_clk` on the route
from the scheduler's `bus_valid` register to its ODDR in bank 6 (8.60 ns),
which a register stage placed near the bus banks would shorten.

The fixes that followed (commit `57865f8`) pass the reader stream to the deframer through one
register stage, count frames for the squelch record on the reader side, and
copy each tracker's reset into a register inside the tracker.

## Run 4

Both fixes worked. On seed 1 every link clock now meets with 9 to 21 MHz to
spare and `out_clk` with 22 MHz, and neither the reset fan-out nor the
deframer's enables appear among the worst paths. `core_clk` reached
103.27 MHz. Its worst path (9.68 ns, 8.21 ns routing) now runs from the
register file's read address to the counter read mux, which selects one of
eleven 32-bit counters in each of the 16 lanes from one index register:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_host.u_registers.gather_address_TRELLIS_FF_Q_1.Q
Info:    routing  2.57  2.96 Net u_core.u_host.u_registers.counter_index[1] (80,38) -> (50,56)
Info:    routing  3.17  6.31 Net u_core.u_host.u_registers.lookup_counter_...
Info: 1.48 ns logic, 8.21 ns routing
```

Seeds 2 and 4 agree: every link clock and `out_clk` meet, and `core_clk`
reaches 108.03 and 108.91 MHz. Seed 4 is limited by the same counter mux
(9.18 ns), seed 2 by the core reset driving the deframer's held-beat
enables (9.26 ns). The next fixes are to register the counter index per
subcarrier next to its counters, or to keep the latched counters in block
RAM, which would also remove most of the mux, and to copy the core reset
into a register inside each deframer. The tracker paths that remain close to the
link period (the metric RAM's EBR output at 6.83 ns and a tracker's lock
enable at 7.44 ns) are the next link-side candidates.


Seed 3 finished after the first record. `core_clk` reached 97.10 MHz on
the same counter mux (10.30 ns), and `link_clk[0]` missed by 7 ps on a
path that the other seeds did not show, from the link configuration reset
through the counters' send condition to the enables of the 768 held bits
of the counters' crossing:

```
posedge link_clk[0] to posedge link_clk[0]  8.01 ns
  u_core.g_subcarrier[0].link_config_rst_TRELLIS_FF_Q.Q
  u_core.g_subcarrier[0].u_link_host.u_counters_cross.held_TRELLIS_FF_Q_358.CE
```

The send condition should leave a register of its own, so that only one
flip-flop drives the wide enable.

## Run 5

Run 5 took the first three fixes of run 4's limits: the counters are read
through a registered tree per subcarrier, each deframer takes its own copy
of the core reset, and the counters' send condition lost its reset term.
The metric RAM was instantiated as DP16KD with the EBR output register
(`REGMODE_B` `OUTREG`), because yosys does not infer that register.

With the DP16KD instances the static placer did not converge on seeds 1, 2
and 3. The logic overlap fell to 2% as usual, but the block RAM overlap
stopped at 20.6%, 27.9% and 23.5% and stayed there for thousands of
iterations, where run 4 reached 0% in a few hundred:

```
run 4, seed 1:  overlap: COMB=8.5%, FF=5.1%, RAM=13.2%  ->  RAM=0.0%, legalised
run 5, seed 1:  overlap: COMB=2.0%, FF=1.1%, RAM=20.6%  (5,249 iterations, 77 minutes)
```

The heap placer on the same netlist stopped with an error, unable to
legalize a flip-flop of the link counters. Both placements were stopped.
The same commit with only the metric RAM put back to the inferred form of
`e0c7d80` (two fabric registers per bank, the same four-cycle latency)
legalized at once, so the 96 DP16KD instances of the metric RAM are the
cause. The eight DP16KD of the output FIFOs also run in `OUTREG` mode and
have never held the placer up, so which property of the metric RAM
instances stalls it is not known. The design keeps the inferred metric RAM,
and its EBR output register waits until that is found. This costs the
grade 7 link side its largest gain out of context (`runs/ooc/link/README.md`).

With the inferred metric RAM, seed 1 reached 117.22 MHz on `core_clk`, up
from 103.27 MHz, and every link clock and `out_clk` met with 17 to 40 MHz to
spare. The worst `core_clk` path (8.53 ns, 7.24 ns of it routing) still runs
through the counter read tree, from its index register across the chip to a
lane's landing register:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_host.u_registers.pick_index_TRELLIS_FF_Q_2.Q
Info:    routing  2.32  2.71 Net u_core.u_host.u_registers.pick_index[10] (68,74) -> (54,52)
Info:    routing  2.06  4.95 Net ... (54,52) -> (39,73)
Info:    routing  1.72  6.85 Net ... (39,73) -> (29,87)
Info: 1.29 ns logic, 7.24 ns routing
```

The next commits decode the index into one select flag next to every lane
and register the writes, and those are in the release netlist. The picture
`run5_g8_s1.png` shows this placement.

## Floorplan trial

This trial placed and routed the run 4 netlist (commit `57865f8`) on grade
8 with `flow/floorplan.py` applied before placement, through
`FLOORPLAN=flow/floorplan.py flow/pnr.sh 8 <seed> build/synth-run4/tineola.json constraints/tineola.lpf build/pnr/g8_s<seed>`,
three seeds side by side, and compares it with run 4. The document
Floorplan describes the regions and rules.

The first floorplan put every unit in a hard region: each subcarrier's link
logic beside its input bank, the host between the core sides in the lower
part of the device, the output path at the bottom. On a small design the
static placer kept every constrained cell in its region, but on the full
design its legaliser never finished. The analytic stage does not see
regions, so most cells start outside their region, and the legaliser keeps
ripping cells up in regions that hold two thirds of their flip-flop sites.
Fixing the EBRs on their regions' sites, leaving the link logic free around
its fixed metric RAMs, lowering the hard regions to 42 to 50% fill, and
seeding them with weakly bound flip-flops each still left the legaliser
running after 16 to 39 minutes of legalising. HeAP, which keeps its solution
inside the regions, had not finished its first iteration after 43 minutes. The floorplan that
was kept (commit `914314c`) has only the output path and the bus strips as
hard regions and anchors the other units by their fixed EBRs. Its runs took
about 25 minutes each, three side by side.

| Floorplan | Seed | Placement | `core_clk` | `link_clk[0]` to `[3]` | `out_clk` |
|---|---|---|---|---|---|
| none, run 4 | 1 | routed | 103.27 | 139.47, 141.82, 134.46, 146.52 | 161.81 |
| none, run 4 | 2 | routed | 108.03 | 129.07, 133.65, 146.91, 151.03 | 166.86 |
| none, run 4 | 3 | routed | 97.10 | 124.92, 145.92, 153.19, 129.60 | 155.47 |
| every unit hard, `cf28dd0` | 1, 2 | stopped after 90 min, still legalising | | | |
| the same with EBRs fixed | 1 | stopped after 39 min of legalising | | | |
| links free, host, core sides and output hard | 1 | stopped after 33 min of legalising | | | |
| links anchored, host and core sides hard at 42 to 50%, `d189792` | 1, 2 | stopped after 30 and 19 min of legalising | | | |
| the same with seeds, `b01fe63` | 1, 2 | stopped after 28 min of legalising | | | |
| host and core sides seeded, `de4aa7c` | 1, 2 | stopped after 16 min of legalising | | | |
| HeAP, every unit hard | 1 | stopped after 17 min, first iteration unfinished | | | |
| HeAP, `d189792` | 1, 2 | stopped after 43 and 12 min, first iteration unfinished | | | |
| EBRs fixed in the first layout, no logic constrained | 1 | routed | 88.55 | 160.62, 152.53, 94.05, 152.74 | 163.11 |
| output path hard, the rest anchored, `914314c` | 1 | routed, 3 cells outside | 95.48 | 156.84, 154.56, 96.13, 158.68 | 162.81 |
| same | 2 | routed, 3 cells outside | 109.13 | 142.80, 146.24, 94.23, 149.19 | 164.42 |
| same | 3 | routed, 2 cells outside | 94.89 | 156.27, 161.16, 138.72, 154.11 | 149.48 |

The floorplan did not close timing and is not applied by default.
`link_clk[0]`, `[1]` and `[3]` gained 12 to 31 MHz on eight of their nine
runs and lost 2 MHz on the ninth (`link_clk[3]`, seed 2). The likely cause is
that the fixed metric RAMs keep each tracker near its EBR row. `link_clk[2]` fell below its
target on seeds 1 and 2. Its worst path is inside one tracker, and the
placer put the tracker's `locked` register, which has a control set of its
own, far from the rest of it:

```
clk-to-q  0.40 u_core.g_subcarrier[2].u_link.g_lane[1].u_tracker.locked_TRELLIS_FF_Q [3, 73]
routing   4.38 ... -> u_core.g_subcarrier[2].u_link.g_lane[1].u_tracker.last_miss_LUT4_D [92, 59]
routing   4.55 ... -> u_core.g_subcarrier[2].u_link.g_lane[1].u_tracker.locked_TRELLIS_FF_Q [3, 73]
10.40 ns, 9.47 ns routing (seed 1)
```

The same register limits `link_clk[2]` on seed 2 (at X38/Y13, 10.61 ns) and
seed 3 (at X42/Y49, 7.21 ns), and it was already the worst `link_clk[2]`
path of run 4 (7.44 ns). `core_clk` stays limited by the counter read mux of
the register file, which still spans most of the lower half:

```
routing   3.79 u_core.u_host.u_registers.gather_address_TRELLIS_FF_Q [93, 93] -> ...lookup_counter... [50, 59]
routing   2.90 ...lookup_counter... [50, 59] -> ...lookup_counter... [28, 90]
10.47 ns, 9.00 ns routing (seed 1)
```

Only 42 to 46% of the host's cells land in the host region, since the
snapshot EBRs are its only anchors, and the counters' core side, which
connects to all four link regions, has none. `core_clk` moved by -7.8, +1.1
and -2.2 MHz against run 4 on seeds 1 to 3. `out_clk` kept its margin (149 to
164 MHz) with the output path hard at the bottom. The picture
`floorplan_g8_s1.png` shows seed 1 with the regions outlined.

The fixes that follow are in the RTL rather than the floorplan: give the
tracker's `locked` flag a control set that it can share (or duplicate it)
and register the counter index per subcarrier next to its counters, or move
the latched counters into block RAM, so that the mux has no chip-wide
fan-out. A hard host region can then be tried again.

nextpnr left two or three LUTs of the output region one to ten rows above it
on every seed (cells named after output path nets that also compute host or
core-side signals), and the placement check of `flow/pnr.sh` failed each run for
them. Every run also failed on `core_clk`, and seeds 1 and 2 on
`link_clk[2]`. nextpnr reported no hold violation. The bus strips hold only
`bus_sof`, `bus_eof` and `bus_err` in this netlist, so the rule for a
register stage before the ODDRX1Fs is unchecked on a full run. Grade 7 was
not run.

## Run 7

The release run (run 6) showed two causes on `core_clk`. Seeds 1 and 2 were
limited by single flip-flops stranded at the far edge of the chip from their
unit, and seeds 3 and 4 by the configuration change detection of
`link_host`. A timing walk over the SDF of seeds 2 to 4 listed every
`core_clk` endpoint within 1 ns of its limit, not only the worst one. The
same groups led on every seed: the configuration crossing's held word and
request enables (from the register fields and from `core_config_rst`, 5.5 ns
of route to the far subcarriers), the counter read mux into `lane_count`,
and the deframer's `armed` flag.

The stranded flip-flops had control sets of their own. yosys turns any clear
condition into a synchronous reset on the LSR pin, and the netlist of run 6
had 584 LSR nets that drove a single flip-flop, and 788 flip-flops alone in
their set of clock, LSR and clock enable. The placer found no slice with a
matching set near the unit and legalized them far away, for example:

```
clk-to-q  0.40  0.40 Source u_core.g_subcarrier[2].u_core.u_deframer.armed_TRELLIS_FF_Q.Q
routing   5.21  5.61 Net u_core.g_subcarrier[2].u_core.u_deframer.armed (10,19) -> (81,66)
routing   5.16 12.01 Net u_core.g_subcarrier[2].u_core.u_deframer.armed_TRELLIS_FF_Q_LSR (81,66) -> (10,19)
```

The fixes, all in `11ea9f9`:

| Change | Where | Effect in the netlist |
|---|---|---|
| Fold synchronous resets of fewer than 8 loads and clock enables of fewer than 4 into the data logic (`dfflegalize -minsrst 8 -mince 4` between the `map_ffs` steps) | `flow/fold_controls.ys` | no flip-flop alone in its control set, 942 sets instead of 1,800 (788 of one flip-flop), 184 LSR nets instead of 826 |
| Copy the configuration word next to the crossing, compare it in 8-bit chunks a cycle later, and copy `core_config_rst` into each `link_host` | `rtl/link_host.sv` | 2 LUT levels to the held word's enable instead of 7 |
| Split the counter read mux into the link counters and the core counters, with a register after each part | `rtl/register_file.sv` | a read takes 7 core cycles instead of 6 |

The image grew from 29,246 to 29,390 LUT4 and from 50,653 to 51,803
flip-flops against `ed84a16`, most of it the registers of the last two rows.
Every clock met on all four grade 8 seeds, with no hold violation:

| Seed | `core_clk` | `link_clk[0]` | `link_clk[1]` | `link_clk[2]` | `link_clk[3]` | `out_clk` | `ref_clk` |
|---|---|---|---|---|---|---|---|
| 1 | 149.70 | 150.01 | 139.12 | 174.34 | 155.55 | 169.69 | 117.29 |
| 2 | 136.78 | 161.50 | 141.34 | 146.78 | 151.42 | 169.06 | 112.36 |
| 3 | 143.02 | 155.40 | 175.04 | 159.16 | 164.12 | 150.31 | 118.30 |
| 4 | 142.63 | 136.13 | 150.42 | 142.88 | 164.39 | 162.18 | 130.87 |

The worst `core_clk` paths are now ordinary logic across the chip: a lane
report of the arbiter through five LUTs into the register file's lane word
(7.31 ns on seed 2), the skew buffer's synchronized write pointer into a
reader's fetch address (6.99 ns on seed 3), and a lane control bit into an
arbiter mask enable (6.68 ns on seed 1). `out_clk` is led by the output
FIFO level flags (5.89 to 6.65 ns). `run7_g8_s1.png` shows seed 1.

Grade 7, seeds 1 and 2, for information: `core_clk` reached 125.64 and
119.23 MHz, limited by the bare EBR read of the snapshot memory into its
output register (7.96 ns) and by `core_config_rst` into the LSR of the core
counters (8.39 ns), and one link clock missed on each seed (121.43 and
122.62 MHz). The run was made with `flow/pnr.sh` on the netlist of
`11ea9f9`, four grade 8 and two grade 7 seeds side by side, and took 40 to
45 minutes per seed. The release candidate that followed changed the tick
generator and the power-on value of the local configuration reset, so its
own release run is the record of the netlist that ships
(`runs/release/README.md`).

## Runs 8 and 9

Run 8 is the release run of `b1ebdbf`. It met the grade 8 bar on seeds 1, 2
and 4, and seed 3 missed `core_clk` by 69 ps. The worst `core_clk` path of
seeds 3 and 4 was the register file's lane status word, where a lane report
crossed the chip and passed six LUTs of the read gather (7.76 ns on seed 3).
`4da2392` registers the lane and subcarrier status words before the gather,
which adds no read cycle. `run8_g8_s1.png` shows seed 1 of run 8.

Run 9 is the release run of that RTL, first from `4da2392` and again from
`620f1ef`, whose changes are in the crossing check and the release script
only. Both gave the same netlist and the same figures on every seed.
`core_clk` gained 3 to 23 MHz on the four grade 8 seeds (141.18 to
151.72 MHz), and its worst paths are now a snapshot EBR read and the reader
RAM write enables. Seed 3 instead misses `link_clk[1]` by 116 ps on a
tracker path whose cells lie 28 rows apart. On grade 7, `core_clk` rose by 6.5 and
14.9 MHz on seeds 1 and 2, fell by 1.4 MHz on seed 4 and fell from 130.34 to
112.37 MHz on seed 3, where that seed's link clocks also fell.

## Run 10

Run 10 places and routes the netlist of commit `24ccf63` on grade 7, seed 1,
once without a floorplan (`make pnr GRADE=7 SEED=1`, 43 minutes) and once
with the floorplan of commit `25f9968`
(`FLOORPLAN=flow/floorplan.py flow/pnr.sh 7 1 build/synth/tineola.json constraints/tineola.lpf build/pnr/fp_g7_s1`),
the two side by side. Only seed 1 of grade 7 was routed. Grade 8, seed 1,
of the same netlist was started afterwards and stopped after 49 minutes
because it was still routing, with about 25,000 overused wires that no
longer fell from one report to the next, so grade 8 is unchecked on this
netlist in the full image. Synthesis gave 29,397 LUT4, 5,170 CCU2C and 52,487
flip-flops, 410 flip-flops more than the release netlist.

On the release netlist `out_clk` reached 142.59 to 152.42 MHz on grade 7,
limited on every seed by the output FIFO level flags (6.85 ns from
`write_binary` through the fill subtraction into `level_two` on seed 1).
Commit `24ccf63` takes each flag from one carry chain on registered
pointers, spells the scheduler's grant over a one-hot last FIFO and decodes
the Gray write pointer in two LUT levels (cause and figures of the unit in
Out-of-context timing of the core side). The flags no longer appear among
the `out_clk` endpoints within 1.5 ns of the limit.

| `out_clk`, grade 7, seed 1 | Release, `620f1ef` | `24ccf63` | `24ccf63` with floorplan |
|---|---|---|---|
| Achieved | 143.43 MHz | 164.69 MHz | 159.67 MHz |
| Setup slack at 140.02 MHz | 0.170 ns | 1.070 ns | 0.879 ns |
| Worst path | level flags, 6.97 ns | `launch_valid` into its I/O register, 6.07 ns | scheduler grant loop, 6.26 ns |

Without the floorplan the placer put `launch_valid`, which has a control set
of its own (the asynchronous out reset), at the right edge, 101 columns from
`out_valid` on the left:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_output.launch_valid_TRELLIS_FF_Q.Q
Info:    routing  5.51  5.97 Net bus_register[64] (101,92) -> (0,89)
Info:      setup  0.10  6.07 Source out_valid$tr_io$IOL.TXDATA0
```

With the floorplan the 70 launch registers feed bus I/O registers only and
are all placed in the bus strips, so the rule for a register stage before
the ODDRX1Fs is now checked on a full run. The output region is 84 columns
wide, and the scheduler's loop from `read` through `available` and the grant
back into `read` then spans FIFOs placed far apart (6.26 ns).

### Write path from the deframers

`24ccf63` registers every FIFO write next to its EBR (`write_staged`,
`word_staged`). The routed design of run 10 without the floorplan was read
with a walk over its cells (medians of the placed cells, worst route from
each register's output):

| Subcarrier | Core logic, median | Deframer `fifo_word`, median | FIFO `word_staged`, median | FIFO EBRs | Worst route into the EBR |
|---|---|---|---|---|---|
| 0 | X58/Y37 | X74/Y59 | X76/Y61 | X73 to X80, Y70 | 2.30 ns |
| 1 | X67/Y44 | X74/Y63 | X75/Y64 | X75 to X78, Y70 | 2.40 ns |
| 2 | X97/Y55 | X91/Y65 | X89/Y65 | X87 to X89, Y70 | 1.58 ns |
| 3 | X89/Y32 | X85/Y61 | X85/Y62 | X82 to X84, Y70 | 2.52 ns |

Both registers exist on every write path, but the placer put the deframer's
register next to the staged one, at the FIFO end, so the route across the
device still runs inside the deframer ahead of its register. The release
netlist had the deframer's register next to the EBRs in the same way.
`core_clk` fails at 106.95 MHz on such a stretched deframer of subcarrier 3,
from its reset copy through the payload stage logic at Y33, a LUT at Y61
next to the write registers, and back to `held_tick` at Y38:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[3].u_core.u_deframer.reset_copy_TRELLIS_FF_Q.Q
Info:    routing  2.35  6.65 Net u_core.g_subcarrier[3].u_core.payload_stage_LUT4_C_Z[0] (82,33) -> (87,61)
Info:    routing  1.86  9.35 Net u_core.g_subcarrier[3].u_core.beat_last_stage_LUT4_C_Z (87,61) -> (84,38)
Info: 1.50 ns logic, 7.85 ns routing
```

The release netlist was limited on grade 7 seed 4 by the same kind of path
(a deframer's reset copy into a held tick, 8.13 ns). The logic that decides
both the held beat and the FIFO write is shared inside `deframer`, so it is
pulled towards the FIFO. The fix lies in the deframer, which must take its
write decision and its held-beat enables from registers of its own, so that
nothing in it needs both ends of the route in one cycle. With the floorplan
the core sides are anchored by their skew buffer EBRs, and `core_clk`
(112.28 MHz) is limited instead by a reader's prefetch LUT RAM write enable
(8.91 ns), as on release seed 2.

### Crossings and interface budgets

`make crossings GRADE=7 SEED=1` on the run without the floorplan found
every output path crossing within its bound (write pointer settling margin
1.938 ns, read pointer 2.236 ns, reset holds 1.823 and 2.258 ns, lane maps
2.676 ns). It failed on one crossing outside the output path, the tick count
into `link_clk[2]`, whose synchronizer stages the placer set 5.458 ns apart
against a settling bound of 3.999 ns. `make io-budget GRADE=7 SEED=1`
passed, with 12 margins positive and every bus output from an ODDRX1F.

### Floorplan placement check

The floorplan of `25f9968` runs again before routing. In this run the
refinement had left 32 constrained cells of the output region one or two
rows above it, at Y80 and Y81 (24 `word_staged` flip-flops and 8 LUTs of
the check word, lane map and `ready` logic, which also feed core-side
cells), and the script moved each to the nearest legal free site of the
region, for example
`word_staged_TRELLIS_FF_Q_35 from X57/Y81 into region output at X57/Y86`.
The placement check then found every constrained cell inside its region.
The cause is recorded in the document Floorplan (Placer notes).

## Run 11

Run 11 places and routes the merged grade 7 work of commit `0c9aa30` with
the floorplan of that commit changed so that every region is anchored, which
fixes the 136 EBRs on their sites and constrains no other cell
(`make pnr-run GRADE=<grade> SEED=<seed> FLOORPLAN=<that copy>`, six runs,
two to six side by side on a shared machine, 26 to 35 minutes each). The
netlist has 30,564 LUT4, 5,287 CCU2C and 53,179 flip-flops. Its metric RAMs
and snapshot memories are DP16KD instances with the EBR output register.

Without the fixed EBRs the static placer never legalized this netlist. The
block RAM overlap stopped at 33.8% on grade 7 seeds 1 and 2 and at 25.0% to
27.9% in the link side's trials (`runs/ooc/link/README.md`), as in run 5, and
the runs were stopped. With every EBR fixed the RAM overlap is zero from the
start and the logic legalizes in the usual time:

```
without fixed EBRs:  overlap: COMB=3.5%, FF=2.1%, RAM=31.6%   (no progress after iteration 600)
with fixed EBRs:     overlap: COMB=9.8%, FF=5.6%, RAM=0.0%
```

| Clock, MHz | Grade 7 seed 1 | Seed 2 | Seed 3 | Seed 4 | Grade 8 seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| `core_clk` (130.01) | 144.01 | 133.71 | 133.17 | 122.58 | 154.15 | 156.54 |
| `link_clk[0]` (125.03) | 148.99 | 134.05 | 128.19 | 159.74 | 129.65 | 152.04 |
| `link_clk[1]` | 129.52 | 127.15 | 125.98 | 127.73 | 140.35 | 146.37 |
| `link_clk[2]` | 146.39 | 146.69 | 149.34 | 153.89 | 160.03 | 165.26 |
| `link_clk[3]` | 136.48 | 130.67 | 125.03, slack -0.000 | 132.94 | 144.63 | 152.88 |
| `out_clk` (140.02) | 176.03 | 169.84 | 164.85 | 161.21 | 194.10 | 197.39 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Grade 7 meets every clock on seeds 1 and 2 (release 1.0: no seed), and
grade 8 on seeds 1 and 2. The routed crossings of grade 7 seed 1 pass
(342 crossings) once the crossing table names the snapshot EBR instances,
and its interface budgets pass. The margins are thin in two places:

- The link clocks end on the check word CRC of a tracker, from the lock
  state registers through six LUTs (8.00 ns on seed 3). The CRC registers
  are drawn towards the core side, 34 rows from the tracker, because they
  feed the check word crossing:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[3].u_link.g_lane[1].u_tracker.entry_check_TRELLIS_FF_Q.Q
Info:    routing  2.59  3.05 Net u_core.g_subcarrier[3].u_link.g_lane[1].u_tracker.entry_check (98,20) -> (100,54)
Info: 1.71 ns logic, 6.29 ns routing
```

- `core_clk` on seed 4 ends on the enable of the counters crossing's wide
  destination register, one LUT from `host_rst` driving hundreds of enables,
  which the placer spread up to the link side (8.16 ns, 7.49 ns of routing):

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[1].u_link_host.host_rst_TRELLIS_FF_Q.Q
Info:    routing  2.83  3.29 Net u_core.g_subcarrier[1].u_link_host.host_rst (27,77) -> (59,57)
Info:    routing  4.66  8.16 Net u_core.g_subcarrier[1].u_link_host.u_counters_cross.acknowledge_LUT4_C_Z (59,57) -> (32,5)
```

The next netlist prepares the CRC's qualifying terms a cycle ahead, loads the
wide crossing from registered enables, one per 32-bit word, and gives every
lane its own link reset copy. The floorplan with every region anchored
becomes the default of `make pnr`. Grade 8 seeds 3 and 4 were not run on
this netlist. The picture `run11_g7_s1.png` shows grade 7 seed 1.

## Run 12

Run 12 places and routes commit `8f6171e`, the first netlist with the
4,096-symbol mode in the RTL (successor rule, report generation, squelch at
a `FRAME_LENGTH` change, configuration hold after a link reset), with
`make pnr-grades` on grades 7 and 8, seeds 1 to 4, eight runs side by side
with `make ci` on the same machine (28 minutes in all). The netlist has
32,916 LUT4, 5,363 CCU2C and 56,725 flip-flops, 857 LUT4 and 728
flip-flops more than release 2.0. The split of the growth by unit was not
measured.

| Clock, MHz | g7 s1 | g7 s2 | g7 s3 | g7 s4 | g8 s1 | g8 s2 | g8 s3 | g8 s4 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` (130.01) | 156.18 | 145.48 | 144.72 | 152.18 | 166.14 | 168.78 | 170.65 | 170.71 |
| `link_clk[0]` (125.03) | 158.13 | 146.84 | 147.43 | 150.06 | 176.83 | 169.84 | 169.35 | 180.70 |
| `link_clk[1]` | 147.34 | 148.04 | 148.54 | 148.02 | 171.73 | 168.78 | 171.14 | 171.26 |
| `link_clk[2]` | 136.30 | 150.51 | 141.84 | 161.29 | 165.23 | 162.13 | 182.32 | 187.72 |
| `link_clk[3]` | 146.46 | 144.82 | 148.90 | 143.84 | 155.26 | 170.24 | 167.08 | 166.78 |
| `out_clk` (140.02) | 173.22 | 173.55 | 183.22 | 166.00 | 199.92 | 183.92 | 212.04 | 206.23 |
| Worst setup slack (ns) | 0.661 | 0.818 | 0.782 | 1.046 | 1.557 | 1.705 | 1.832 | 1.834 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Every clock is met on all eight runs. Grade 7 seed 2, which missed
`core_clk` by 136 ps at release 2.0 on a `host_rst` copy into the counter
crossing, now reaches 145.48 MHz, because the changed netlist gives the
placer another start. The reset copy per counter bank and the kept FIFO
write resets that release 2.0 named as the next fix were therefore not
made, since no run of this netlist fails and the change would need its own
closure runs.

The slowest clock is `link_clk[2]` of grade 7 seed 1 at 136.30 MHz, 9% above
its target. Its path runs inside one tracker from the candidate compare to
the enable of `lock_mfc` through three LUTs, and does not pass the new
successor test:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[2].u_link.g_lane[3].u_tracker.at_candidate_h_TRELLIS_FF_Q.Q
Info:    routing  1.55  2.01 Net u_core.g_subcarrier[2].u_link.g_lane[3].u_tracker.at_candidate_h (120,51) -> (120,72)
Info:    routing  1.48  5.37 Net u_core.g_subcarrier[2].u_link.g_lane[3].u_tracker.at_lock_g_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (118,74) -> (119,56)
```

The picture `run12_g7_s1.png` shows grade 7 seed 1.

## Run 13

Run 13 places and routes commit `585d393`, which takes the reset off the
per-word load enables of the counter crossing (`cdc_handshake` with
`LOAD_STAGE`). The route from a `link_host` copy of `host_rst` through one
LUT into those enables set grade 7 `core_clk` on seed 4 of run 11 and
missed on seed 2 of release 2.0. An enable copy may now load the held word
while the core is in reset. The source keeps that word until it sees the
acknowledge, and the load is repeated after the release, so the destination
word and `dst_valid` are unchanged. `make pnr-grades GRADES="7 8"
SEEDS="1 2"` ran four seeds side by side while other testbench and
out-of-context jobs loaded the machine (25 minutes). The netlist has 32,906
LUT4, 5,363 CCU2C and 56,729 flip-flops.

| Clock, MHz | g7 s1 | g7 s2 | g8 s1 | g8 s2 |
|---|---|---|---|---|
| `core_clk` (130.01) | 141.24 | 149.23 | 170.91 | 169.32 |
| `link_clk[0]` (125.03) | 147.89 | 138.87 | 158.10 | 167.31 |
| `link_clk[1]` | 139.59 | 141.20 | 169.64 | 162.36 |
| `link_clk[2]` | 137.61 | 149.90 | 177.65 | 170.65 |
| `link_clk[3]` | 146.91 | 150.78 | 168.21 | 169.95 |
| `out_clk` (140.02) | 178.44 | 160.10 | 209.95 | 205.59 |
| Worst setup slack (ns) | 0.612 | 0.797 | 1.673 | 1.786 |
| Hold violations | 0 | 0 | 0 | 0 |

`make reset-reach` (`scripts/net_sinks.py`) follows each `link_host`
`host_rst` register through up to four logic cells to the registers it
reaches. In all four routed designs the copies reach 20 register pins each
(the error and snapshot-done crossings and `load_pending`), and none of the
counter crossing's load enables. The netlist of `c1719b9` fails the same
check with 92 pins, 23 load enables per subcarrier one LUT behind the reset.

The grade 7 `core_clk` of seed 1 is now set inside the arbiter, from
`fresh` through the blocked-lane terms into `stage2_valid` (four LUTs, 0.612
ns of slack). `make endpoint-slack GRADE=7 SEED=1` lists only two `core_clk`
endpoints within 1 ns of the period, both on that path:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[3].u_core.u_arbiter.fresh_TRELLIS_FF_Q_2.Q
Info:    routing  1.57  2.03 Net u_core.g_subcarrier[3].u_core.u_arbiter.fresh[2] (109,54) -> (102,59)
Info:    routing  1.37  4.35 Net u_core.g_subcarrier[3].u_core.lane_blocked_LUT4_C_Z[3] (102,59) -> (98,67)
```

Seeds 3 and 4 of both grades were not run here; the release run places all
eight. The picture `run13_g7_s1.png` shows grade 7 seed 1.

## Run 14: the input delay on grades 7 and 8

Release 4.0 puts a DELAYF in front of every IDDRX2F and a trim sequencer per
lane in `link_clk`. Two netlists were placed with `flow/pnr.sh` and the
committed floorplan, side by side on one machine: the first complete RTL
(`8a93741`, grade 7 seeds 1 and 2, grade 8 seed 1) and the reworked one
(`241ab56`, grade 7 seeds 1 to 3, grade 8 seed 1). The second netlist has
33,918 LUT4, 5,506 CCU2C and 58,703 flip-flops.

| Clock, MHz | `8a93741` g7 s1 | g7 s2 | g8 s1 | `241ab56` g7 s1 | g7 s2 | g7 s3 | g8 s1 |
|---|---|---|---|---|---|---|---|
| `core_clk` (130.01) | 145.41 | 142.33 | 159.57 | 137.59 | 147.32 | 141.60 | 149.90 |
| `link_clk[0]` (125.03) | 131.13 | 153.19 | 140.27 | 142.39 | 154.34 | 150.40 | 154.94 |
| `link_clk[1]` | 155.47 | 160.67 | 174.49 | 145.86 | 157.53 | 146.50 | 174.79 |
| `link_clk[2]` | 141.62 | 129.58 | 158.88 | 151.86 | 141.06 | 126.45 | 152.93 |
| `link_clk[3]` | 146.67 | 158.10 | 174.76 | 148.52 | 161.34 | 147.58 | 183.08 |
| `out_clk` (140.02) | 151.86 | 174.79 | 200.24 | 175.96 | 163.93 | 180.05 | 211.55 |
| Worst setup slack (ns) | 0.372 | 0.281 | 0.869 | 0.424 | 0.904 | 0.090 | 1.021 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Every clock met on all seven designs. The slowest link clock, 126.45 MHz
on grade 7 seed 3, is set by the tracker path from `at_candidate_h` into
the enable of `lock_mfc`, the same path as in release 3.1. The sequencer
itself is far from it: out of context it reaches 263 MHz on grade 7.

The first routed design failed the I/O cell check on every lane:

```
error: link_data_p[14]: link_data_p[14]$tr_io$IOL has a delay load value of 0, not 11 taps (DEL_MODE ECLK_CENTERED)
```

The SystemVerilog reader had copied the default `DEL_VALUE = 0` of the
DELAYF declaration onto every instance, and nextpnr takes an integer
`DEL_VALUE` over `DEL_MODE`. Commit `2556330` leaves `DEL_VALUE` out of the
declaration, and the second netlist packs 11 taps on all 16 lanes. On its
routed designs of seed 1 both checks pass on both grades:

| Check, `241ab56` seed 1 | Grade 7 | Grade 8 |
|---|---|---|
| Delay control, flip-flop to `LOADN`, `MOVE`, `DIRECTION` (bound 7.998 ns) | 3.397 ns | 3.041 ns |
| Delay flag, `CFLAG` to its first flip-flop (bound 7.998 ns) | 1.545 ns | 1.601 ns |
| Delay status, held data (bound 15.385 ns) | 1.784 ns | 1.550 ns |
| I/O cells | 16 lanes through a DELAYF loaded with 11 taps | same |

The control flip-flops are not constrained next to their I/O cells. The
placer puts them within 3 to 3.4 ns of route, which the crossing check
bounds against one `link_clk` period. The picture `run14_g7_s1.png` shows
grade 7 seed 1 of `241ab56`.

## Run 15: reset copies, candidate rules and delay control placement

Run 15 places the RTL of commit `f29d926` with the floorplan of `910c548`
(`b6cf763` and later change only documents and records), against `910c548`
placed the same way. Each netlist was synthesized once and placed with
`make pnr-run` side by side with the other runs and simulations. The new
netlist has 33,756 LUT4, 5,506 CCU2C and 58,687 flip-flops.

| Clock, MHz | `910c548` g7 s1 | g8 s1 | `f29d926` g7 s1 | g7 s2 | g8 s1 | g8 s2 |
|---|---|---|---|---|---|---|
| `core_clk` (130.01) | 128.85 | 174.79 | 134.64 | 132.33 | 161.81 | 158.28 |
| `link_clk[0]` (125.03) | 147.65 | 165.84 | 152.95 | 154.44 | 166.61 | 170.50 |
| `link_clk[1]` | 155.06 | 187.76 | 142.07 | 153.89 | 167.95 | 186.12 |
| `link_clk[2]` | 152.74 | 176.06 | 144.59 | 156.40 | 175.38 | 174.40 |
| `link_clk[3]` | 150.88 | 178.92 | 162.44 | 159.34 | 171.70 | 180.02 |
| `out_clk` (140.02) | 163.56 | 206.10 | 166.03 | 170.21 | 196.81 | 182.08 |
| `ref_clk` (25) | 105.43 | 130.82 | 109.00 | 100.34 | 119.85 | 127.36 |
| Worst setup slack (ns) | -0.069 | 1.971 | 0.265 | 0.135 | 1.512 | 1.374 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Every clock meets its target on all four routed designs of `f29d926`, hold
included. `910c548` misses `core_clk` on grade 7 seed 1 by 69 ps in the
arbiter (`fresh` into `waiting`), a path that this run does not change, and
`f29d926` keeps only 0.265 and 0.135 ns on the same arbiter paths of grade 7
(`fresh` into `stage5_valid`, 7.43 ns on seed 1).

`make crossings` passes on seed 1 of both grades, 386 crossings each.

| Crossing row, seed 1 | `43decc1` g7 (release 4.0) | `910c548` g7 | g8 | `f29d926` g7 | g8 | Bound |
|---|---|---|---|---|---|---|
| Link reset request into `u_link_reset` | 7.828 ns | 5.469 ns | 5.583 ns | 3.771 ns | 3.202 ns | 7.998 ns |
| Delay control, flip-flop to `LOADN`, `MOVE`, `DIRECTION` | 3.815 ns | 3.587 ns | 3.054 ns | 3.548 ns | 3.263 ns | 7.998 ns |
| Delay flag, `CFLAG` to its first flip-flop | 1.585 ns | 1.792 ns | 1.330 ns | 1.643 ns | 1.340 ns | 7.998 ns |
| Smallest margin of any crossing | 0.170 ns (link reset) | 1.419 ns | 1.822 ns | 1.510 ns | 1.887 ns | |

The smallest margin of `f29d926` is the settling of `clock_good` on grade 7
(2.336 ns against 3.846 ns) and of the delay flag on grade 8 (2.112 ns
against 3.999 ns). The link reset request now has 4.227 ns of margin on
grade 7 and 4.796 ns on grade 8.

### Cause and fix of the reset margin

Each link reset synchronizer built nine copies of its last stage, and every
copy took the request as its asynchronous reset. The request (the
`ref_clk` register of `clock_control` ORed with the pin reset in one LUT)
therefore reached eleven reset pins, and the placer put the lane copies in
the trackers that they drive, where yosys names them after a tracker net.
nextpnr does not time this route. On `910c548` grade 7 seed 1 the worst pin
was such a copy:

```
reset assertion  5.469  7.998  u_core.g_subcarrier[2].u_link.g_lane[2].u_tracker.word_close_LUT4_Z_C_TRELLIS_FF_Q.LSR
reset assertion  5.448  7.998  u_core.g_subcarrier[2].u_link_reset.g_copy[0].last_TRELLIS_FF_Q.LSR
reset assertion  5.239  7.998  u_core.g_subcarrier[2].u_link_reset.chain_TRELLIS_FF_Q.LSR
```

Commit `87fef7f` resets the copies from the second stage of the chain, so
the request reaches the two chain flip-flops only, and the route from the
chain to every copy is a `link_clk` path that nextpnr times. The copies are
still asserted without a clock and released on the third edge. On
`f29d926` the worst link reset pins are the chain itself:

```
reset assertion  3.771  7.998  u_core.g_subcarrier[2].u_link_reset.held_TRELLIS_FF_Q.LSR
reset assertion  3.771  7.998  u_core.g_subcarrier[2].u_link_reset.chain_TRELLIS_FF_Q.LSR
```

### Cause and fix of the tracker path

On `910c548` grade 7 seed 1, `link_clk[0]` and `[1]` ended on the candidate
rules, as in run 14:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[0].u_link.g_lane[0].u_tracker.at_candidate_h_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.77 Source u_core.g_subcarrier[0].u_link.g_lane[0].u_tracker.lock_mfc_TRELLIS_FF_Q_3.CE
Info: 1.29 ns logic, 5.48 ns routing
```

Commit `f29d926` gathers the rule terms a stage ahead (Link subcarrier
out-of-context timing, section Grade 7 with the candidate rules gathered),
and no routed design of run 15 ends on that path. The gather moved logic
in front of `candidate_match_h`, which now sets the slowest link clock of
grade 7 seed 1 (142.07 MHz):

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[1].u_link.g_lane[2].u_tracker.candidate_rotation_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.04 Source u_core.g_subcarrier[1].u_link.g_lane[2].u_tracker.candidate_match_h_TRELLIS_FF_Q.DI
```

### Delay control flip-flops

A floorplan step (`738e1de`) held the 48 delay control flip-flops, with the
18 LUTs packed with them, in ten hard regions of the two logic columns next
to each data I/O tile. On the netlist of `f29d926` the static placer's strict
legaliser then ran for 26 minutes on each of grade 7 seeds 1 and 2 and
grade 8 seeds 1 and 2 without finishing (last log line `Strict legalising
69236 cells...`), while without the regions the same netlist left
legalisation within 8 minutes. Three runs were stopped at 33 minutes, and
the fourth (grade 7 seed 1) at 63 minutes, still in strict legalisation
after 56 minutes. `b6cf763` takes
the regions out again, so the control flip-flops are placed freely, 5 to
30 columns from their pins on `910c548` grade 7 seed 1, and the crossing
check bounds their routes (3.548 and 3.263 ns against 7.998 ns above).

Not checked in this run: seeds 3 and 4, `make io-budget`, `make
reset-reach` and the bitstreams. The pictures `run15_g7_s1.png` and
`run15_g8_s1.png` show seed 1 of `f29d926` on each grade.

## Run 16: lane map and move flag

Run 16 places commit `b12dc71`, which carries the lane ID, polarity and
move flag in every marker word, squelches at a marker that differs from the
lane map and flags every frame in which a lane's delay moved. The netlist
has 35,607 LUT4, 5,558 CCU2C and 60,567 flip-flops (35,282, 5,510 and
60,343 at `32e9e85`). Seeds 2 to 4 of both grades ran side by side with
`make pnr-grades SEEDS="2 3 4"`.

| Clock, MHz | g7 s2 | g8 s3 |
|---|---|---|
| `core_clk` (130.01) | 119.93 | 105.64 |
| `link_clk[0]` (125.03) | 145.29 | 164.37 |
| `link_clk[1]` | 112.50 | 178.60 |
| `link_clk[2]` | 144.72 | 154.20 |
| `link_clk[3]` | 153.28 | 179.31 |
| `out_clk` (140.02) | 169.69 | 195.58 |
| `ref_clk` (25) | 94.17 | 112.01 |
| Hold violations | 0 | 0 |

Grade 7 seed 4 and grade 8 seeds 2 and 4 were still in the static placer's
strict legalisation (`Strict legalising 71132 cells...`), and grade 7 seed
3 was still routing, when they were stopped after 88 minutes, because run
17 had replaced their netlist. Both finished designs
miss `core_clk` on the level of the skew buffer's write side, which the
synchronizer beside the buffer drove through one LUT into the clear of the
arbiter's latest reports:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_subcarrier[2].u_buffer.u_active_sync.held_TRELLIS_FF_LSR.Q
Info:    routing  5.98  6.38 Net u_core.g_subcarrier[2].u_buffer.u_active_sync.held_TRELLIS_FF_LSR_Q[3] (30,18) -> (97,87)
Info:    routing  2.62  9.18 Net u_core.g_subcarrier[2].u_buffer.u_active_sync.held_TRELLIS_FF_LSR_Q_LUT4_D_2_Z (97,87) -> (80,55)
Info:      setup  0.29  9.47 Source u_core.g_subcarrier[2].u_core.u_arbiter.latest_report_TRELLIS_FF_Q_13.LSR
```

Grade 7 seed 2 also misses `link_clk[1]` on the one copy of
`link_config_rst`, routed 8.07 ns from (97,85) to the latched counters at
(11,8). Commit `52d3227` registers the level inside each subcarrier's core
side, gives each lane's counters a copy of `link_config_rst` held beside
them by the floorplan, and clears the move flag at a new frame length, a
fault found by the tracker unit testbench. The picture `run16_g7_s2.png` shows grade 7 seed 2.

## Run 17: write-active level and counter reset copies

Run 17 places `52d3227` (35,673 LUT4, 5,558 CCU2C, 60,587 flip-flops) on
seeds 1 to 4 of both grades, in the same way.

| Clock, MHz | g7 s1 | g7 s3 | g7 s4 | g8 s3 |
|---|---|---|---|---|
| `core_clk` (130.01) | 109.36 | 137.99 | 99.01 | 142.49 |
| `link_clk[0]` (125.03) | 143.12 | 161.52 | 142.03 | 179.28 |
| `link_clk[1]` | 153.49 | 161.71 | 159.95 | 178.19 |
| `link_clk[2]` | 147.04 | 110.85 | 169.20 | 141.22 |
| `link_clk[3]` | 117.27 | 111.96 | 107.17 | 183.45 |
| `out_clk` (140.02) | 134.10 | 174.13 | 137.29 | 198.89 |
| `ref_clk` (25) | 103.32 | 105.31 | 113.93 | 117.98 |
| Hold violations | 0 | 0 | 0 | 0 |

Grade 8 seed 3 meets every clock. Grade 7 seed 2 and grade 8 seeds 1, 2
and 4 stayed in strict legalisation for 27 to 54 minutes and were stopped.
No path of run 16 returns. Every grade 7 miss is again one long route of a
level or a reset, each on another net:

| Seed | Clock | Path | Delay (ns) |
|---|---|---|---|
| g7 s1 | `link_clk[3]` | shared link reset copy into `write_address` | 8.53 |
| g7 s1 | `core_clk` | `length_change` into the clear of `latest_report` | 9.14 |
| g7 s1 | `out_clk` | out reset copy into the enable of a lane map crossing | 7.46 |
| g7 s3 | `link_clk[3]` | `loadn` of a delay trim into its pin | 8.93 |
| g7 s3 | `link_clk[2]` | check word crossing request into `check_send` | 9.02 |
| g7 s4 | `core_clk` | `latest_report` lock flag into the reset of a lane status word | 10.10 |
| g7 s4 | `link_clk[3]` | shared link reset copy into `write_address` | 9.33 |

Commit `50eef70` gives the write address and the skew buffer's write side
link reset copies of their own, each held in its region, and registers the
reported fields on arrival at the register file, so that neither the
shared copy nor the lock flag crosses the chip into a reset. The delay
control, check word and out reset routes are left as they are. The
picture `run17_g7_s4.png` shows grade 7 seed 4.

## Run 18: write address, buffer and report copies

Run 18 places `50eef70` (35,584 LUT4, 5,558 CCU2C, 60,755 flip-flops) on
seeds 1 to 4 of both grades with `make pnr-grades`, eight nextpnr
processes side by side beside the training cases. The routed runs took 20
to 25 minutes.

| Clock, MHz (slack, ns) | g7 s1 | g7 s3 | g8 s2 | g8 s3 | g8 s4 |
|---|---|---|---|---|---|
| `core_clk` (130.01) | 137.72 (0.431) | 145.01 (0.796) | 163.16 (1.563) | 131.87 (0.109) | 163.61 (1.580) |
| `link_clk[0]` (125.03) | 140.45 (0.878) | 148.06 (1.244) | 187.09 (2.653) | 169.95 (2.114) | 184.67 (2.583) |
| `link_clk[1]` | 143.51 (1.030) | 151.84 (1.412) | 168.58 (2.066) | 202.68 (3.064) | 155.62 (1.572) |
| `link_clk[2]` | 137.32 (0.716) | 163.61 (1.886) | 175.72 (2.307) | 182.15 (2.508) | 140.81 (0.896) |
| `link_clk[3]` | 166.61 (1.996) | 169.55 (2.100) | 172.41 (2.198) | 159.54 (1.730) | 175.81 (2.310) |
| `out_clk` (140.02) | 164.77 (1.073) | 145.50 (0.269) | 179.60 (1.574) | 131.16 (-0.482) | 194.59 (2.003) |
| `ref_clk` (25) | 97.40 | 104.46 | 120.24 | 95.65 | 112.52 |
| Hold violations | 0 | 0 | 0 | 0 | 0 |

Grade 7 seeds 1 and 3 and grade 8 seeds 2 and 4 meet every clock with no
hold violation. Grade 8 seed 3 misses `out_clk` on the one copy of the out
reset, routed into the load enable of subcarrier 3's lane map crossing, the
same net as grade 7 seed 1 of run 17:

```
| posedge $glbnet$out_clk to posedge $glbnet$out_clk | 7.62 | u_core.u_out_reset.g_copy[0].last_TRELLIS_FF_Q.Q | u_core.u_output.g_map[3].u_map.dst_data_TRELLIS_FF_Q_12.CE |
```

Grade 7 seeds 2 and 4 and grade 8 seed 1 were still in strict
legalisation when they were stopped after 62 minutes, as four runs of
run 17 and three of run 16 were. No seed meets every clock on both grades,
so the
committed seed is now per grade (`SEED_7` 1 and `SEED_8` 2 in the
Makefile), and each grade's other passing seed is the second of its bar.
The out reset is left with one copy.

The routed checks ran on the committed seed of each grade
(`make crossings`, `io-budget`, `reset-reach` and `bit` with
`BUILD=/var/cache/tineola-build/r3`):

| Check | Grade 7 seed 1 | Grade 8 seed 2 |
|---|---|---|
| Crossings | 386 within bounds, smallest margin 1.634 ns | 386 within bounds, smallest margin 1.729 ns |
| Smallest crossing margin at | settling of the tracker report, check word, counter and snapshot crossings | the same |
| Delay control route | 3.557 ns against 7.998 ns | 3.112 ns against 7.998 ns |
| I/O budget | 23 margins positive, smallest 0.217 ns (one-zone lane, duty offset not measured) | the same |
| Reset reach | passed | passed |
| Bitstream SHA-256 | `bbe34f54bc3c8324364bd690655b73f1cfb3c14eb3898ba8de9fc026f544d0a6` | `80308e09793a15afc7123fc86f1ff1a4c6c962608c987ac06e415a1672778c43` |

The picture `run18_g7_s1.png` shows grade 7 seed 1.
