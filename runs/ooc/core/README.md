# Out-of-context timing of the core side

These runs place and route `core_subcarrier` (one subcarrier of arbiter,
readers, barrier, crossbar and deframer) and `output_path` (four output FIFOs,
bus scheduler and output check words) on their own. Each clock is constrained
a third above its rate, so that the units keep margin once they sit in the full
image with longer routes: 173 MHz for `core_clk` (130 MHz) and 187 MHz for
`out_clk` (140 MHz). Grade 8 must meet these targets. Grade 7 is run with the
same targets and reported.

You run one unit on one grade with

    runs/ooc/core/ooc.sh core_subcarrier 8
    runs/ooc/core/ooc.sh output_path 7

The script synthesizes with `read_slang` and `synth_ecp5`, then runs
`nextpnr-ecp5 --85k --package CABGA554 --speed <grade> --out-of-context
--placer static --seed 1` with the clock file of the unit
(`core_subcarrier.py`, `output_path.py`). Outputs go to
`build/core/ooc/<unit>_grade<grade>/`. The script exits non-zero when a clock
fails.

## Results

All runs use seed 1. Frequencies are the routed figures of nextpnr.

| Unit | Clock | Target | First run, grade 8 | Final, grade 8 | Final, grade 7 |
|---|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | 173 MHz | 164.6 MHz, fail | 203.9 MHz | 188.8 MHz |
| `output_path` | `core_clk` | 173 MHz | 191.1 MHz | 307.6 MHz | 275.4 MHz |
| `output_path` | `out_clk` | 187 MHz | 143.3 MHz, fail | 239.5 MHz | 209.2 MHz |

Final utilization on grade 8:

| Unit | LUT4 (logic, carry, RAM) | FF | EBR |
|---|---|---|---|
| `core_subcarrier`, one subcarrier | 1,236 (836, 352, 32) | 848 | 0 |
| `output_path` | 1,847 (1,655, 192, 0) | 1,832 | 8 |

The image needs four `core_subcarrier` instances, about 4,900 LUT4 and 3,400
FF. Both units are well below the unit estimates of the requirements (1,800
LUTs of arbiter and commit plus 1,500 of crossbar, deframer and FIFO per
subcarrier, and 1,500 for the scheduler). Nothing was added to reach them.

## Causes and fixes

**Start value compare.** The first `core_subcarrier` run failed on the start
condition, where the frame count plus one was compared with `START.value` and
fed the `armed` flag in the same cycle.

    Info:   clk-to-q  0.40  0.40 Source u_deframer.frame_mfc_TRELLIS_FF_Q_6.Q
    Info:      setup  0.29  6.07 Source u_deframer.armed_TRELLIS_FF_Q.LSR
    ERROR: Max frequency for clock 'clk': 164.61 MHz (FAIL at 173.01 MHz)

Both compares (the current count and the next one) are now registered. The
count changes only at a commit or a marker release, and the next release is
always several cycles away, so the registered result is never stale when it is
used. The run then passed at 179.1 MHz on grade 8 and reached 156.4 MHz on
grade 7.

**Squelch fan-out and commit pipeline.** The next paths on grade 8 ran from
the overflow flags through the squelch into the deframer, and on grade 7 from
the spread subtraction through its compare with `SKEW_LIMIT`. The causes of a
squelch that are not tied to a reader step (overflow, a change of
`LANE_CONTROL.disable`, the link domain leaving) are now registered a cycle
early. The spread subtraction and the compare take separate cycles, and the
commit pulse itself is registered because it loads all four readers. A commit
is rare, so the extra cycles cost nothing.

**Prefetch head.** The barrier then started from a LUT RAM read of the
prefetch FIFO and ran through the all-marker test into the reader pointers.

    Info:   clk-to-q  0.40  0.40 Source g_reader[3].u_reader.entry.0.1_RAD_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  5.42 Source g_reader[1].u_reader.next_address_TRELLIS_FF_Q_10.CE

The head word of every reader is now held in its own register in front of the
stored words. The final grade 8 path is the advancing decision itself, 4.90 ns
with 3.79 ns of routing.

**EBR read.** The first `output_path` run failed on the unregistered EBR read,
4.26 ns from clock to data before the bus multiplexer.

    Info:   clk-to-q  4.26  4.26 Source g_fifo[1].u_fifo.memory.0.1.DOB9
    ERROR: Max frequency for clock  'out_clk': 143.29 MHz (FAIL at 187.02 MHz)

The yosys mapping of ECP5 block RAM leaves the output register off, so
`fifo_memory` instantiates the two `DP16KD` of each FIFO in the 36-bit mode
with `REGMODE_A` and `REGMODE_B` set to `OUTREG`. Both are needed, because the
lower half of the read word leaves on the A pins in this mode. With only
`REGMODE_B` set, the timing still showed 4.10 ns on `DOA17`. The read now
takes two cycles, and the scheduler follows it.

**Scheduler loop.** Once the EBR was registered, the loop from the empty
compare through the round robin into the read pointer limited `out_clk` to
166.9 MHz and then, with a registered empty flag, to 180.4 MHz.

    Info:   clk-to-q  0.40  0.40 Source g_fifo[0].u_fifo.read_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.54 Source g_fifo[0].u_fifo.level_two_TRELLIS_FF_Q.DI
    ERROR: Max frequency for clock  'out_clk': 180.44 MHz (FAIL at 187.02 MHz)

The scheduler's read is now a register, chosen a cycle ahead. Each FIFO keeps
its fill in binary a cycle behind the Gray synchronizer and registers two flags
(at least one beat and at least two beats after the current read), and the read
only selects between finished compares. A read that meets a FIFO reset is
dropped from the bus pipeline, because the flags lag by one cycle. The output
check CRC was split in the same way, as the beat's own part from zero and the
running value shifted through 16 zero bits, which is exact because the CRC is
linear.

## Not checked

* Hold time is not reported by these runs, and the clocks are not on global
  routing in the out-of-context mode. Hold is checked in the full-image runs.
* The crossings of `output_path` (Gray pointers, reset holds, lane maps, tick
  count, check words) are reported by nextpnr as cross-domain paths without a
  bound. Their routed delays are bounded by the project's crossing check on the
  full image.
* Only seed 1 was run.
* The behaviour of `REGMODE_A` in the 36-bit mode was taken from the
  `PDPW16KD` primitive, whose single register mode sets both halves, and from
  the Trellis timing database. It was not seen on hardware.
