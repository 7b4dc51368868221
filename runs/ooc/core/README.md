# Out-of-context timing of the core side

These runs place and route `core_subcarrier` (one subcarrier of arbiter,
readers, barrier, crossbar and deframer), `output_path` (four output FIFOs,
bus scheduler, launch registers and output check words), `host_interface`
(SPI slave, register file, tick generator and core counters) and `link_host`
(the configuration, error, tick, counter and snapshot crossings of one
subcarrier, its link counters and its snapshot memory) on their own. Each
clock is constrained a third above its rate, so that the units keep margin
once they sit in the full image with longer routes: 173 MHz for `core_clk`
(130 MHz), 187 MHz for `out_clk` (140 MHz) and 167 MHz for `link_clk`
(125 MHz). Grade 8 must meet these targets, and from release 2.0 grade 7
must meet them too.

## Grade 7 with the lane map check and the new reset copies

At `50eef70` `core_subcarrier` compares every released marker with the lane
map and registers the write-active level beside the arbiter,
`host_interface` registers the reported fields of every lane on arrival at
the register file, and `link_host` takes one counter reset copy per lane.
Each was placed and routed with `runs/ooc/core/ooc.sh <unit> 7 <seed>`
beside the full-size runs.

| Unit | Seed | Clock | Target | MHz | Margin |
|---|---|---|---|---|---|
| `core_subcarrier` | 1 | `core_clk` | 173 | 210.04 | 21% |
| `core_subcarrier` | 2 | `core_clk` | 173 | 209.51 | 21% |
| `core_subcarrier` | 3 | `core_clk` | 173 | 206.70 | 19% |
| `core_subcarrier` | 4 | `core_clk` | 173 | 214.18 | 24% |
| `host_interface` | 1 | `core_clk` | 173 | 176.27 | 1.9% |
| `link_host` | 1 | `core_clk` | 173 | 215.15 | 24% |
| `link_host` | 1 | `link_clk` | 167 | 242.78 | 45% |

`core_subcarrier` at `b12dc71`, with the map check and without the local
level, gave 208.55 and 207.04 MHz on seeds 1 and 2. Every run meets its
target. `host_interface` keeps 1.9% on seed 1, on the SPI address through
five LUTs of the read decode into `address_lane_control` (5.67 ns, 4.17 ns
of it routing), logic that did not change. Seeds 2 to 4 of
`host_interface` and `link_host` were not run.

## Grade 7 with the input delay

Release 4.0 changes two core-side units: `host_interface`, whose register
file decodes `DELAY_TRIM` and reads the delay status, and `link_host`,
which carries the delay targets in the configuration set and the status
crossing back to the core. Both were placed and routed again with
`runs/ooc/core/ooc.sh <unit> 7 <seed>` from a clean clone of `a1992f3`,
whose RTL is that of the release run `43decc1`, on seeds 1 and 2, four
nextpnr processes at a time beside other runs. `core_subcarrier` and
`output_path` did not change and were not run again.

| Unit | Seed | Clock | Target | `585d393` | `a1992f3` | Margin |
|---|---|---|---|---|---|---|
| `host_interface` | 1 | `core_clk` | 173 | 179.37 | 191.24 | 11% |
| `host_interface` | 2 | `core_clk` | 173 | 195.96 | 181.23 | 4.8% |
| `link_host` | 1 | `link_clk` | 167 | 204.62 | 243.55 | 46% |
| `link_host` | 1 | `core_clk` | 173 | 255.75 | 253.81 | 47% |
| `link_host` | 2 | `link_clk` | 167 | 231.43 | 234.91 | 41% |
| `link_host` | 2 | `core_clk` | 173 | 247.04 | 236.29 | 37% |

Every run meets its target. Seeds 3 and 4 were not run, and the paths that
set `host_interface` on seed 2 were not traced.

## Grade 7 at commit `585d393`

The RTL of every core-side unit changed after its last grade 7 figures, so
each unit was placed and routed again at `585d393` with
`runs/ooc/core/ooc.sh <unit> 7 <seed>` on seeds 1 to 4, three nextpnr
processes at a time. The changes, found with `git log` on the sources that
the script reads for each unit, are:

| Unit | Last figures | Changed since |
|---|---|---|
| `core_subcarrier` | `39225d8` | Frame length generation and length-change squelch in `core_subcarrier` and `alignment_arbiter`, opening miss flag of `deframer`, `restart_count` of `marker_barrier` loaded at the commit (all `74076ed`), `generation` field of the report in `tineola_pkg` |
| `output_path` | `24ccf63` | `cdc_count` event from the Gray words (`700e778`) and its Gray register kept (`dd33cf6`), `LOAD_STAGE` option of `cdc_handshake` (`c179d99`, `585d393`), which the output path leaves off |
| `host_interface` | `6a1cd45` | Frame length generation in `register_file` (`74076ed`), `DEVICE_ID` and configuration fields in `tineola_pkg` |
| `link_host` | `6a1cd45` | Counter crossing loaded from per-word enable registers (`c179d99`), their reset taken off (`585d393`), snapshot address and Gray registers kept (`dd33cf6`), tick event left to each lane's reset copy (`c4750c5`), `generation` in the link configuration (`74076ed`) |

Every run meets its targets. The before column is the figure of the commit
named above, and the netlist of each unit is the same for all four seeds.
Figures are nextpnr's routed figures in MHz.

| Unit | Seed | Clock | Target | Before | `585d393` | Margin |
|---|---|---|---|---|---|---|
| `core_subcarrier` | 1 | `core_clk` | 173 | 199.16 | 215.33 | 24% |
| `core_subcarrier` | 2 | `core_clk` | 173 | 202.72 | 205.09 | 19% |
| `core_subcarrier` | 3 | `core_clk` | 173 | not run | 204.83 | 18% |
| `core_subcarrier` | 4 | `core_clk` | 173 | not run | 203.58 | 18% |
| `output_path` | 1 | `core_clk` | 173 | 263.23 | 248.20 | 43% |
| `output_path` | 1 | `out_clk` | 187 | 247.77 | 242.84 | 30% |
| `output_path` | 2 | `core_clk` | 173 | 247.04 | 260.15 | 50% |
| `output_path` | 2 | `out_clk` | 187 | 230.68 | 240.73 | 29% |
| `output_path` | 3 | `core_clk` | 173 | not run | 245.70 | 42% |
| `output_path` | 3 | `out_clk` | 187 | not run | 234.03 | 25% |
| `output_path` | 4 | `core_clk` | 173 | not run | 261.78 | 51% |
| `output_path` | 4 | `out_clk` | 187 | not run | 237.02 | 27% |
| `host_interface` | 1 | `core_clk` | 173 | 178.06 | 179.37 | 3.7% |
| `host_interface` | 2 | `core_clk` | 173 | 203.17 | 195.96 | 13% |
| `host_interface` | 3 | `core_clk` | 173 | not run | 181.09 | 4.7% |
| `host_interface` | 4 | `core_clk` | 173 | not run | 189.47 | 9.5% |
| `link_host` | 1 | `core_clk` | 173 | 226.86 | 255.75 | 48% |
| `link_host` | 1 | `link_clk` | 167 | 223.96 | 204.62 | 23% |
| `link_host` | 2 | `core_clk` | 173 | 244.56 | 247.04 | 43% |
| `link_host` | 2 | `link_clk` | 167 | 215.33 | 231.43 | 39% |
| `link_host` | 3 | `core_clk` | 173 | not run | 242.90 | 40% |
| `link_host` | 3 | `link_clk` | 167 | not run | 207.00 | 24% |
| `link_host` | 4 | `core_clk` | 173 | not run | 243.43 | 41% |
| `link_host` | 4 | `link_clk` | 167 | not run | 228.62 | 37% |

The `link_host` seed 1 figures before are those of `700e778`, whose sources
of this unit are those of `6a1cd45`.

### Host interface margin

`host_interface` is the only core-side unit with less than 15% to spare,
3.7% on seed 1 and 4.7% on seed 3. Its RTL on these paths (`tick_generator`
and `spi_slave`) did not change after `6a1cd45`, and the previous round
ended on the SPI slave at 178.06 MHz, so placement alone moves the unit
between 179 and 196 MHz. On seed 1 the limit is the tick pin, from
`pin_open` through `pin_edge && pin_open`, the `use_pin` select of `due`
and the test `due || elapsed != '1` into the enable of the 32 `elapsed`
flip-flops, three LUTs with 4.49 ns of routing. yosys named the cells after
neighbouring nets, so the ends were identified from the LUT functions and
the drivers in the netlist:

```
Info:   clk-to-q  0.46  0.46 Source u_tick.u_tick_in_sync.stable_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  1.44  2.67 Net u_tick.clamped_TRELLIS_FF_DI_Q_..._LUT4_D_Z_TRELLIS_FF_DI_Q[2] (52,38) -> (39,43)
Info:      logic  0.21  2.88 Source u_tick.due_LUT4_Z.F
Info:    routing  1.81  4.69 Net u_tick.clamped_TRELLIS_FF_DI_Q_CCU2C_B0_A1_LUT4_C_Z_LUT4_Z_10_D[0] (39,43) -> (51,31)
Info:      setup  0.00  5.57 Source u_tick.clamped_TRELLIS_FF_DI_Q_CCU2C_B0_A1_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q_2.CE
Info: 1.08 ns logic, 4.49 ns routing
Info: Max frequency for clock 'clk': 179.37 MHz (PASS at 173.01 MHz)
```

On seeds 2 and 3 the limit is the SPI slave, five LUTs each: on seed 2 the
bit count through the select of the reply bit into the MISO register
(5.10 ns), and on seed 3 the bit count and `selected` through `rise` and the
compare with the 16th bit into `reading` (5.52 ns). On seed 4 it is the
compare of `snapshot_starts` with a subcarrier's `snapshot_done_count`
through `snapshot_done_event` into `snapshot_done` of the register file
(5.28 ns). No RTL was changed in this round.

### Worst paths of the other units

| Unit | Seed | Clock | Path | Delay | Logic, routing |
|---|---|---|---|---|---|
| `core_subcarrier` | 1 | `core_clk` | The arbiter's `difference` through the pair compare into `low_pair` | 4.64 ns | 1.91, 2.73 ns |
| `core_subcarrier` | 4 | `core_clk` | The deframer's `select` through the crossbar into `assembly` | 4.91 ns | 1.29, 3.62 ns |
| `output_path` | 3 | `out_clk` | A FIFO's `read` through `available` and `grant_valid` into the enable of the scheduler's `last` | 4.27 ns | 1.08, 3.19 ns |
| `link_host` | 1 | `link_clk` | The synchronized tick Gray word through the compare with `gray_last` into `dst_event` | 4.89 ns | 1.08, 3.80 ns |

The staged load of the counter crossing, whose reset `585d393` took off,
is the worst `core_clk` path of `link_host` on no seed. The source side of
that crossing, the synchronized acknowledge into the enable of the held
counter words, is the worst `link_clk` path of seed 2 (4.32 ns, one LUT).

### Utilization

After synthesis at `585d393`, against the commits of the before column:

| Unit | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| `core_subcarrier` | 848 (840) | 196 (196) | 1,244 (1,222) | 0 |
| `output_path` | 1,707 (1,708) | 136 (136) | 2,460 (2,460) | 8 |
| `host_interface` | 3,574 (3,514) | 956 (956) | 6,986 (6,974) | 0 |
| `link_host` | 691 (693) | 390 (390) | 3,655 (3,619) | 4 |

### Not checked in this round

* Grade 8 was not run at `585d393`.
* Hold is not reported out of context, and the crossings are reported by
  nextpnr without a bound, as in every round.
* The configuration, reset and counter ports of `link_host` and
  `host_interface`, and the bus outputs of `output_path`, are ports here, so
  their routes across the image are timed only in the full-size runs.

## Output path for grade 7 at commit `24ccf63`

Grade 7 must now meet the same targets as grade 8, and the output path met
grade 8 in `out_clk` by only 8% at `b1ebdbf` (202.31 MHz against 187 MHz).
Its worst paths on both grades were the FIFO level flags, a ten-bit
subtraction of the read pointer from the decoded write pointer followed by
the compares with one, two and three beats and the select by the
scheduler's read, with 3.3 ns of routing over its hops:

```
Info:   clk-to-q  0.46  0.46 Source g_fifo[3].u_fifo.write_binary_TRELLIS_FF_Q_1.Q
Info:      logic  0.38  2.31 Source g_fifo[3].u_fifo.u_read_ack.stable_LUT4_C_Z_LUT4_Z_2_D_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.F
Info:      logic  0.21  5.11 Source g_fifo[3].u_fifo.level_two_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  5.23 Source g_fifo[3].u_fifo.level_two_TRELLIS_FF_Q.DI
Info: 1.93 ns logic, 3.30 ns routing
```

The release image on grade 7 was limited by the same flags (6.85 ns from
`write_binary` into `level_two` on seed 1), and the next `out_clk` paths
were the scheduler's grant into `last` and `read` (six LUT levels) and the
Gray decode of the write pointer, which the mapper had built as a chain
through the ten prefix parities (six levels).

The fixes are in `output_fifo` and `bus_scheduler`:

* The read side keeps the read pointer plus one, two and three in registers,
  shifted on each read. The fill never exceeds the depth of 512, so the
  fill is at least k exactly when the top bit of
  `write_binary - (read_pointer + k)` is clear. Each test is one carry chain
  from registers, and the level flags add one LUT for the read select.
* The Gray decode of the write pointer uses two kept group parities, so
  every bit is two LUT levels.
* The scheduler keeps its last FIFO one-hot. Each grant is then a function
  of the four `available` flags and the four last bits, and the encoder that
  fed `last` and the read index is gone. The fetched index is encoded from
  the `read` register a cycle later.
* The FIFO write is registered next to the EBR (`write_staged`,
  `word_staged`), so the deframer's register and this one sit at the two ends
  of the route from the subcarrier, and each side of the FIFO takes its own
  registered copy of its reset (`write_reset`, `read_reset`).

The runs below used `runs/ooc/core/ooc.sh output_path <grade> <seed>`. The
before columns are commit `fefebfd`, whose output path RTL is that of
`620f1ef` and `b1ebdbf`; its seed 1 figures are those of the `b1ebdbf`
round and seed 2 was run from a clean export of `fefebfd` in this round.
Figures are nextpnr's routed figures in MHz.

| Grade | Seed | Clock | Target | Before | `b5a1497` | After, `24ccf63` | Result |
|---|---|---|---|---|---|---|---|
| 7 | 1 | `core_clk` | 173 | 240.33 | 235.74 | 263.23 | met |
| 7 | 1 | `out_clk` | 187 | 195.31 | 200.80 | 247.77 | met |
| 7 | 2 | `core_clk` | 173 | 246.85 | 217.77 | 247.04 | met |
| 7 | 2 | `out_clk` | 187 | 191.06 | 214.92 | 230.68 | met |
| 8 | 1 | `core_clk` | 173 | 270.34 | 261.78 | 258.80 | met |
| 8 | 1 | `out_clk` | 187 | 202.31 | 239.12 | 268.02 | met |
| 8 | 2 | `core_clk` | 173 | 259.34 | 253.94 | 287.11 | met |
| 8 | 2 | `out_clk` | 187 | 204.67 | 224.77 | 276.47 | met |

Commit `b5a1497` has the level flags, the decode, the write register and the
reset copies, with the scheduler's rotation still encoded into a two-bit
`last`. Its grade 7 limit was then the scheduler, `level_two` through three
LUTs of the grant and the encoder into `last` (4.98 ns), which `24ccf63`
removes. Every run of `24ccf63` meets its target by at least 23% in
`out_clk` and 38% in `core_clk`, so no path of the unit is left that meets
grade 8 by less than 15%. The worst paths are now:

| Grade | Seed | Clock | Path | Delay | Logic, routing |
|---|---|---|---|---|---|
| 7 | 1 | `out_clk` | `level_one` through `available` and the grant into `read`, three LUTs | 4.04 ns | 1.08, 2.95 ns |
| 7 | 2 | `out_clk` | `read` through `available` and the grant into `read`, three LUTs | 4.34 ns | 1.08, 3.25 ns |
| 8 | 1 | `out_clk` | `write_binary` through one carry chain and the read select into `level_two` | 3.73 ns | 1.39, 2.34 ns |
| 8 | 2 | `out_clk` | `read_plus_one` through one carry chain and the read select into `level_one` | 3.62 ns | 1.45, 2.17 ns |
| 7 | 1 | `core_clk` | `write_pointer` through the increment into `write_gray` | 3.80 ns | 1.67, 2.13 ns |
| 7 | 2 | `core_clk` | `write_hold` through the write enable into an EBR address pin | 4.05 ns | 1.10, 2.95 ns |

```
Info:   clk-to-q  0.46  0.46 Source g_fifo[2].u_fifo.read_TRELLIS_FF_Q.Q
Info:    routing  1.07  1.53 Net read[2] (47,47) -> (48,45)
Info:      logic  0.21  1.74 Source g_fifo[2].u_fifo.level_one_LUT4_D.F
Info:      logic  0.21  2.75 Source g_fifo[0].u_fifo.level_one_LUT4_C_Z_LUT4_D_Z_LUT4_Z.F
Info:      logic  0.21  3.70 Source u_scheduler.grant_LUT4_Z.F
Info:    routing  0.63  4.34 Net u_scheduler.grant[1] (47,47) -> (47,45)
Info: 1.08 ns logic, 3.25 ns routing
```

After synthesis the unit has 1,708 LUT4, 136 CCU2C, 2,460 flip-flops and 8
EBRs, against 1,715, 96, 2,050 and 8 before. The 410 flip-flops are the
staged write words (72 per FIFO), the pointers ahead (30 per FIFO) and the
reset copies, less a few that yosys merged, and the 40 carry cells are the
second and third fill tests.

The bus data still passes a 4 to 1 select of the four FIFO outputs, two LUT4
levels in the `-nowidelut` mapping, between the EBR output registers and the
bus registers. The out-of-context runs do not time the launch registers
into the I/O cells, which are ports here.

## Core subcarrier for grade 7 at commit `39225d8`

Commits `6de0f24` and `39225d8` restructure `core_subcarrier` so that every
path of the subcarrier keeps the 15% that grade 7 fabric loses against
grade 8. Each was run with `runs/ooc/core/ooc.sh core_subcarrier <grade>
<seed>` on grades 7 and 8, seeds 1 and 2. The before column is commit
`fefebfd`, whose RTL of this unit is that of `b1ebdbf`. Its seed 1 figures
are those of the `b1ebdbf` round below, and its seed 2 figures were run from
a clean export of `fefebfd` on the same day as the others.

| Grade | Seed | Target | Before, `fefebfd` | `6de0f24` | `39225d8` | Result |
|---|---|---|---|---|---|---|
| 7 | 1 | 173 | 182.52 | 198.89 | 199.16 | met |
| 7 | 2 | 173 | 196.70 | 201.61 | 202.72 | met |
| 8 | 1 | 173 | 214.64 | 232.99 | 241.25 | met |
| 8 | 2 | 173 | 218.48 | 213.77 | 243.90 | met |

Every run meets 173 MHz, and grade 7 keeps at least 15% over it (199.16 MHz
and above). At `6de0f24` grade 8 seed 2 had lost 4.7 MHz to the placement
of the arbiter's restart path (4.68 ns, below). Out of context the unit had already met its
target before, so the gain shows mainly in the number of logic levels of
the paths that the full image stretches with long routes. With
`scripts/endpoint_slack.py` on grade 7 seed 1, 30 endpoints had less than
1 ns of slack at 173 MHz before the reader was restructured and 4 at this
commit.

### Causes and fixes

**EBR read into the head mux.** The skew buffer's read word went straight
into the reader's head register mux and the entry write of its LUT RAM.
Each reader now registers `read_word` before any logic (`read_data`), so
the EBR's clock-to-output delay (5.05 ns on grade 7) ends in a flip-flop.
Out of context `read_word` is a port, so this route is timed in the full
image only. The read now takes two cycles, and the reader counts both words
in flight against its depth, which grows from 4 to 5 words.

**Barrier loop.** The barrier's all-marker and all-valid tests fed each
reader's pop, which set the write enable of the entry RAM and the head
registers, six levels in the full image (`head_valid` through `advance` and
`head_valid_LUT4_B_Z` into `entry.0.1_WRE`). Three changes shorten it. The
entry RAM is written on every arriving word, at the free entry, and the
word is kept only when it does not go to the head, so the write enable is
the `arriving` flip-flop alone. Each reader registers `head_ready` (head
valid, or lane not enabled) and `head_marker` (head is a marker, or lane not
enabled), so the lane enable no longer enters the loop. The barrier forms
each lane's `pass` from the other lanes' flags (`others_ready`,
`others_marker`, kept as nets of their own so that ABC maps each in one LUT)
and the lane's own marker flag, and every next state of the reader is a
choice by `head_free` between values taken from registers. The fetch room is
a register that leaves out the word taken in the same cycle, which the fifth
word of depth covers.

**Write pointer into the fetch address.** The issue compared `fetch_address`
with `write_pointer` and counted the words in flight before the enable of
`fetch_address`. The compare is now registered as `available`, both with the
current and with the next fetch address, and the issue selects one, so it
uses a pointer one cycle older, which only delays a fetch. The fill behind
the barrier is subtracted and compared in separate cycles, because it
became the worst path once the loop was shortened:

```
Info:   clk-to-q  0.46  0.46 Source g_reader[3].u_reader.next_address_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  5.25 Source g_reader[3].u_reader.overflow_TRELLIS_FF_Q.DI
Info: 1.93 ns logic, 3.32 ns routing
Info: Max frequency for clock 'clk': 190.44 MHz (PASS at 173.01 MHz)
```

**Lane controls and the commit check.** `LANE_CONTROL` came from the
register file across the device, through the report crossing's valid into
`fresh`, the choice of the reference lane and `check_start`, into the enables
of `mask`, `reference_lane`, `commit` and the stage valids (six levels).
The subcarrier now registers its own copy of `lane_disable` and
`lane_reset`, and `lane_blocked` (an enabled lane in its lane reset). The
arbiter registers each report with its freshness test, as if its crossing
took a cycle more, so `check_start` is two LUT levels from flip-flops. The
check gained a stage: the reference lane's address and count and the six ID
pairs are registered first, and the differences, count compares and ID test
follow. The write pointer distance and its test take a cycle each. The
commit now follows the completing report by 9 core cycles instead of 7,
which the `commit` unit test checks.

**Squelch.** `step` and the barrier's mismatch went through `mismatch_lanes`
and the squelch into the synchronous reset of `overflow_event`, five levels
(full image, seed 1, -0.39 ns). The same cone drove `running` back into its
own reset, which was the `running -> running` endpoint of one subcarrier. The
barrier now registers `mismatch_step` (an advancing cycle with a mismatch
on any lane), and the causes that are not tied to a step are ORed into one
register, `other_cause`, from the same inputs as before. The squelch is one
LUT of `committed`, `running`, `mismatch_step` and `other_cause`. It
asserts in the same cycle as before on a mismatch, and one cycle later on a
change of the lane controls, which now pass the local copy.

**Spread compare, reset and mismatch (`39225d8`).** The image run of
`6de0f24` on grade 7 seed 1 (Full image, below) missed `core_clk` by
0.106 ns on the compare of the spread with `SKEW_LIMIT`, a carry chain and
four LUTs with long routes, where the register file's `skew_limit` and the
enable of `spread_passed` entered late. The subcarrier now keeps its own
copy of the skew limit, and the compare runs on every cycle without an
enable, because its inputs hold still until the check restarts. The next
endpoints were the core reset into the arbiter and barrier registers
(one level, 5.0 ns of route) and the barrier's all-marker test into
`mismatch_step` (six levels). The subcarrier now takes its own copy of the
core reset for the arbiter, readers and barrier, as the deframer already
did, and the early and late mismatch terms are kept as nets of their own
(`early_armed`, `late_armed`, `any_marker`), so that `mismatch_step` is one
LUT after the head flags' AND. A late mismatch needs no per-lane test,
because some enabled lane has no marker whenever not all are at a marker.

**Merged reset copies.** The deframer's reset copy (`reset_copy <= rst`)
and the barrier's `restart_count` (`frame_length - 1`) have the same inputs
in every subcarrier, so yosys `opt_merge` kept one of each for the whole
image. In the release run that single copy fed the held beat of the other
three deframers (`g_subcarrier[0].u_core.u_deframer.held_valid` into
`g_subcarrier[2]...held_tick`, -0.44 ns on seed 4). Both processes now carry
`(* keep *)`, which `opt_merge` honours on a cell, so each subcarrier keeps
its own. So do the new copies of the core reset and the skew limit. A `keep` on the register's net is not enough: the net stays but
the flip-flops are still merged.

### Isolation check

`tb/unit/core/isolation.py` reads the netlist of `make synth` and fails when
a register of one subcarrier is fed from another subcarrier's registers, or
when one register stands for registers of several subcarriers. A flip-flop
or RAM is placed in a subcarrier by the names of its output net that are
declared in the module of its own process (from the `src` attribute of the
cell and the `hdlname` of the nets, resolved through the instances of the
RTL), so port names that alias a shared register into every unit do not
count. Each register's input cone is then followed back through LUTs and
carry cells to flip-flops, RAMs and ports.

    python3 tb/unit/core/isolation.py build/synth/tineola.json

On the netlist of `fefebfd` it fails with 56 merged registers and 1,252
fed registers, among them the deframer's reset copy and the barrier's
`restart_count`. On the netlists of `6de0f24` and `39225d8` no
register of `core_subcarrier` is merged or fed from another subcarrier. The
check still fails on 41 merged registers of `link_host`, all in `core_clk`
and fed only by shared registers (below, `39225d8`).

```
isolation: 53643 sequential cells, 50068 placed by their own register names, 160 by their memory name, 3415 unplaced and not checked; subcarrier 0: 10893, subcarrier 1: 10893, subcarrier 2: 10897, subcarrier 3: 10894
isolation: FAIL, 349 violations (41 merged registers)
isolation:     1 x u_core.g_subcarrier[3].u_link_host.config_rst: one register for subcarriers [0, 1, 2, 3]
isolation:    24 x u_core.g_subcarrier[3].u_link_host.config_stage: one register for subcarriers [0, 1, 2, 3]
isolation:     8 x u_core.g_subcarrier[3].u_link_host.u_snapshot_cross.gray: one register for subcarriers [0, 1, 2, 3]
isolation:     8 x u_core.g_subcarrier[3].u_link_host.u_tick_cross.gray: one register for subcarriers [0, 1, 2, 3]
```

### Worst paths after the change

| Commit | Grade | Seed | Path | Delay | Logic, routing |
|---|---|---|---|---|---|
| `6de0f24` | 7 | 1 | `head_ready` of reader 2 through `others_ready` and reader 1's `head_free` into its `head_ready`, five LUTs | 5.03 ns | 1.50, 3.53 ns |
| `6de0f24` | 8 | 1 | `running` through a pass and `head_free` into a reader's `push_index` | 4.29 ns | 1.29, 3.00 ns |
| `6de0f24` | 8 | 2 | The arbiter's `fresh` through `check_start` into `stage5_valid`, whose reset is the restart | 4.68 ns | 1.29, 3.38 ns |
| `39225d8` | 7 | 1 | The arbiter's `difference` through the pair compare (carry chain) into `low_pair` | 5.02 ns | 1.73, 3.30 ns |
| `39225d8` | 7 | 2 | `head_marker` of reader 2 through `others_marker` and `head_free` into the enable of reader 3's `head_word` | 4.93 ns | 1.29, 3.64 ns |
| `39225d8` | 8 | 1 | The deframer's `select` through the crossbar into `assembly` | 4.14 ns | 1.12, 3.03 ns |
| `39225d8` | 8 | 2 | `squelch_stage` into the deframer's `held_valid` | 4.10 ns | 1.12, 2.98 ns |

```
Info:   clk-to-q  0.46  0.46 Source g_reader[2].u_reader.head_ready_TRELLIS_FF_Q.Q
Info:    routing  1.00  1.46 Net head_ready[2] (69,54) -> (71,53)
Info:      logic  0.21  1.67 Source u_barrier.others_ready_LUT4_Z.F
Info:      logic  0.21  2.24 Source g_reader[1].u_reader.head_free_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.21  3.13 Source g_reader[1].u_reader.head_free_LUT4_Z.F
Info:      logic  0.21  3.81 Source g_reader[1].u_reader.head_valid_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      logic  0.21  4.91 Source g_reader[1].u_reader.head_ready_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  5.03 Source g_reader[1].u_reader.head_ready_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 3.53 ns routing
Info: Max frequency for clock 'clk': 198.89 MHz (PASS at 173.01 MHz)
```

ABC still splits `head_free` into two LUTs, although its four inputs
(`head_valid`, `others_ready`, `head_marker`, `others_marker`) fit one,
because it shares the term of `pass` with `taken`. The loop is therefore
five LUTs where three would do.

### Utilization

| Unit | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|
| `core_subcarrier` at `fefebfd` (`b1ebdbf` round) | 701 | 172 | 860 | 8 |
| `core_subcarrier` at `6de0f24` | 830 | 196 | 1,210 | 8 |
| `core_subcarrier` at `39225d8` | 840 | 196 | 1,222 | 8 |

The added flip-flops are the registered EBR words, reports, lane controls,
fill, distances, the extra check stage and the reset and skew limit copies.
The image at `39225d8` has 30,025 LUT4, 5,226 CCU2C and 53,378 flip-flops
(`make synth`), against 29,388, 5,130 and 52,077 at the release.

### Full image on grade 7

The image was placed and routed with `make pnr-run GRADE=7 SEED=<seed>` on
the netlist of `make synth`, and `scripts/endpoint_slack.py` listed the
`core_clk` endpoints within 0.3 ns of 130.01 MHz. In the release run of
`620f1ef` grade 7 reached 112.37 to 125.03 MHz in `core_clk`, with the
subcarrier paths above among the limits on seeds 1, 2 and 4.

| Netlist | Seed | `core_clk` | Endpoints within 0.3 ns | Worst endpoint |
|---|---|---|---|---|
| `6de0f24` | 1 | 128.24 MHz, -0.106 ns | 19 | Arbiter `spread` into `spread_passed` (7.80 ns), then the core reset into barrier and arbiter registers |
| `6de0f24` | 2 | 120.28 MHz, -0.622 ns | 508 | `core_rst` into the enables of `u_link_host.u_counters_cross.dst_data` (486 endpoints) |
| `39225d8` | 1 | 137.04 MHz, met, 0.395 ns | 0 | Register file `read_address` into the enable of `lane_control` (7.30 ns) |
| `39225d8` | 2 | 139.16 MHz, met, 0.506 ns | 0 | Core reset into an output FIFO EBR address (7.19 ns) |

At `39225d8` no `core_clk` endpoint of a subcarrier is within 0.8 ns of
the period on either seed. Within 0.8 ns there are 7 endpoints on seed 1
(register file and the snapshot EBR reads of `link_host`) and 4 on seed 2
(the core reset into one output FIFO EBR). Seed 2 met every clock, with no
hold violation. Seed 1 missed `link_clk[1]` by 0.069 ns (123.96 MHz) on a
tracker path (`entry_check` into `crc`, 8.07 ns), which is outside this
unit and is the path of known issue 1 of the release.

With the netlist of `6de0f24`, on seed 2, 486 of the 508 endpoints were the core reset into the counter
crossing of `link_host`, which is outside this unit, and most others were
in the register file and the output FIFOs. Two were in this unit, the
spread compare and `mismatch_step`, both restructured in `39225d8`. On seed 1 `link_clk[0]` met and on seed 2 it
missed by 0.133 ns, on tracker paths outside this unit.

### Not checked in this round

* The full image was placed and routed on grade 7 seeds 1 and 2 only, not
  on seeds 3 and 4 or on grade 8, and the crossing and I/O budget checks
  were not run on these routed designs.
* The isolation check places 3,424 sequential cells by no name of their
  own (flip-flops made by the control folding, I/O and clock cells) and
  checks neither them nor the registers that they feed. It is run by hand
  and is not part of `make synth` or CI.
* `keep` on the two processes was seen to stop the merge only in this
  version of yosys (0.69).

## Host side on grade 7 at commit `6a1cd45`

Commit `6a1cd45` closes `host_interface` and `link_host` out of context on
grade 7 as well as grade 8. Every run used `runs/ooc/core/ooc.sh <unit>
<grade> <seed>` from the working tree of the commit named, and the figures are
the routed figures of nextpnr in MHz. The `link_host` sources (`link_host`,
`snapshot`, `link_counters` and the shared crossings) did not change after
`700e778`, where its grade 7 seed 1 run was made. Its other runs were made at
`6a1cd45`.

| Unit | Clock | Target | Grade 7 before | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 | Grade 8, seed 2 | Result |
|---|---|---|---|---|---|---|---|---|
| `host_interface` | `core_clk` | 173 | 169.35 | 178.06 | 203.17 | 204.16 | 230.31 | met |
| `link_host` | `core_clk` | 173 | 169.49 | 226.86 | 244.56 | 274.73 | 247.89 | met |
| `link_host` | `link_clk` | 167 | 217.49 | 223.96 | 215.33 | 268.53 | 248.14 | met |

The before column is the grade 7 seed 1 run of `b1ebdbf` (below). On grade 8
seed 1 that commit reached 197.94 MHz (`host_interface`) and 202.39 and
229.62 MHz (`link_host`), and `620f1ef` reached 185.43 MHz
(`host_interface`).

### Snapshot read

The `link_host` limit was the bare read of the snapshot memory, 5.05 ns from
the EBR clock to `DOB` on grade 7 before the fabric register next to it. No
placement can meet 5.78 ns with that. `snapshot` now instantiates one
`DP16KD` per lane in the 4096 x 4 mode with `REGMODE_B` at `OUTREG`, and
`link_host` copies the read address next to the memories, so the read lands
in the EBR's own output register and then in `snapshot_data` beside it. A
snapshot read of the register file now takes 18 core cycles (16 before), well
inside the 64 core cycles of the dummy bits. In `core_clk` the worst path of
`link_host` is now the link counter select (below), 4.41 ns on grade 7:

```
Info:   clk-to-q  0.46  0.46 Source pick_counter_TRELLIS_FF_Q_3.Q
Info:    routing  2.07  2.53 Net pick_counter[3] (47,50) -> (37,35)
Info:      setup  0.00  4.41 Source counter_select_TRELLIS_FF_Q_28.DI
Info: 0.88 ns logic, 3.53 ns routing
Info: Max frequency for clock 'core_clk': 226.86 MHz (PASS at 173.01 MHz)
```

### Tick count event

In `link_clk` the release run's worst `link_host` path was the Gray decode
of the tick count into `dst_event` of `u_tick_cross` (seven LUT levels,
0.163 ns of slack at 125 MHz on grade 7 seed 3). `cdc_count` now compares
the synchronized Gray word with its value a cycle earlier. The two words
differ exactly when the decoded count changes, so the event keeps its cycle,
and the decode feeds only `dst_count`. The `link_clk` limit of `link_host`
is now the acknowledge of the counter crossing into the enable of its held
words (4.47 ns on grade 7 seed 1).

### Register file and tick generator

The grade 7 miss of `host_interface` at `b1ebdbf` was the tick period clamp
(`period[31:14] == 0` into `clamped`, five LUT levels). The register file now
registers `tick_period_short` when `TICK_PERIOD` is written, and `clamped`
selects between two registered values. Each fix then exposed the next path
of four or five LUT levels with about 1 ns of routing per hop, so the round
took seven runs on grade 7:

| Commit | Grade 7 seed | MHz | Worst path | Fix in the next commit |
|---|---|---|---|---|
| `700e778` | 1 | 170.88 | Address of the W1C write through the lane decode into a sticky bit, 5.85 ns | Decode the clear into a register from the strobe and register the events with it, so a new error still wins over a clear on the strobe's cycle |
| `f3ffae7` | 1 | 157.31 | `FRAME_LENGTH` range compares as carry chains into the four new write flags, 6.36 ns | Test the range bit by bit |
| `fc16be7` | 1 | 160.23 | `read_address` through the case of the configuration read word, 4.95 ns of routing | Gate the ten configuration words by flags registered beside `read_address` |
| `cba25d8` | 2 | 172.21 | SPI address compare into a write flag, five LUT levels | The slave holds the address from the 16th bit, and the register file registers one address flag per register before the strobe |
| `62be20b` | 1 | 171.44 | OR of all 64 sticky bits into `irq_n`, four LUT levels | Register the OR of each lane's next sticky value beside the bits |
| `cb8cff8` | 2 | 171.82 | Bitwise range check of `write_data` into a frame length write flag, 5.82 ns | Register the range check per copy beside the flag and join the two at the enable |
| `6a1cd45` | 1 | 178.06 | SPI `cs_n` synchronizer through the transfer state into the enable of `write_data`, 5.62 ns | none |

The other register file changes of this round follow the release run on
grade 7 (`core_clk` endpoints of seeds 1 and 4):

* The write and read address registers had equal inputs and were merged, so
  the write decode of `LANE_CONTROL` started from the heavily loaded
  `read_address` (6.28 ns on seed 4). Writes now use their own flags.
* `pick_counter` into `link_part` spanned the chip (6.26 ns of routing on seed
  4). Counters 0 to 5 are now selected in each `link_host`, which holds them,
  with the index copied per subcarrier, and the register file receives one
  word per lane. The read latency stays at seven cycles. `host_interface`
  fell from 5,512 to 3,514 LUT4.
* The lane word gather over 16 lanes (`lane_status_word` into
  `gather_lane_word`, seed 1) is split into four parts joined in the next
  cycle, in place of one of the delay stages.
* `core_config_rst` reached the asynchronous resets of the 5,000 core counter
  flip-flops across the chip (11 endpoints on seed 4, routed to 7.2 ns).

### Reset and setting copies

No reset or setting register now drives loads across the chip. The core
reset synchronizer drives only kept copy registers, one each for the host
interface, the output path, every link host, and every subcarrier's core side
and its buffers and report crossings. The configuration reset drives one copy
in each link host, the register file, the tick generator and the host
interface, and one per lane and subcarrier in the core counters. Each copy is
asserted with the synchronizer and released a cycle later, so every core unit
leaves reset on the fourth `core_clk` edge. The frame length, thresholds,
skew limit and start value are held once per subcarrier, each copy with its
own write flag, and `arm` is one register per subcarrier.

Copies of equal input are kept by a `keep` attribute on the process, which
yosys carries to the flip-flop cell, and each copy has a process of its own,
because yosys merged the equal bits of a four-bit `arm` register at
`700e778`. In the netlist of `make synth` at `cb8cff8` the synchronized core
reset drives 14 loads, all copies, and the configuration reset 27. The
subcarrier settings take 160 flip-flops (4 x 40), the subcarrier write flags
16, the counter index copies 16 and the arm copies 4. The host unit testbench
compares the four copies on every cycle out of reset (case
`setting_copies`). With the `SKEW_LIMIT` write of subcarrier 2 removed from a
copy of the RTL, that case failed on all three seeds (copies differed on
64,850 of 519,887 cycles).

### Utilization

After synthesis with `-nowidelut`, at `6a1cd45`:

| Unit | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| `host_interface` | 3,514 (5,512 at `b1ebdbf`) | 956 (977) | 6,974 (6,829) | 0 |
| `link_host` | 693 (166 at `b1ebdbf`) | 390 (390) | 3,619 (3,458) | 4 |

### Full image on grade 7

The netlist of `make synth` at `cb8cff8` (29,537 LUT4, 5,130 CCU2C, 52,699
flip-flops, 136 EBRs) was placed and routed once on grade 7, seed 1, with
`flow/pnr.sh` and the committed constraints, no floorplan. `cb8cff8` differs
from `6a1cd45` only in the frame length flags of the register file.

| Clock | Target | Release run of `620f1ef` | `cb8cff8` |
|---|---|---|---|
| `core_clk` | 130.01 | 123.70 | 129.45, missed by 0.03 ns |
| `link_clk[0]` | 125.03 | 125.58 | 135.92 |
| `link_clk[1]` | 125.03 | 140.43 | 130.23 |
| `link_clk[2]` | 125.03 | 138.99 | 139.24 |
| `link_clk[3]` | 125.03 | 124.72 | 148.88 |
| `out_clk` | 140.02 | 143.43 | 147.58 |

nextpnr reported no hold violation. `core_clk` is limited by a reader of
subcarrier 3, where `lane_enabled` passes the barrier's `advance` into the
write enable of a prefetch LUT RAM (7.72 ns, six LUTs), outside the host
side. `scripts/endpoint_slack.py` on the routed design lists 12 `core_clk`
endpoints within 0.3 ns of the target, all in the readers of
`core_subcarrier`, and 182 within 1 ns, of which five are on the host side:

```
0.405 ns u_core.u_host.u_registers.snapshot_nibble_TRELLIS_FF_Q_2.DI, 5 levels
0.697 ns u_core.g_subcarrier[1].u_link_host.u_counters_cross.acknowledge_TRELLIS_FF_Q.CE, 1 levels
0.734 ns u_core.u_host.u_registers.snapshot_nibble_TRELLIS_FF_Q.DI, 5 levels
0.843 ns u_core.g_subcarrier[3].u_link_host.u_counters_cross.dst_data_TRELLIS_FF_Q_114.CE, 1 levels
0.983 ns u_core.g_subcarrier[3].u_link_host.u_counters_cross.dst_data_TRELLIS_FF_Q_94.CE, 1 levels
```

The snapshot EBR read, the configuration reset into the core counters, the
counter select, the `LANE_CONTROL` write decode and the lane word gather of
the release run no longer appear within 1 ns. The nearest host path is the
snapshot data of a far subcarrier through the 16-way nibble select (route of
2.15 ns from the link host to the register file). Only seed 1 of grade 7 was
run, and grade 8 was not run on the full image in this round.

### Not checked in this round

* Seeds 3 and 4 were not run. The `link_host` grade 7 seed 1 run is of
  `700e778`, whose `link_host` sources are those of `6a1cd45`.
* On grade 7 seed 1 `host_interface` keeps 0.2 ns of margin (178.06 MHz), so
  another placement of the same netlist can still miss by a little.
* The out-of-context runs still take the configuration, reset and counter
  ports as ports, so the routes from the register file to the link hosts and
  subcarriers are timed only in the full image.

## Host interface at commit `620f1ef`

Commit `620f1ef` registers the lane and subcarrier status words of the
register file before its read gather. `host_interface` was run again with
`runs/ooc/core/ooc.sh host_interface 8 1` and reached 185.43 MHz against
173 MHz on grade 8, seed 1. The limit is now the write decode of the
register file (`read_address` into the enable of `frame_length`, 5.39 ns,
4.10 ns of it routing). The other units, grade 7 and the other seeds were
not run on this commit.

## Results of commit `b1ebdbf`

The netlists are those of commit `b1ebdbf` (the tick period compared a cycle
ahead in `tick_generator`, and a power-on value for the local configuration
reset of `link_host`). They were synthesized with `-nowidelut`, as the image
is, and routed with the scripts of commit `278ab87` from a clean export of
that commit. The figures are the routed figures of nextpnr in MHz, seed 1.
The columns of `11ea9f9` repeat the previous round, first with the scripts
of `457e6ca` and then with `-nowidelut` added to them (Wide LUT mapping,
below).

| Unit | Clock | Target | `11ea9f9` | `11ea9f9`, `-nowidelut` | `b1ebdbf`, `-nowidelut` | Result |
|---|---|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | 173 | 200.64 | 214.64 | 214.64 | met |
| `output_path` | `core_clk` | 173 | 272.85 | 270.34 | 270.34 | met |
| `output_path` | `out_clk` | 187 | 220.51 | 202.31 | 202.31 | met |
| `host_interface` | `core_clk` | 173 | 169.55 | 153.78 | 197.94 | met |
| `link_host` | `core_clk` | 173 | 198.33 | 202.39 | 202.39 | met |
| `link_host` | `link_clk` | 167 | 276.24 | 229.62 | 229.62 | met |

Every unit meets its grade 8 target. The RTL of `core_subcarrier` and
`output_path` did not change after `11ea9f9`, and their netlists are
identical to those of the earlier `-nowidelut` run. The `link_host` netlist
differs only in source line numbers, because the flip-flop of the
configuration reset copy already had `REGSET` at `SET` from its asynchronous
set, which is the value that the new power-on value asks for. The figures of
these units therefore repeat. The link side is timed with its own script
(Link subcarrier out-of-context timing). At this commit it meets 167 MHz on
grade 8 seeds 1 and 2 and misses it by 0.06 ns on seed 3, on the bare EBR
read of the metric RAM.

`host_interface` gains 44 MHz on the netlist form of the image. The same
RTL without `-nowidelut` reaches 198.45 MHz, so the gain comes from the
tick generator and not from the mapping. The tick generator is no longer
the worst path on grade 8. Seeds 2 and 3 were run for information and pass
at 212.00 and 192.60 MHz. On every seed the limit is the lane word of the
register read, where a `decode_select` flag passes four or five LUTs of the
AND-OR tree into `gather_lane_word` (4.72 to 5.19 ns).

Grade 7, for information (`11ea9f9` was not run with `-nowidelut` on
grade 7):

| Unit | Clock | Target | `11ea9f9` | `b1ebdbf`, `-nowidelut` | Result |
|---|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | 173 | 173.43 | 182.52 | met |
| `output_path` | `core_clk` | 173 | 217.44 | 240.33 | met |
| `output_path` | `out_clk` | 187 | 174.09 | 195.31 | met |
| `host_interface` | `core_clk` | 173 | 149.63 | 169.35 | missed by 0.12 ns |
| `link_host` | `core_clk` | 173 | 167.48 | 169.49 | missed by 0.12 ns |
| `link_host` | `link_clk` | 167 | 231.21 | 217.49 | met |

### Worst paths

The path of the clock with the least margin of each run, seed 1:

| Unit | Grade | Clock | Path | Delay | Logic, routing |
|---|---|---|---|---|---|
| `core_subcarrier` | 8 | `core_clk` | The arbiter's `commit_address` through the pointer check (four carry steps and three LUTs) into `pointer_ok` | 4.66 ns | 1.67, 2.98 ns |
| `output_path` | 8 | `out_clk` | `read_pointer` through the fill subtraction into `level_two` | 4.94 ns | 1.67, 3.27 ns |
| `host_interface` | 8 | `core_clk` | `decode_select` through five LUTs of the lane word tree into `gather_lane_word` | 5.05 ns | 1.29, 3.76 ns |
| `link_host` | 8 | `core_clk` | Snapshot EBR read (`DOB`) into `snapshot_data` | 4.94 ns | 4.26, 0.68 ns |
| `core_subcarrier` | 7 | `core_clk` | `active_mask` through a reader's `head_valid` into the write enable of the prefetch LUT RAM, four LUTs | 5.48 ns | 1.62, 3.86 ns |
| `output_path` | 7 | `out_clk` | `level_two` through the scheduler's grant into `last`, five LUTs | 5.12 ns | 1.50, 3.62 ns |
| `host_interface` | 7 | `core_clk` | A `TICK_PERIOD` bit through the clamp into `clamped`, five LUTs | 5.91 ns | 1.50, 4.41 ns |
| `link_host` | 7 | `core_clk` | Snapshot EBR read (`DOB`) into `snapshot_data` | 5.90 ns | 5.05, 0.85 ns |

In `link_clk` the worst path of `link_host` is the Gray decode of the tick
count into `dst_event` of `u_tick_cross` on both grades (4.36 ns on grade 8,
4.60 ns on grade 7).

### Grade 7 misses

The `host_interface` miss is the new clamp of `tick_generator`. The test
`period[31:14] == 0` over 18 bits and the select between the minimum period
and `period` were mapped into five LUT levels, with 4.41 ns of routing
over the six hops:

```
Info:   clk-to-q  0.46  0.46 Source u_registers.decode_config_word_TRELLIS_FF_Q_9_DI_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  1.26  1.72 Net u_registers.decode_config_word_TRELLIS_FF_Q_14_DI_LUT4_Z_A_LUT4_C_Z[18] (45,50) -> (49,48)
Info:    routing  0.85  5.57 Net u_registers.decode_config_word_TRELLIS_FF_Q_26_DI_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z[1] (50,49) -> (51,48)
Info:      setup  0.00  5.91 Source u_registers.decode_config_word_TRELLIS_FF_Q_28_DI_LUT4_Z_B_TRELLIS_FF_DI_Q_CCU2C_A0_S1_CCU2C_S1_8_A1_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 4.41 ns routing
ERROR: Max frequency for clock 'clk': 169.35 MHz (FAIL at 173.01 MHz)
```

yosys named both ends after neighbouring nets, so they were found in the
netlist. The source is loaded from `write_value[18]` in the register write
decode, so it is bit 18 of `TICK_PERIOD`. The sink drives only the carry
chain of `clamped - 2`, and its input cone holds 19 register bits, the 18
upper bits of the period and the bit itself. The proposed fix is to test
the upper bits when `TICK_PERIOD` is written, next to `write_value` in the
register file as `frame_length_ok` is, and to pass that flag with the
period. `clamped` is then a select between two registered values, and the
register keeps the value that the host wrote.

The `link_host` miss is the bare EBR read of the snapshot memory, 5.05 ns
from clock to output on grade 7, as in the previous round. The EBR output
register would remove it at the cost of one more cycle within the
16-cycle snapshot read.

### Utilization

After synthesis with `-nowidelut`. The netlist does not depend on the grade.
A control set is one combination of clock, enable and set or reset net of
the flip-flops. The figures in parentheses are those of `11ea9f9` without
`-nowidelut`, whose LUT4 count excludes its PFUMX and L6MUX21 cells.

| Unit | LUT4 | CCU2C | FF | EBR | Control sets | Sets of fewer than 4 FF |
|---|---|---|---|---|---|---|
| `core_subcarrier`, one subcarrier | 701 (747) | 172 | 860 | 0 | 34 | 0 |
| `output_path` | 1,715 (1,714) | 96 | 2,050 | 8 | 75 | 4 |
| `host_interface` | 5,512 (5,478) | 977 (987) | 6,829 (6,795) | 0 | 129 | 0 |
| `link_host` | 166 (189) | 390 | 3,458 | 4 | 40 | 3 |

`core_subcarrier` also has 8 `TRELLIS_DPR16X4` for the prefetch FIFOs of
its readers. The tick generator adds 34 flip-flops to `host_interface`
(`clamped`, `limit_early`, `reached` and `pin_open` in place of `limit`).
The wide LUT mapping of `11ea9f9` had 104, 269, 256 and 21 PFUMX cells and
15, 2, 0 and 12 L6MUX21 cells in these units.

## Running a unit

You run one unit on one grade with

    runs/ooc/core/ooc.sh core_subcarrier 8
    runs/ooc/core/ooc.sh output_path 7
    runs/ooc/core/ooc.sh host_interface 8
    runs/ooc/core/ooc.sh link_host 8
    runs/ooc/core/ooc.sh host_interface 8 2    # seed 2

The script declares the ECP5 cells that the unit instantiates with
`scripts/primitives.py` and reads the RTL with `read_slang`. It runs
`synth_ecp5 -nowidelut` up to the flip-flop mapping, folds the rare
flip-flop resets and enables into logic with `flow/fold_controls.ys`, and
finishes `synth_ecp5 -nowidelut` from `map_ffs`, as the synthesis of the
image does. It then runs `nextpnr-ecp5 --85k --package CABGA554 --speed
<grade> --out-of-context --placer static --seed <seed>` with the clock file
of the unit (`core_subcarrier.py`, `output_path.py`, `host_interface.py`,
`link_host.py`). The seed is 1 unless given. Outputs go to
`build/core/ooc/<unit>_grade<grade>_seed<seed>/`, so several seeds of one
unit can run side by side in one checkout. The script prints
the routed figure of every clock and exits non-zero when a clock fails,
when a clock of the clock file has no routed figure, or when nextpnr timed
a clock at its default of 12 MHz, which means that the clock had no target.

## Results of commit `11ea9f9` with the folded controls

The netlists are those of commit `11ea9f9` (the registered configuration
change detection in `link_host`, the counter read mux split by source in
`register_file` and the folded flip-flop controls), synthesized and routed
with the scripts of commit `457e6ca`. The before column repeats the after
column of the previous round (commit `4b08014`, below). The column without
folding is the netlist of `11ea9f9` with the script as it was before the
folding step, run on the same day. All runs use seed 1, and the figures are
the routed figures of nextpnr in MHz. A clean export of `457e6ca` gave the
same figures on every run.

| Unit | Clock | Target | Before, `4b08014` | Without folding | After | Result |
|---|---|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | 173 | 207.0 | 201.37 | 200.64 | met |
| `output_path` | `core_clk` | 173 | 284.3 | 297.18 | 272.85 | met |
| `output_path` | `out_clk` | 187 | 213.0 | 222.67 | 220.51 | met |
| `host_interface` | `core_clk` | 173 | 188.9 | 174.13 | 169.55 | MISSED by 0.12 ns |
| `link_host` | `core_clk` | 173 | | 200.12 | 198.33 | met |
| `link_host` | `link_clk` | 167 | | 263.71 | 276.24 | met |

Grade 7, for information:

| Unit | Clock | Target | Before, `4b08014` | Without folding | After | Result |
|---|---|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | 173 | 164.9 | 173.22 | 173.43 | met |
| `output_path` | `core_clk` | 173 | 257.7 | 238.66 | 217.44 | met |
| `output_path` | `out_clk` | 187 | 175.9 | 199.60 | 174.09 | missed |
| `host_interface` | `core_clk` | 173 | 158.5 | 154.32 | 149.63 | missed |
| `link_host` | `core_clk` | 173 | | 171.14 | 167.48 | missed |
| `link_host` | `link_clk` | 167 | | 210.79 | 231.21 | met |

`link_host` had no run before this round. Between `4b08014` and `11ea9f9`
the RTL of every unit changed (the release fixes and the four-state fixes),
but `11ea9f9` itself changed only `link_host` and `register_file`. For
`core_subcarrier` and `output_path` the column without folding is therefore
also the figure of its parent `a3be0e1`. Commit `a3be0e1`, run the same day
without folding, gave 180.08 MHz for `host_interface` and 200.28 and
253.81 MHz for `link_host` on grade 8, and 153.23, 169.23 and 208.51 MHz on
grade 7.

Every unit except `host_interface` meets its grade 8 target. The folding
moved the routed figures both ways, by up to 25.5 MHz (`output_path` in
`out_clk` on grade 7). Three seeds of `host_interface` spread over 12.6 MHz,
so one seed per unit cannot tell the effect of the folding from that of the
placement. On `host_interface` it cost 4.6 MHz on the path below, which was
already 0.04 ns from its target without it.

### Tick period clamp in `host_interface`

The grade 8 miss is a path inside `tick_generator`, from a bit of the
`TICK_PERIOD` register through the clamp to the minimum period and the
subtraction of one into `limit`. It is two 32-bit carry chains and one LUT in
a single cycle, with 2.97 ns of logic and 2.93 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_registers.decode_config_word_TRELLIS_FF_Q_10_DI_PFUMX_Z_ALUT_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:    routing  1.14  1.53 Net u_registers.decode_config_word_TRELLIS_FF_Q_10_DI_PFUMX_Z_ALUT_LUT4_Z_B[1] (55,44) -> (58,41)
Info:      logic  0.33  2.61 Source $nextpnr_CCU2C_113$CCU2_COMB0.F
Info:      logic  0.18  3.68 Source start_value_enable_LUT4_A_D_LUT4_Z_B_LUT4_C_Z_CCU2C_A0_S1_CCU2C_S1_10_A0_LUT4_Z.F
Info:      setup  0.00  5.90 Source u_tick.u_tick_in_sync.stable_TRELLIS_FF_DI_Q_CCU2C_COUT_1_B1_TRELLIS_FF_Q.DI
Info: 2.97 ns logic, 2.93 ns routing
ERROR: Max frequency for clock 'clk': 169.55 MHz (FAIL at 173.01 MHz)
```

The first carry chain is the compare `period < TICK_PERIOD_MIN` (15 carry
steps), the LUT selects the clamped value and the second chain (25 steps) is
the subtraction. The sink is `limit[31]`, whose name yosys took from a
neighbouring net. The same path limits seeds 2 and 3 of the same netlist,
which were run for information and pass at 175.28 MHz (5.70 ns) and
182.15 MHz (5.49 ns), and it was the grade 7 limit of the previous round.
It lies within 0.3 ns of the target on every seed that was run.

The RTL was not changed in this round. The proposed fix is in
`tick_generator`. `period < TICK_PERIOD_MIN` is the same as
`period[31:14] == 0`, because the minimum is 16,384, so it can be written as
an OR of 18 bits in two LUT levels without a carry chain. The clamped period
can then be registered and the subtraction done in the next cycle. A new
`TICK_PERIOD` then takes effect one cycle later, which does not matter
against a period of at least 16,384 cycles, and the path is left with one
carry chain.

### Grade 7 paths

| Unit | Clock | Path | Delay | Logic, routing |
|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | `head_valid` of a reader through the barrier's `advance` into a reader's `pull_index`, four LUTs | 5.77 ns | 1.31, 4.46 ns |
| `output_path` | `out_clk` | `write_binary` through the fill subtraction into `level_one`, one short carry chain and three LUTs | 5.74 ns | 1.96, 3.78 ns |
| `host_interface` | `core_clk` | The tick period clamp above | 6.68 ns | 3.59, 3.09 ns |
| `link_host` | `core_clk` | Snapshot EBR read (`DOB`) into `snapshot_data` | 5.97 ns | 5.05, 0.93 ns |

The `output_path` path is the one that the previous round reported on
grade 7 (5.69 ns). It met without folding on the same day (199.60 MHz), so
the order of the paths near the limit moves with the placement. The
`link_host` path is the bare EBR read, 5.05 ns from clock to output on
grade 7 against a period of 5.78 ns, and it misses without folding too. On
grade 8 the same path takes 5.04 ns and limits `core_clk` to 198.33 MHz. The
EBR output register (`OUTREG`) would take it out of the slice paths, at the
cost of one more read cycle within the 16-cycle snapshot read.

### Wide LUT mapping

The image synthesis maps with `-nowidelut`, and the scripts of `457e6ca`
did not, so the units were mapped with PFUMX and L6MUX21 cells that the
image does not use. For information, a copy of the scripts
with `-nowidelut` added to both `synth_ecp5` calls was run on grade 8, seed 1:

| Unit | Clock | Target | After | With `-nowidelut` |
|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | 173 | 200.64 | 214.64 |
| `output_path` | `core_clk` | 173 | 272.85 | 270.34 |
| `output_path` | `out_clk` | 187 | 220.51 | 202.31 |
| `host_interface` | `core_clk` | 173 | 169.55 | 153.78, missed |
| `link_host` | `core_clk` | 173 | 198.33 | 202.39 |
| `link_host` | `link_clk` | 167 | 276.24 | 229.62 |

With `-nowidelut` the `host_interface` path is also in `tick_generator`, from
`elapsed` through the compare with `limit` into `due` and the enable of
`elapsed` (6.50 ns, 2.46 ns logic and 4.05 ns routing). The tick generator is
therefore the weakest part of the unit in the form that the image places.

### Utilization

After synthesis, on grade 8 (the netlist does not depend on the grade). A
control set is one combination of clock, enable and set or reset net of the
flip-flops.

| Unit | LUT4 | CCU2C | FF | EBR | Control sets | Sets of fewer than 4 FF |
|---|---|---|---|---|---|---|
| `core_subcarrier`, one subcarrier | 747 (729 without folding) | 172 | 860 (868) | 0 | 34 (66) | 0 (31) |
| `output_path` | 1,714 (1,718) | 96 | 2,050 | 8 | 75 (122) | 4 (49) |
| `host_interface` | 5,478 (5,474) | 987 | 6,795 | 0 | 129 (132) | 0 (3) |
| `link_host` | 189 (190) | 390 | 3,458 | 4 | 40 (44) | 3 (7) |

The folding counts the loads of each reset and enable net, not of each
control set. The small sets left are the asynchronous resets of `link_host`,
which it keeps, and the FIFO level flags of `output_path`, whose synchronous
reset (`read_block`) drives 21 flip-flops in all. `host_interface` had
5,282 LUT4 and 5,722 flip-flops at `a3be0e1`, so commit `11ea9f9` added
1,073 flip-flops to it, mostly the registers after each part of the split
counter mux.

## Results of commit `4b08014`

All runs use seed 1. Frequencies are the routed figures of nextpnr. The
before columns are commit `e0c7d80` and the after columns commit `4b08014`,
both run with this script on the same day. In `host_interface` the link
counters and reports are input ports, so the run times the read muxes
without the registers that drive them in the image.

| Unit | Clock | Target | Before, grade 8 | After, grade 8 | Before, grade 7 | After, grade 7 |
|---|---|---|---|---|---|---|
| `core_subcarrier` | `core_clk` | 173 MHz | 209.9 | 207.0 | 173.1 | 164.9, fail |
| `output_path` | `core_clk` | 173 MHz | 287.3 | 284.3 | 244.4 | 257.7 |
| `output_path` | `out_clk` | 187 MHz | 229.7 | 213.0 | 192.7 | 175.9, fail |
| `host_interface` | `core_clk` | 173 MHz | 162.3, fail | 188.9 | 140.8, fail | 158.5, fail |

Every unit meets its target on grade 8. On grade 7, which is recorded for
information, `core_subcarrier` misses on the reader advance (the barrier's
all-marker test into the head word enables, 6.06 ns), `output_path` on the
FIFO level flags (`read_pointer` through the fill subtraction into
`level_one`, 5.69 ns) and `host_interface` on the tick period clamp of
`tick_generator` (a 32-bit compare and subtraction from `TICK_PERIOD`,
6.31 ns). These paths lie outside the logic changed in this round. The
earlier grade 7 runs were led by the arbiter's pointer check (5.78 ns) and
the scheduler's read choice (5.19 ns), so the order of the paths near the
limit moves with the placement.

Utilization on grade 8, after synthesis:

| Unit | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| `core_subcarrier`, one subcarrier | 661 (673 before) | 172 | 868 (867) | 0 |
| `output_path` | 1,792 (1,718) | 96 | 2,050 (1,980) | 8 |
| `host_interface` | 5,292 (6,357) | 987 | 5,722 (5,456) | 0 |

## Register reads, deframer reset and bus launch

The full-size runs of commit `57865f8` were limited on `core_clk` by the
register file's counter mux, one mux over all 176 counters of the image fed
by a single index register:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_host.u_registers.gather_address_TRELLIS_FF_Q_1.Q
Info:    routing  2.57  2.96 Net u_core.u_host.u_registers.counter_index[1] (80,38) -> (50,56)
Info:    routing  3.17  6.31 Net u_core.u_host.u_registers.lookup_counter_...
Info: 1.48 ns logic, 8.21 ns routing
```

The counters are now read through a tree of their own. The counter index is
decoded into one flag per counter next to every lane, each lane selects its
counter into a register through an AND-OR column, each subcarrier selects
its lane the same way, and a landing register per subcarrier feeds a
four-way OR. Out of context the register file then missed the target on the
16-way lane muxes of the register groups and on the frame length compare in
front of the register enables, so the group reads are decoded into flags in
the same way and every write passes through one register with its length
check. Reads keep their latency of six core cycles. The grade 8 path left is
the write decode into a configuration enable:

```
Info:   clk-to-q  0.40  0.40 Source u_registers.read_address_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.29 Source qualify_time_TRELLIS_FF_Q_9.CE
Info: Max frequency for clock 'clk': 188.89 MHz (PASS at 173.01 MHz)
```

Seed 2 of the same run was limited by the core reset driving the deframer's
held beat enables (9.26 ns). Each deframer now takes its synchronous reset
from its own register, a cycle behind the core reset, which the output FIFO
covers because it refuses writes through the whole reset.

On grade 7 the route from the scheduler's `bus_valid` register to its ODDRX1F
had taken 8.60 ns in the third full-size run. `output_path` now registers
every bus output once more in launch registers that feed the I/O cells only
(`launch_left`, `launch_valid` and `launch_right`), so the floorplan can place
them next to banks 6 and 3. Out of context the bus outputs are ports, so
these runs do not time that route. The full-size runs must.

## First round

The first round placed the units before the full-size runs began.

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

## Causes and fixes of the first round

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
  count, check words) and of `link_host` (configuration, error events, tick
  and snapshot counts, counters, snapshot done) are reported by nextpnr as
  cross-domain paths without a bound. Their routed delays are bounded only
  by the crossing check of the full image (`make crossings`).
* Only seed 1 was run, except `host_interface` on grade 8, which was also
  run on seeds 2 and 3 at `11ea9f9` and at `b1ebdbf`, and `output_path`,
  which was run on seeds 1 and 2 of both grades at `24ccf63`. The other
  units were run on grade 7 seed 1 only.
* The runs before commit `b1ebdbf` were mapped without `-nowidelut`, unlike
  the image, apart from the Wide LUT mapping table of `11ea9f9`.
* The grade 7 misses of `host_interface` and `link_host` at `b1ebdbf` were
  not fixed, because grade 7 is for information in this release.
* Out of context the configuration word, the reset requests and the link
  events of `link_host` are ports, so the routes from the register file
  across the chip, which limited the full-size runs, are not timed here.
* The inputs of `host_interface` from the rest of the image, and the bus
  outputs of `output_path`, are ports out of context, so the routes from the
  link counters into the counter tree and from the launch registers into the
  I/O cells are timed only in the full-size runs.
* The behaviour of `REGMODE_A` in the 36-bit mode was taken from the
  `PDPW16KD` primitive, whose single register mode sets both halves, and from
  the Trellis timing database. It was not seen on hardware.
