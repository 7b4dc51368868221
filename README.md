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

## Status

Figures below name the commit and the run that made them. Runs outside CI
are recorded under `runs/`.

### Release 1.0

Release 1.0 is not met: `core_clk` misses 130.01 MHz on every grade 8 seed,
and two release checks failed on the release commit and were fixed after it.
`make release` ran from a clean clone of commit `ed84a16` with an empty home
folder (record in `runs/release/README.md`). `DEVICE_ID` reads `0x7D5E0100`,
release 1.0.

| Check | Result at `ed84a16` |
|---|---|
| CI (lint, audit, model tests, 24 testbench cases, coverage, unit testbenches, planted bugs) | Passed, 1,091 s on a loaded machine |
| Synthesis and packing | 29,246 LUT4 and 5,140 CCU2C (39,526 LUTs), 50,653 flip-flops, 136 of 208 EBRs |
| Grade 8 timing, committed seed 1 and one of seeds 2 to 4 | NOT MET, `core_clk` 113.15, 81.33, 128.47 and 127.52 MHz against 130.01 on seeds 1 to 4, every link clock met, `out_clk` missed on seed 2 |
| Grade 7 timing, for information | Not met, `core_clk` 91.73 to 111.12 MHz, one link clock and `out_clk` missed on some seeds |
| Clock crossings of the routed design | Passed on grade 8 seed 1, 342 crossings within their bounds, smallest margin 1.921 ns. Grade 7 not checked |
| External interface budgets | Passed on grade 8 seed 1, 12 margins positive, every bus output from an ODDRX1F and every lane into an IDDRX2F |
| Line coverage | 99.0%, 1,377 of 1,391 lines, 6 excluded with reasons |
| Smoke test on the synthesized netlist | FAILED, the netlist's DP16KD model refused the pin-mux parameters that yosys writes. Fixed at `844269a`, where it passes |
| Four-state run in Icarus | FAILED, toggles with power-on values only stayed unknown in the elaboration. Fixed at `0673555`, where it passes (checked again at `844269a`) |
| Full-length runs at +200 and -200 ppm | Passed, 7.9391 and 7.9359 Gb/s of payload, 88.6% of the bus, no refused FIFO write, every frame bit-exact |
| Grade 8 bitstream | Not written by the run, because `make bit` placed and routed again after the timing failure. Seed 3's routed design packs with `ecppack` (1,384,812 bytes) |

Grade 8, commit `ed84a16`, MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 130.01 | 113.15 | 81.33 | 128.47 | 127.52 |
| `link_clk[0]` | 125.03 | 137.23 | 164.02 | 144.53 | 160.77 |
| `link_clk[1]` | 125.03 | 136.84 | 132.75 | 161.68 | 140.55 |
| `link_clk[2]` | 125.03 | 144.45 | 157.85 | 172.80 | 151.22 |
| `link_clk[3]` | 125.03 | 161.68 | 166.94 | 167.50 | 145.22 |
| `out_clk` | 140.02 | 158.68 | 128.09 | 155.59 | 155.06 |
| `ref_clk` | 25.00 | 105.51 | 111.37 | 120.18 | 115.06 |

nextpnr reported no hold violation on any seed. Seed 3 misses by 92 ps.
The worst `core_clk` paths are of two kinds. On seeds 1 and 2 a single
flip-flop whose synchronous reset yosys maps onto its LSR pin is placed at
the far edge of the chip from the rest of its unit (the deframer's `armed`
at 8.84 and 12.30 ns, with 10.9 ns of routing on seed 2), and on seed 2 the
same happens to an output check register in `out_clk`. On seed 3 the
change detection of the configuration crossing in `link_host` has seven
LUT levels (7.78 ns). Details and the next fixes are in
`runs/release/README.md`, and the earlier runs in `runs/pnr/README.md`.

### Met

| Requirement | Figure | Commit and run |
|---|---|---|
| False lock below 1e-6 per acquisition at 3e-2 | 4.3e-9 over 16 lanes, also at the worst multiframe phase | `623e9f1`, `runs/statistics/README.md` |
| Lock within eight frames in 99.9% of acquisitions at 3e-2 | 8,000 of 8,000 cold starts, one-sided 95% lower bound 99.963% | `623e9f1`, `runs/statistics/README.md` |
| Relock within eight frames of a returning clock | 8,000 of 8,000, lower bound 99.963%, worst trial 7.69 frames | `623e9f1`, `runs/statistics/README.md` |
| No squelch from line errors in lock | 0 squelches, losses and false slips in 1e7 locked lane-frames | `623e9f1`, `runs/statistics/README.md` |
| RTL matches the model bit for bit on short frames with skew, swaps, inversions, slips, lost clocks, each reset alone, drifting clocks and cut SPI transfers | 24 of 24 testbench cases pass | `ed84a16`, `make sim` in the release run |
| Each reset alone in mid-traffic, with an access in the first core cycle after it | Cases `reset_pin`, `reset_core`, `reset_out`, `reset_link`, `reset_lane` pass | `ed84a16`, `make sim` in the release run |
| Planted bugs caught by CI | 6 of 6 active rows caught (2 more rows equivalent, with reasons) | `ed84a16`, `make mutants` in the release run |
| CI passes from a clean clone with an empty home folder | 786 s, every step passed (1,091 s inside the release run of `ed84a16`) | `0d0586c`, `.ci/run` |
| Commit protocol model-checked | Both Murphi models pass in under five minutes each | `071671c`, `make model`, `runs/statistics/models.md` |
| Every port on its pin, bank and I/O standard | Constraint audit passes, 25 bad inputs fail it | `ed84a16`, `make audit` |
| Line coverage of at least 90% | 99.0% | `ed84a16`, `make coverage` in the release run |
| Bus payload at the stated rates | 7.9391 Gb/s at +200 ppm, no overflow, lost or repeated beat | `ed84a16`, `make full-length` in the release run, `runs/full_length/README.md` |
| No unknown control output after reset in a four-state run | 12 of 12 frames, no unknown sample after reset | `844269a`, `make four-state`, `runs/four_state/README.md` |

### Known issues

1. **Grade 8 timing closure.** `core_clk` misses 130.01 MHz on all four
   seeds of the release run (best 128.47 MHz on seed 3, 92 ps short, and
   113.15 MHz on the committed seed). Three rounds of fixes, each at the
   cause that the previous run showed, raised the best seed from 108.91 MHz
   (run 4) through 117.22 MHz (run 5, one seed) to 128.47 MHz: the core
   reset copied into each deframer, the counters read through a registered
   tree with decoded select flags, and the tracker's lock and loss paths
   cut. Two causes limit it now. Single flip-flops with a synchronous reset
   on their LSR pin are placed at the far edge of the chip from their unit
   (seeds 1 and 2, and one `out_clk` path on seed 2), and the change
   detection of the configuration crossing has seven LUT levels (seeds 3
   and 4). The next fixes are to register
   that change detection, to keep such resets off the LSR pins (or to place
   them through the floorplan), and then to run the seeds again. Every link
   clock meets on every grade 8 seed.
2. **Grade 7.** For information only in this release. On the release
   netlist `core_clk` reaches 91.73 to 111.12 MHz, `out_clk` 131.34 to
   155.71 MHz and the slowest link clock 121.45 MHz on the four seeds, with
   the grade 8 causes plus the bare EBR read of the metric RAM (item 3).
   Out of context at `11ea9f9` the output path's `out_clk` side, the host
   interface, the `core_clk` side of `link_host` and the link side also miss
   their grade 7 margin targets (`runs/ooc/core/README.md`,
   `runs/ooc/link/README.md`).
3. **Metric RAM output register.** With the metric RAM's 96 DP16KD
   instantiated in `OUTREG` mode the static placer did not legalize the
   block RAMs of the image (run 5), so the design keeps the inferred RAM
   with two fabric registers per bank. The grade 7 link side then reaches
   148.28 MHz out of context against its 167 MHz margin target, limited by
   the 5.05 ns EBR clock-to-output delay.
4. **Release checks fixed after the release commit.** The netlist smoke
   test and the four-state run failed in the release run of `ed84a16` and
   pass at `844269a`, and the release was not run again. The four-state fix
   changed RTL (handshake sends gated by their source reset, power-on values
   for the core reset request, `QUALIFY_TIME` and the output check send), so
   `844269a` has not been placed and routed.
5. **Floorplan.** The floorplan of `flow/floorplan.py` (`doc/floorplan.rst`)
   is applied only when `FLOORPLAN=flow/floorplan.py` is set, and the
   release was placed without it. With hard regions for the large units the
   static placer did not finish legalizing. The kept form, with the output
   path hard and the other units anchored by their EBRs, was tried on the
   run 4 netlist only: three link clocks gained 12 to 31 MHz, but
   `link_clk[2]` missed on seeds 1 and 2 (96.13 and 94.23 MHz) on one
   tracker's `locked` register, `core_clk` did not improve, and nextpnr put 2
   or 3 LUTs of the output region outside it on every seed, which the
   placement check reports as a failure (`runs/pnr/README.md`, floorplan
   trial).
6. **Resource estimates.** The whole design takes 39,526 LUTs against the
   estimate of 49,000 and all 136 estimated EBRs (release synthesis). The
   register file and the 69 held-data crossings take far more than the
   1,500 LUTs estimated for the host logic, and the data path units take
   less than theirs (`make synth-units`). The estimates are neither padded
   nor cut to.
7. **Relock margin.** The worst of 8,000 relocks from a returning clock took
   7.69 frames of the 8-frame budget, and 4 trials finished in the last
   frame.
8. **Murphi models.** With two faults the message model's deadlock check
   does not finish in five minutes, so that run checks safety only. Lane
   reset, the disable mask and tributary IDs are not in the message model,
   and the pipeline model has no resets. The message model's change for the
   out reset rule was run only to pass, not seen to catch a fault.
9. **Reset cases reached only in unit testbenches.** The top level can
   neither aim an out reset at the few cycles in which a commit waits for
   its lane map nor hold the core in reset across a link reset, so only the
   core unit testbench covers those two (`map_reset`, `stale_report`). The
   unit testbenches run in CI (`make unit`).
10. **Testbench gaps.** `irq_n` is checked only at the times a case lists,
    SCLK runs only at 10 and 16.1 MHz, a link reset is run only on
    subcarrier 1 and a lane reset only on lane 9, and `dv_gate` changes
    during a lane reset are not modelled. Line coverage counts statements in
    processes only, with no toggle or condition coverage, and 14 lines are
    not reached (`runs/coverage/README.md`).
11. **Output check words.** The output CRC of a lane is not restarted at a
    recommit, so the first output interval after a commit also covers the
    beats before the squelch. The host skips that pair, as the
    specification says.
12. **External interface figures.** The LVDS capture budget uses the setup
    and hold figures that a Lattice technical note quotes from the data
    sheet, not the data sheet's table per grade, and the board, receiver
    and bank-to-bank skew figures are assumed (`doc/io_timing.rst`).
    nextpnr does not time the IDDRX2F inputs.
13. **Crossing bounds.** The settling bound of a synchronizer is an assumed
    rule with no MTBF figure, and nextpnr gives the global clocks no delay,
    so clock skew is missing from the routed crossing delays.
14. **Planted bugs.** Rows m001 and m002 are marked equivalent by argument
    (a power-on reset request that ends while the core is held in reset for
    PLL lock, and a zero bit cut off by its assignment), not by a proof.
15. **Hold.** nextpnr lists hold paths only when they fail, so a met hold
    check shows as zero violations with no slack figure.
16. **4,096-symbol mode.** `FRAME_LENGTH` accepts 4,096, but that mode has
    no case, run or closure yet.
17. **Release script.** In the release run `make bit` placed and routed
    seed 1 again after the timing failure, because it depended on a passing
    `pnr`, so neither bitstream was written and the grade 7 crossings and
    budgets were not checked. `bit` now packs the routed design that exists.
18. **Host interface out of context.** With the folded flip-flop controls of
    `11ea9f9`, `host_interface` reaches 169.55 MHz on grade 8, seed 1,
    against its 173 MHz margin target (seeds 2 and 3 pass at 175.28 and
    182.15 MHz). The path is the tick period clamp in `tick_generator`, a
    32-bit compare and a 32-bit subtraction in one cycle (5.90 ns). Every
    other unit meets its grade 8 target out of context: link side
    174.00 MHz (target 167), core subcarrier 200.64 MHz (173), output path
    272.85 MHz in `core_clk` (173) and 220.51 MHz in `out_clk` (187), and
    `link_host` 198.33 MHz in `core_clk` (173) and 276.24 MHz in `link_clk`
    (167). The proposed fix and the figures without folding and with
    `-nowidelut` are in `runs/ooc/core/README.md`.

## Building and testing

The flow runs on the tools of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046 and Icarus Verilog 13. It
also needs GNU make, a C++ compiler for Verilator, and Python 3 with pytest and
NumPy. `.ci/run` installs the Debian and Python packages, checks that the FPGA
tools are on `PATH` and then runs the test command:

    make ci

`make ci` runs synthesis and packing, and the unit testbenches followed by
the model tests, in the background and the other steps (lint, audit,
testbench, coverage and planted bugs) in order, and it fails when any of them
fails. It prints the time of every step at
the end.

| Target | What it does |
|---|---|
| `lint` | Verilator `--lint-only -Wall` on the RTL of `flow/rtl_files.f`, with `PROCASSINIT` waived because the power-on values are intended |
| `audit` | Constraint audit of `constraints/tineola.lpf` and its tests |
| `model-test` | pytest on `model/tests` and `scripts/tests` |
| `sim` | Top-level testbench on every case in `tests/cases` |
| `synth` | `synth_ecp5 -nowidelut` of `tineola_top`, netlist in `build/synth/tineola.json`, cell counts in `build/synth/summary.md` |
| `pack` | nextpnr `--pack-only` for the LFE5U-85F in CABGA554 with the LPF, utilisation in `build/pack/summary.md` |
| `coverage` | Every case again with Verilator line coverage, per-file table in `build/coverage/summary.md`, fails below 90% |
| `mutants` | Planted bugs of `tests/mutants/table.tsv` |
| `unit` | Unit testbenches of the link side, the core side and the host interface (run in the background) |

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
| `make model` | The Murphi models of `model/murphi` |
| `make crossings GRADE=8` | Every clock crossing of the committed seed's routed design against the crossing table, with its routed delay bounded |
| `make io-budget GRADE=8` | Margins of the external interface budgets, and the I/O cells of the routed design |
| `make netlist-smoke` | The `smoke` case on the synthesized netlist, bit-exact |
| `make four-state` | The yosys elaboration in Icarus from reset through the first frame of `smoke`, no unknown control output |
| `make full-length` | 6,144-symbol frames on all 16 lanes at +200 and -200 ppm, payload rate and FIFO levels measured |
| `make release` | From a clean checkout (`flow/release.sh`): synthesis, then every seed of both grades with bitstreams, crossings and budgets in the background, while `ci`, `synth-units`, `netlist-smoke`, `four-state` and `full-length` run; figures in `build/release/summary.md` |

nextpnr runs without `--timing-allow-fail` and without an option that allows
unconstrained pins. When a clock or hold check fails, nextpnr still writes the
routed design and its report and exits with status 1. `make pnr` then records
the summary and the placement picture and exits non-zero. The summary gives
every clock's target, achieved frequency and setup slack, the worst path of
every clock and crossing, the hold violations, and the use of LUT4, flip-flop,
EBR, PLL and I/O resources. nextpnr lists hold paths only when they fail, so a
met hold check shows as zero violations. A clock constrained at nextpnr's
default of 12 MHz counts as unconstrained and fails.

The committed seed is `SEED` in the Makefile. `pnr-seeds` passes when the
committed seed and at least one other seed meet every clock. Set `PNR_JOBS`
to run fewer seeds at once.

### Planted bugs

`tests/mutants/table.tsv` lists faults that CI plants in copies of the
repository under `build/mutants/`. Each row names a file, the text of one line,
an operator and the check that must catch it. RTL faults are judged by the
whole testbench (`make sim`), and constraint faults by the constraint audit. The run fails when a check passes on its faulty copy, when a check
fails on the unmodified design, when a line cannot be found, or when a faulty
RTL copy does not build.

| Operator | Fault |
|---|---|
| `invert-if` | Condition of an `if` inverted |
| `swap-equality` | `==` and `!=` exchanged |
| `swap-and-or` | `&&` and `\|\|` exchanged |
| `swap-plus-minus` | `+` and `-` exchanged |
| `constant-plus-one` | First constant outside a bit select raised by one |
| `swap-concatenation` | First two parts of a concatenation exchanged |
| `flip-bit-constant` | `1'b0` and `1'b1` exchanged |
| `lpf-site-swap` | Pin site replaced by the next site of the file |
| `lpf-frequency` | Clock frequency lowered by 10% |
| `lpf-io-type` | I/O standard replaced by a wrong one |
| `lpf-vccio` | Bank supply changed |
| `lpf-delete` | Constraint line commented out |

The table is committed before any run, and `make mutants` refuses a table
that differs from the commit. `make mutants-draw` appends rows, drawn with a
fixed seed, until at least four RTL rows and two constraint rows are active,
and it never changes a row. When a line is renamed, moved or rewritten, the
run follows it to the most similar line. If it cannot, you put the line's new
text in the row, so the same fault follows it. A row is retired (status
`retired`, with the reason in its note) only when its fault does not build or
its logic is deleted. A fault shown to be equivalent keeps its row with status
`equivalent`, and the next draw adds another.
