# Link subcarrier out-of-context timing

## Grade 7 with the marker's lane map and move flag

The marker word now carries the locked ID, polarity and move flag, and the
tracker keeps a 32-cycle memory of the lane's delay moves (5,817 LUT4 and
7,167 flip-flops at `50eef70`, against 5,734 and 7,119 at `afebf8c`). `runs/ooc/link/run_ooc.sh
7 heap <seed>` ran seeds 1 to 4 side by side at three points.

| Seed | First netlist (MHz) | `b12dc71` (MHz) | `50eef70` (MHz) | Result at `50eef70` |
|---|---|---|---|---|
| 1 | 188.11 | 178.09 | 177.15 | met, 6.1% |
| 2 | 166.47 | 153.09 | 181.79 | met, 8.9% |
| 3 | 185.70 | 181.26 | 186.12 | met, 11.4% |
| 4 | 190.33 | 179.24 | 191.64 | met, 14.8% |

The first netlist was the lane map and move flag alone. Its seed 2 missed on
the stale-lock mask of the early expected-position compare, with lock_set
routed 2.04 ns across the tracker into the 13-bit compare:

```
Info:   clk-to-q  0.46  0.46 Source g_lane[2].u_tracker.at_candidate_h_TRELLIS_FF_Q.Q
Info:      logic  0.21  3.06 Source g_lane[2].u_tracker.lock_set_LUT4_Z.F
Info:    routing  2.04  5.10 Net g_lane[2].u_tracker.at_lock_g_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C[3] (31,9) -> (47,19)
Info:      setup  0.00  6.01 Source g_lane[2].u_tracker.at_lock_g_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 166.47 MHz (FAIL at 167.00 MHz)
```

`b12dc71` applies the mask after the compare's register, from a registered
copy of lock_set, which is the same function a cycle later. Its seed 2
then missed on a path that neither change touched (`started` through
`length_restart` and `length_change` into `position_clear`, three LUTs with
5.45 ns of routing across the unit), and seeds 1, 3 and 4 each ended on
existing loss, gate and qualify paths of four LUTs with about 4.3 ns of
routing. `50eef70` adds the clear of the move flag at a new frame length,
and every seed meets 167 MHz. Grade 8 was not run, and hold is not
reported out of context.

These runs place and route `link_subcarrier` alone (four frame trackers with
their metric RAMs and the common write address) on the LFE5U-85F in CABGA554.
The link clock is 125 MHz, and the target is 167 MHz, a third above it, so that
the top-level placement has room.

## Grade 7 with the check word and candidate paths restructured

At `f29d926` the unit missed 167 MHz on seed 2 (165.70 MHz) on the check
word CRC, and on seed 3 (156.37 MHz) on the data of a new candidate. All
four seeds were run again from `24fd3ff`, whose link RTL is that of
`f29d926`, and gave the same figures. The CRC path
ran from `payload_open` through `word_payload`, two LUTs of `word_close` and
two of the CRC update, because the close, the clear, the rotation mux of
the symbol and the polynomial sat in one cone behind the payload flags. The
candidate path ran from `lock_here_h` through the choice of `any_free_h` or
`any_all_h`, `new_candidate`, and a 4:1 mux on the new rotation into
`candidate_id`:

```
Info:   clk-to-q  0.46  0.46 Source g_lane[0].u_tracker.payload_open_TRELLIS_FF_Q.Q
Info:      logic  0.21  3.88 Source g_lane[0].u_tracker.word_close_LUT4_Z.F
Info:      setup  0.00  6.03 Source g_lane[0].u_tracker.crc_TRELLIS_FF_Q_2.DI
ERROR: Max frequency for clock 'clk': 165.70 MHz (FAIL at 167.00 MHz)

Info:   clk-to-q  0.46  0.46 Source g_lane[3].u_tracker.lock_here_h_TRELLIS_FF_Q.Q
Info:      logic  0.21  2.99 Source g_lane[3].u_tracker.new_candidate_LUT4_Z.F
Info:      setup  0.00  6.39 Source g_lane[3].u_tracker.candidate_id_TRELLIS_FF_Q_1.DI
ERROR: Max frequency for clock 'clk': 156.37 MHz (FAIL at 167.00 MHz)
```

The CRC is linear, so the update is now the shifted remainder plus a
symbol term. The term is worked out for every rotation two cycles ahead
and chosen by the next word's rotation one cycle ahead (`crc_term`). The
multiple of 4 of the payload index is a flag of its own, the clear takes the
hold and the check loss from the flags one place up the delay line, and the
payload flow drives the enable of the CRC alone. The candidate's data
(rotation, polarity, ID, next count) is chosen at stage g for both
hypotheses, with and without the locked one, and loaded in every cycle
without a candidate, because none of it is read before a candidate is
taken. `new_candidate` therefore sets only `candidate_valid` and
`candidate_position`.

Each change moved the limit to the next path of the same kind, and four
more were made before every seed met the target:

* The candidate and locked hypotheses are held one-hot (`candidate_select`,
  `lock_select`, `lock_agree_select`), and the terms that they pick
  (`candidate_hit_h`, `candidate_full_h`, `candidate_match_h`, `sample_g`)
  are AND-OR gates. The binary mux trees were five and six LUTs deep, and a
  decoder of the binary hypothesis, shared by ABC, put the candidate rules
  at 148.24 MHz.
* The locked hypothesis is left out of the qualifying rotations at stage f
  (`qualify_free_g`). A lock taken in that cycle leaves the next two
  positions with the old hypothesis, and neither is the locked position,
  so the choice is never used stale.
* The accept term of the error gate is prepared from the flags a stage
  ahead, as the CRC clear is, because it reached the reset of the buffer
  word through three LUTs (162.13 MHz on seed 4).
* A first attempt registered the locked-position flag with the lock flag's
  own update. It put the loss decision in front of it (157.28 MHz on seed
  2) and was dropped.

No stage that the model sees moved, so the latency of the tracker and the
model are unchanged. Simulation assertions compare every prepared term
with the expression that it replaces: the CRC term, clear and quarter
flag, the gate accept, the one-hot hypotheses against the binary ones, the
data of every new candidate, and the choice without the locked hypothesis
against one made with the current lock.

The netlist has 5,734 LUT4, 490 CCU2C, 7,119 flip-flops and 24 DP16KD
(5,437 LUT4 and 6,747 flip-flops at `f29d926`). `runs/ooc/link/run_ooc.sh
7 heap <seed>` ran seeds 1 to 4 side by side.

| Seed | `f29d926` (MHz) | `afebf8c` (MHz) | Path of `afebf8c` | Result |
|---|---|---|---|---|
| 1 | 169.32 | 187.48 | `lock_select` through four LUTs into `sample_g` of lane 2 (5.33 ns) | met, 12.3% |
| 2 | 165.70 | 193.05 | `id_run` through two carry chains into `id_limit` of lane 1 (5.18 ns) | met, 15.6% |
| 3 | 156.37 | 187.62 | `errors_e` through a carry chain and three LUTs into `hit_norm_f` of lane 2 (5.33 ns) | met, 12.3% |
| 4 | 169.89 | 190.66 | `miss_run` through two carry chains into `miss_limit` of lane 2 (5.24 ns) | met, 14.2% |

The rounds in between, each on all four seeds unless noted:

| Round | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Limiting path |
|---|---|---|---|---|---|
| CRC term, candidate data chosen ahead, lock flag update in the locked-position flag | | 157.28 | 174.31 | | loss into the locked-position flag |
| Locked-position flag as before, locked hypothesis one-hot, CRC enable | 155.06 | 167.53 | 148.24 | 150.81 | `candidate_rotation` into `candidate_match_h` |
| Candidate hypothesis one-hot | 163.96 | 155.84 | 165.34 | 162.60 | `lowest_free` into the reset of `select_free_h` |
| Locked hypothesis left out at stage f | 167.93 | 162.92 | 176.52 | 162.13 | `new_candidate` into `candidate_id`, gate accept into `word_q` |
| Candidate data loaded without a candidate, gate accept ahead | 179.92 | 169.15 | 172.44 | 166.33 | rotation choice into `crc_term` |
| CRC term of every rotation a cycle earlier | | 191.57 | | 169.52 | |

At `afebf8c` the link unit benches (`make unit-link`) pass, and the 45
cases that CI runs (`python3 tb/run_cases.py --jobs 4`, training cases left
out) pass bit-exact, `host_pins` among them. The new assertions were each
seen to fire on a planted fault in the tracker bench: the CRC term taken
at the old rotation, the quarter flag one index early, the gate accept
without the check entry, the locked ID one-hot at the wrong place, and the
locked hypothesis left out with the wrong polarity. A new candidate given
the ID of the lowest rotation with the locked hypothesis in, where it
should be left out, passed the tracker bench, because no case takes a new
candidate at the locked position whose two choices differ. The planted
faults of `tb/unit/link/mutants.sh` follow their lines, and every
substitution applies, but the script was not run.

The last round ran on a netlist that differed from `afebf8c` only in how
two one-hot loads were written, which Icarus could not elaborate. The
paths left are the loss limits and the sync hit thresholds, each a carry
chain with two LUTs or four LUTs. Grade 8 was not run, and hold is not
reported out of context.

## Grade 7 with the candidate rules gathered

The seed 4 miss of release 4.0 was reproduced at `910c548` (164.20 MHz,
the same netlist of 5,482 LUT4 and 6,751 flip-flops). Its path runs from
`candidate_valid` through five LUTs into the enable of `candidate_mfc_next`
of lane 2, with 4.59 ns of its 6.09 ns in routing:

```
Info:   clk-to-q  0.46  0.46 Source g_lane[2].u_tracker.candidate_valid_TRELLIS_FF_Q.Q
Info:      logic  0.21  5.51 Source g_lane[2].u_tracker.candidate_mfc_next_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:      setup  0.00  6.09 Source g_lane[2].u_tracker.candidate_mfc_next_TRELLIS_FF_Q_1.CE
Info: 1.50 ns logic, 4.59 ns routing
ERROR: Max frequency for clock 'clk': 164.20 MHz (FAIL at 167.00 MHz)
```

The cause is the width of the candidate rules. The enable of the candidate
count and ID was the OR of the keep, step and new-candidate outcomes, which
took twelve register inputs (`valid_h`, `candidate_valid`,
`candidate_created`, `at_candidate_h`, the hit, field and test flags,
`locked`, `last_miss`, `lock_here_h` and both qualify flags), and the lock
flag and `lock_mfc` took most of the same terms. It is the path that set the
slowest link clock of run 14 in the full image (`at_candidate_h` into the
enable of `lock_mfc`).

Commit `f29d926` gathers the terms a stage ahead without changing what the
tracker does. `at_candidate_h` and both qualify flags include the valid
flag, the hit, full-field and match flags are registered as one flag per
outcome, and `candidate_open` replaces `candidate_valid && !candidate_created`.
The candidate count and ID are loaded at every visit of the candidate
position, a drop and a lock included, because neither is read again before
the next candidate loads both, so their enable no longer depends on the
outcome. A testbench assertion compares every gathered rule with the rules
that it replaces. The same commit takes `at_last` from the wrap compare made
a cycle ahead (`almost_last`), which the first round below showed as the
next path. The link unit benches pass, and 41 of the 42 cases that CI runs pass
bit-exact. The other, `host_pins`, reads `DEVICE_ID` 0x7D5E0401 against an
expected 0x7D5E0400 and fails the same way at `910c548`. No stage that the model
sees moved, so the model is unchanged.

`runs/ooc/link/run_ooc.sh synth` and `run_ooc.sh 7 heap <seed>`, seeds 1
to 4 side by side. The first round gathered the candidate rules only, from
the work tree, and is not committed. `f29d926` synthesizes to 5,437 LUT4,
490 CCU2C, 6,747 flip-flops and 24 DP16KD.

| Seed | `910c548` (MHz) | Candidate rules only (MHz) | `f29d926` (MHz) | Path of `f29d926` | Result |
|---|---|---|---|---|---|
| 1 | 168.92 | 172.59 | 169.32 | `candidate_match_h` through `lock_set` into `at_lock_g` of lane 1 (5.91 ns) | met, 1.4% |
| 2 | 168.92 | 169.64 | 165.70 | `payload_open` through `word_close` into `crc` of lane 0 (6.03 ns, 4.53 ns routing) | MISSED by 0.8% |
| 3 | 178.92 | 173.52 | 156.37 | `lock_here_h` through `new_candidate` into the data of `candidate_id` of lane 3 (6.39 ns, 4.89 ns routing) | MISSED by 6.4% |
| 4 | 164.20 | 156.05 | 169.89 | `lock_record_rotation` into `sample_g` of lane 0 (5.89 ns) | met, 1.7% |

The `910c548` column of seeds 1 to 3 is that of `a1992f3`, whose tracker
RTL is the same; only seed 4 was run again. The candidate path is gone
from every seed, and no seed of `f29d926` ends on the `started` path into
`at_last`, which set seed 4 at 156.05 MHz in the first round. The unit still
misses its third of margin on two of four seeds. Every path left is five or
six LUTs with 4.4 to 4.9 ns of routing, each in another part of the
tracker, and the heap placer spreads their cells over up to 17 columns
(`lock_here_h` at (40,4), its first load at (57,8) on seed 3). The new
candidate's data (`id_h`, `mfc_next_h` and `inverted_h` chosen by
`new_rotation`, which `on_lock` chooses) and the check word update are the
next two to shorten. Grade 8 was not run, and hold is not reported out of
context.

## Grade 7 with the input delay

Release 4.0 adds one trim sequencer per lane (`delay_trim`) to the link
subcarrier and gathers the tracker's hold terms, the delay's among them,
into one flag a cycle ahead. From a clean clone of `a1992f3`, whose RTL is
that of the release run `43decc1`, `runs/ooc/link/run_ooc.sh synth` gave
5,482 LUT4, 490 CCU2C, 6,751 flip-flops and 24 DP16KD, and `run_ooc.sh 7
heap <seed>` ran seeds 1 to 4 side by side against 167 MHz.

| Seed | `585d393` (MHz) | `a1992f3` (MHz) | Result |
|---|---|---|---|
| 1 | 170.30 | 168.92 | met, 1.1% |
| 2 | 178.06 | 168.92 | met, 1.1% |
| 3 | 175.44 | 178.92 | met |
| 4 | 171.38 | 164.20 | missed by 1.7% |

Seed 4 misses on a tracker path, from `candidate_valid` into the enable of
`candidate_mfc_next` of lane 2, not in the sequencer, which reaches 263 MHz
alone. Seeds 1 and 2 keep about 1% of margin. A first attempt with the
static placer did not legalize the metric RAMs within 30 minutes, as in
the earlier rounds, and was stopped. A copy of the script, run on the same link
RTL before the merge with the register map, gave 175.10 to 179.18 MHz on
the four seeds. The difference was not traced. The full image still meets every
`link_clk` on both grades in the release run.

## Grade 7 at commit `585d393`

The tracker changed after `0ff1db5`, so the unit was synthesized again at
`585d393` with `runs/ooc/link/run_ooc.sh synth` and routed on grade 7 with
the heap placer, as in every earlier round, on seeds 1 to 4. The changes
are the check word's payload and clear terms prepared a cycle ahead
(`038b72a`), a link reset copy per lane (`c4750c5`, a `lane_rst` port of
`link_subcarrier`), and the rules of the 4,096-symbol mode (`74076ed`): the
successor test of the multiframe count in lock, the hold until the first
configuration set and the generation carried with the restarts into the
reports. After synthesis the four lanes use 5,331 LUT4, 454 CCU2C, 6,603
flip-flops and 24 DP16KD (5,111 LUT4 and 6,447 flip-flops at `0ff1db5`).

| Seed | Clock | Target | `0ff1db5` (MHz) | `585d393` (MHz) | Result |
|---|---|---|---|---|---|
| 1 | `link_clk` | 167 | 167.56 | 170.30 | met, 2.0% |
| 2 | `link_clk` | 167 | 172.32 | 178.06 | met, 6.6% |
| 3 | `link_clk` | 167 | 162.00 | 175.44 | met, 5.1% |
| 4 | `link_clk` | 167 | not run | 171.38 | met, 2.6% |

Every seed meets 167 MHz, seed 3 included, which missed at `0ff1db5`. The
runs do not show which change moved seed 3, because the netlist and so the
placement of every seed changed together. The margin stays thin. On seed 1
the limit is the lock flag, from the newest sample's ID agreement
(`sample_g.agree`) through the loss worked out ahead into `locked`, five
LUTs with 4.37 ns of routing. The loss takes nine inputs (the hit and
agreement of `sample_g`, `late_if_hit`, `miss_if_hit`, `bad_if_hit`,
`miss_if_none`, `bad_if_none`, `miss_limit` and `id_limit`) and needs three
LUT levels, and the lock flag two more for `check_now`, `lock_set`, the
restart and `hold`:

```
Info:   clk-to-q  0.46  0.46 Source g_lane[0].u_tracker.sample_g_TRELLIS_FF_Q_9.Q
Info:    routing  1.31  1.77 Net g_lane[0].u_tracker.sample_g[0] (47,19) -> (44,8)
Info:      logic  0.21  3.92 Source g_lane[0].u_tracker.loss_LUT4_Z.F
Info:    routing  1.05  4.97 Net g_lane[0].u_tracker.loss (41,8) -> (42,11)
Info:      setup  0.00  5.87 Source g_lane[0].u_tracker.locked_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 4.37 ns routing
Info: Max frequency for clock 'clk': 170.30 MHz (PASS at 167.00 MHz)
```

The other seeds end on five-LUT paths of the same kind:

| Seed | Path | Delay | Logic, routing |
|---|---|---|---|
| 2 | `agree_norm_g` through the candidate ID decode into `candidate_fields_h` | 5.62 ns | 1.50, 4.12 ns |
| 3 | `started` through the restart and wrap choice and the compare of `position_b` with `penultimate` into `at_last` | 5.70 ns | 1.50, 4.20 ns |
| 4 | `candidate_created` through the candidate decision and `new_candidate` into the enable of `candidate_mfc_next` | 5.84 ns | 1.50, 4.34 ns |

The logic of these four paths is the same as at `0ff1db5`, because the
changes since then lie in front of their source registers or beside them,
so placement alone sets the figure within 170 to 178 MHz. No RTL was
changed in this round. The static placer was
not tried, hold is not reported out of context, and grade 8 was not run at
this commit.

## Result of commit `0ff1db5`

Grade 7 out of context was limited by the bare EBR read of the inferred
metric RAM: the EBR clock-to-output delay (5.05 ns) left 0.94 ns of the
5.99 ns period for the route to `bank_data_q`, and the placer put that
register 1.6 ns or more away. No logic change could shorten that path, so
the metric RAM instantiates its DP16KD in `OUTREG` mode again (as at
`042949d`), with one slice register per bank and the bank multiplexer
register. The EBR output register has a clock-to-output delay of 0.84 ns on
grade 7 and 0.72 ns on grade 8 in the Trellis database.

With the EBR path gone, the tracker paths behind it set the figure. Each was
shortened without changing the RTL's behaviour, and each value worked out
ahead has a testbench assertion that compares it with the expression it
replaces:

| Path on grade 7 | Fix |
|---|---|
| Stored count through the metric update into `qualify_g` | The RAM is addressed with the next position, so the word arrives a stage earlier, and the stepped count, its zero flag and both threshold tests are registered before the hits are applied |
| `lock_record_rotation` through the inverted error count into `sample_g` and `candidate_errors_h` (6.14 ns) | `32 - errors` is registered per rotation |
| `position_g == lock_position` into `armed` and `lock_here_h` | The compare is made a stage early and taken as no match after a lock |
| Decision through the marker choice into `lock_position` (6.41 ns) and `id_run` (6.12 ns) | The marker position and its ID disagreement are worked out a cycle ahead for either hit of the newest sample, as the loss already was |
| `candidate_rotation` through the candidate mux into `candidate_test_h` (6.34 ns) | ID and count are compared with the candidate a stage early for every rotation and polarity |
| `started` and the restart terms into the RAM address (6.54 ns) and its clear (6.19 ns) | The address clear, the incremented position and the wrap compare are registers of their own |
| History through the count decode into `count_norm_f` (6.00 ns) | The syndrome and parity are registered a stage ahead of the correction |

Reading a cycle ahead makes the metric loop six edges long from read to
write back. The specification's section on the metric RAM derives the hazard
bound from it (`L` of 7 or more). The link unit test now runs a frame of 6
symbols, which trips the pending-write assertion, and one of 7, which passes.

The early lock-position compare of commit `d7c2822` was wrong after a relock
two positions behind `position_f`. Its assertion fired in the top-level cases
`error_gate` and `brief_outage`, and `0a6a900` fixed it, so the figures of
`d7c2822` are not kept.

Every netlist was synthesized with `runs/ooc/link/run_ooc.sh synth` and
routed with the heap placer, as in every earlier round. After synthesis the
four lanes of `0ff1db5` use 5,111 LUT4, 454 CCU2C, 6,447 flip-flops and
24 DP16KD (4,592 LUT4, 430 CCU2C and 6,099 flip-flops at `b1ebdbf`). The
`OUTREG` column is the RAM of `042949d` on the tracker of `620f1ef`, run from
the working tree and not committed.

| Grade | Seed | `b1ebdbf` (MHz) | `OUTREG` only (MHz) | `0a6a900` (MHz) | `0ff1db5` (MHz) | Target |
|---|---|---|---|---|---|---|
| 7 | 1 | 149.68 | 160.00 | 161.63 | 167.56 | 167, met |
| 7 | 2 | not run | 162.79 | 164.39 | 172.32 | 167, met |
| 7 | 3 | not run | not run | 166.09 | 162.00 | 167, MISSED by 0.18 ns |
| 8 | 1 | 169.29 | 184.67 | 175.25 | 190.51 | 167, met |
| 8 | 2 | 170.21 | not run | 192.90 | 181.09 | 167, met |
| 8 | 3 | 165.43 | not run | 197.39 | not run | 167 |

On `0ff1db5` both grade 8 seeds meet the target with 8% and 14% to spare,
and grade 7 seed 1 meets it with 0.3% to spare, on the lock
flag's enable network, whose cells the placer spread over 16 rows. Seed 2 is
limited by the check word update:

```
Info:   clk-to-q  0.46  0.46 Source g_lane[1].u_tracker.candidate_valid_TRELLIS_FF_Q.Q
Info:    routing  1.01  4.01 Net g_lane[1].u_tracker.at_lock_g_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C[3] (57,16) -> (56,4)
Info:    routing  1.75  5.97 Net g_lane[1].u_tracker.lock_mfc_TRELLIS_FF_Q_CE (56,4) -> (59,20)
Info: 1.29 ns logic, 4.68 ns routing
Info: Max frequency for clock 'clk': 167.56 MHz (PASS at 167.00 MHz)

Info:   clk-to-q  0.46  0.46 Source g_lane[1].u_tracker.out_locked_TRELLIS_FF_Q.Q
Info:    routing  1.66  4.05 Net g_lane[1].u_tracker.crc_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (47,15) -> (64,18)
Info:      setup  0.00  5.80 Source g_lane[1].u_tracker.crc_TRELLIS_FF_Q_2.DI
Info: Max frequency for clock 'clk': 172.32 MHz (PASS at 167.00 MHz)
```

The margin on grade 7 is thin. Seed 3 misses by 0.18 ns on the same
enable network as seed 1 (6.17 ns, 4.88 ns of it routing), and on the wrap
compare alone (`0ff1db5` without the ID change, not committed) seeds 1 to 3
gave 175.93, 163.35 and 173.31 MHz, so about one seed in three misses. The
paths left are the lock flag's wide enable (the lock records, `lock_mfc` and
`id_run` load on `lock_set`) and the check word, both spread by the placer
rather than deep. Seed 4 was not run.

### The `OUTREG` RAM in the full image

The full image of commit `2094078` (the `OUTREG` RAM and the first tracker
step above) was placed with `make pnr-run GRADE=7 SEED=1`, which uses the
static placer. It stalled as in run 5 of `runs/pnr/README.md`. The static
placer legalizes the block RAMs only once their overlap falls below 15%, and
has no iteration limit. The overlap of the RAM group stayed at exactly 25.0%
from iteration 600 to 1,251, while the density penalty grew from about 25 to
over 650, and the run was stopped after 12 minutes. With the inferred RAM the
four release runs of grade 7 fell smoothly from about 30% to 13-14% around
iteration 547, so they cross the threshold with little to spare.

Three causes were ruled out on that netlist:

| Trial | Result |
|---|---|
| Nets on the DP16KD pins after packing (`--pre-place` script) | Constant `CE`, `OCE`, `RST`, `CS`, `WE` and address pins become parameters of each EBR. No net is shared between RAMs except the link clock, and `$PACKER_VCC_NET` and `$PACKER_GND_NET` feed only carry inputs |
| Same netlist with `REGMODE_B` set back to `NOREG` on the 96 metric EBRs | Stalled, RAM overlap 27.9% from iteration 600 to 701 |
| Same netlist with the byte enables `ADA0` and `ADA1` on the write enable, as yosys connects the inferred RAM | Stalled, RAM overlap 27.9% at iteration 631 |

Against the output FIFO EBRs, which run in `OUTREG` and never held the
placer up, the metric EBRs differ only in number (96 against 8) and in that
each of them feeds one slice register and then a multiplexer shared by the
six banks of its lane, where the inferred form has two slice registers before
it. Whether that extra register is what lets the inferred RAM spread was not
tested, so the cause of the stall is still not known.

The heap placer legalized the same full image (`nextpnr-ecp5 ... --speed 7
--placer heap --seed 1`, run by hand because `flow/pnr.sh` always uses the
static placer), but spent 1,099 s in strict legalization and left a poor
placement. After routing, `link_clk[0]` to `[3]` reached 123.70, 111.84,
132.89 and 119.69 MHz against 125.03, `core_clk` 91.22 MHz against 130.01
and `out_clk` 151.75 MHz. Two of the link limits are the subcarrier's
single link reset register, which yosys shares with a check word crossing's
reset copy, routed across 88 columns into the counters' enables. The third is
a lane's metric RAM placed 43 rows from its tracker (4.02 ns to `ADB13`, on
the combinational address clear of `2094078`, which later commits
register):

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_subcarrier[1].g_lane[0].u_check_cross.src_rst_TRELLIS_FF_Q.Q
Info:    routing  7.27  7.73 Net u_core.g_subcarrier[1].link_rst (6,73) -> (94,19)
Info:      setup  0.00  8.94 Source u_core.g_subcarrier[1].u_link_host.u_counters.live_TRELLIS_FF_Q_85.CE
ERROR: Max frequency for clock           '$glbnet$link_clk[1]': 111.84 MHz (FAIL at 125.03 MHz)
```

The heap placer is therefore no way round the stall either.

The tracker of `0ff1db5` with the inferred metric RAM of `620f1ef` put back
(same four-edge read latency, not committed) passed the static placer: the
RAM overlap fell from 37% to 11.4% between iterations 520 and 553 and the
RAMs legalized, as in the release runs. Its routing was stopped after
9 minutes with about 120,000 arcs still to resolve, so its clock figures are
not known. Out of context that form reaches 150.17 and
144.38 MHz on grade 7 seeds 1 and 2, limited again by the bare EBR read
(5.05 ns and 1.61 ns of routing to `bank_data_q`). Until the cause
is found, the full image cannot be placed with the `OUTREG` metric RAM in
the committed flow, and the full image of this branch was not routed with
the static placer.

## Result of commit `b1ebdbf`

The netlist is that of commit `b1ebdbf`, synthesized with `-nowidelut` as the
image is and routed with the scripts of commit `278ab87` from a clean export
of that commit. The RTL of `link_subcarrier` is the same as at `be472b8`, so
the netlist differs from that of `11ea9f9` only by the mapping. The column
without `-nowidelut` is the same commit with the scripts of `b1ebdbf`. Its
netlist is identical to that of `11ea9f9`, so seed 1 of both grades repeats
the figures of that round (below) and only seeds 2 and 3 were run again.
Every run uses the heap placer, as the earlier runs did.

| Grade | Placer | Seed | Without `-nowidelut` (MHz) | With `-nowidelut` (MHz) | Target |
|---|---|---|---|---|---|
| 8 | heap | 1 | 174.00 | 169.29 | 167, met |
| 8 | heap | 2 | 174.64 | 170.21 | 167, met |
| 8 | heap | 3 | 174.06 | 165.43 | 167, MISSED by 0.06 ns |
| 7 | heap | 1 | 147.91 | 149.68 | 167, missed, for information |

Seed 1 meets the grade 8 target with 1.4% to spare, and seed 2 with 1.9%.
Seed 3 misses it. Every run, with and without `-nowidelut`, is limited by
the bare EBR read of the inferred metric RAM into its first fabric register
(`bank_data_q`), with no LUT on the path. The figure depends only on how far
the placer puts that register from its EBR, and `-nowidelut` changed the
placement. On seed 3 the register lies 16 columns and 14 rows from its EBR:

```
Info:   clk-to-q  4.26  4.26 Source g_lane[1].u_tracker.u_metric_ram.g_bank[0].memory.0.0.DOB12
Info:    routing  1.78  6.05 Net g_lane[1].u_tracker.u_metric_ram.bank_data[12] (33,22) -> (49,8)
Info: 4.26 ns logic, 1.78 ns routing
Info: Max frequency for clock 'clk': 165.43 MHz (FAIL at 167.00 MHz)

Info:   clk-to-q  5.05  5.05 Source g_lane[1].u_tracker.u_metric_ram.g_bank[4].memory.0.0.DOB6
Info:    routing  1.63  6.68 Net g_lane[1].u_tracker.u_metric_ram.bank_data[70] (46,22) -> (46,6)
Warning: Max frequency for clock 'clk': 149.68 MHz (FAIL at 167.00 MHz)
```

On seeds 1 and 2 the route takes 1.64 and 1.61 ns, and without
`-nowidelut` 1.46 to 1.48 ns on the three seeds. The EBR leaves 1.73 ns of
the 5.99 ns period for the route on grade 8 and 0.94 ns on grade 7.

The RTL was not changed in this round. The proposed fix keeps the register
next to its EBR, because `bank_data_q` feeds only `bank_data_qq` and has a
whole cycle for the route onward. Two ways are open. The first is to
constrain each bank's `bank_data_q` to a small region around its EBR, with
the region constraints that the floorplan already uses. The second is the EBR
output register (`OUTREG`), which removes the path on both grades but which
the full-size static placer did not legalize on an earlier netlist (below).

After synthesis the four lanes use 4,592 LUT4 (4,771 LUT4 and 521 PFUMX
without `-nowidelut`), 430 CCU2C, 6,099 flip-flops and 24 DP16KD. The
flip-flops fall into 94 control sets, none of them with fewer than four
flip-flops, as without `-nowidelut`.

## Running the unit

You repeat a run with:

```sh
runs/ooc/link/run_ooc.sh synth
runs/ooc/link/run_ooc.sh 8 heap 1     # speed grade, placer, seed
```

The synthesis (`synth.ys`) runs `synth_ecp5 -nowidelut` up to the flip-flop
mapping, folds the rare flip-flop resets and enables into logic with
`flow/fold_controls.ys` and finishes from `map_ffs`, as the synthesis of the
image does. The script fails when the log has no frequency line, when the
clock misses 167 MHz, or when nextpnr exits with an error after meeting it.
nextpnr runs without `--timing-allow-fail`, and a missed clock still leaves
its log. Logs and reports go to `build/link/ooc/`. `--out-of-context` leaves
the clock on general routing.

## Result of commit `11ea9f9` with the folded controls

The netlist is that of commit `11ea9f9`, synthesized and routed with the
scripts of commit `457e6ca`. The RTL of `link_subcarrier` is the same as at
`be472b8`, so the netlists differ only by the folding. The before column
repeats the figures of `be472b8` (Inferred metric RAM in the release netlist,
below), and the column without folding is the netlist of `11ea9f9` with the
former `synth.ys`, run on the same day. It gave exactly the figures of
`be472b8`. Every run uses the heap placer, as the earlier runs did. A clean
export of `457e6ca` gave the same figures.

| Grade | Placer | Seed | Before, `be472b8` (MHz) | Without folding (MHz) | After (MHz) | Target |
|---|---|---|---|---|---|---|
| 8 | heap | 1 | 172.44 | 172.44 | 174.00 | 167, met |
| 7 | heap | 1 | 148.28 | 148.28 | 147.91 | 167, missed, for information |

Every run is limited by the bare EBR read of the inferred metric RAM into its
first fabric register, with no LUT on the path. That register is placed 17
rows from its EBR on both grades:

```
Info:   clk-to-q  4.26  4.26 Source g_lane[3].u_tracker.u_metric_ram.g_bank[0].memory.0.0.DOB10
Info:    routing  1.48  5.75 Net g_lane[3].u_tracker.u_metric_ram.bank_data[10] (51,22) -> (51,5)
Info: 4.26 ns logic, 1.48 ns routing
Info: Max frequency for clock 'clk': 174.00 MHz (PASS at 167.00 MHz)

Info:   clk-to-q  5.05  5.05 Source g_lane[3].u_tracker.u_metric_ram.g_bank[0].memory.0.0.DOB7
Info:    routing  1.72  6.76 Net g_lane[3].u_tracker.u_metric_ram.bank_data[7] (58,22) -> (58,4)
Warning: Max frequency for clock 'clk': 147.91 MHz (FAIL at 167.00 MHz)
```

The grade 7 miss is the known one of the inferred metric RAM. The EBR
clock-to-output delay (5.05 ns) leaves 0.94 ns of the 5.99 ns period for the
route, and the route to the far register takes 1.72 ns. The fix remains the
EBR output register, which the full-size static placer did not legalize
(below).

After synthesis the four lanes use 4,771 LUT4 (4,599 without folding),
430 CCU2C, 6,099 flip-flops and 24 DP16KD. The flip-flops fall into 94
control sets (130 without folding), none of them with fewer than four
flip-flops (32 without folding).

## Result of commit `eb5d3b2`

The netlist of this round is that of commit `eb5d3b2` (the RTL of
`link_subcarrier`, `frame_tracker` and `metric_ram` is unchanged after it).
The before column is commit `e0c7d80`, synthesized and routed the same way on
the same day.

| Grade | Placer | Seed | Before (MHz) | After (MHz) | Critical path after |
|---|---|---|---|---|---|
| 8 | heap | 1 | 167.79 | 187.20 | 5.34 ns, candidate rotation into the candidate lock test |
| 8 | heap | 2 | | 172.35 | 5.80 ns, `valid_h` through the candidate rules into `lock_here_h` |
| 8 | heap | 3 | | 185.08 | 5.40 ns, history through the count decode into `count_inv_g` |
| 7 | heap | 1 | 148.06 | 162.34 | 6.16 ns, `hit_inv_f` through the metric update into `qualify_g` |

Seeds 2 and 3 were not run on the earlier netlist. Grade 8 meets 167 MHz on
all three seeds, with 3.2% to spare on the worst.
Grade 7 is recorded for information. It gains 14 MHz but stays 2.8% short of
167 MHz, on the metric update itself. After synthesis the four lanes use
4,683 LUT4, 430 CCU2C, 5,715 flip-flops and 24 DP16KD, against 4,774 LUT4
and 6,195 flip-flops before.

## Metric RAM output register and tracker paths

Before this round every grade 8 and grade 7 run was limited by the bare EBR
read of the metric RAM, because yosys maps the RAM without the EBR output
register:

```
Info:   clk-to-q  4.26  4.26 Source g_lane[3].u_tracker.u_metric_ram.g_bank[1].memory.0.0.DOB3
Info:      setup  0.00  5.96 Source g_lane[3].u_tracker.u_metric_ram.bank_data_q_TRELLIS_FF_Q_81.M
Info: Max frequency for clock 'clk': 167.79 MHz (PASS at 167.00 MHz)
```

`metric_ram` now instantiates its six DP16KD in the 1024 x 18 mode with
`REGMODE_B` set to `OUTREG` and keeps one slice register per bank before the
bank mux, so the tracker still sees a read latency of four cycles. The
synthesis and lint flows read the DP16KD declaration that
`scripts/primitives.py` takes from the yosys cell library, and the testbench
simulates `tb/ecp5/DP16KD.v`, which now models the 1024 x 18 mode too. The
EBR clock-to-output delay then left the slice paths.

The full-size runs of commit `57865f8` also showed link paths of 7 to 7.75 ns
that ended on flip-flops with a set, reset or enable net of their own, several
placed far from their tracker. The tracker was changed at each of them: the
loss decision is worked out a cycle ahead and the lock flag has no enable, the
threshold copies are plain loads, the history clear is a register, the lowest
qualifying rotation is chosen a stage early, and the report fields are masked
rather than reset. `frame_tracker` alone went from 37 to 33 control sets.
Whether the full-size placement keeps these flip-flops near their tracker is
for the next full-size run to show. On the netlist of `716fc7f` the next
out-of-context path ran from the lock entry of the word delay line into the
check word's symbol mux (5.87 ns, 170.44 MHz on grade 8), and registering the
rotation of the next word removed it. The grade 8 paths left are spread
over the candidate stage:

```
Info:   clk-to-q  0.40  0.40 Source g_lane[1].u_tracker.candidate_rotation_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.34 Source g_lane[1].u_tracker.candidate_test_h_TRELLIS_FF_Q.M
Info: Max frequency for clock 'clk': 187.20 MHz (PASS at 167.00 MHz)
```

## Inferred metric RAM in the release netlist

The full-size static placer did not legalize the block RAMs of the image with
the metric RAM's DP16KD instances in `OUTREG` mode (run 5 in
`runs/pnr/README.md`), so commit `51f6b6b` put back the inferred metric RAM
with two fabric registers per bank and the same four-cycle latency. The
tracker changes of this round stay. At commit `be472b8`, with the same
script:

| Grade | Placer | Seed | Fmax (MHz) | Target |
|---|---|---|---|---|
| 8 | heap | 1 | 172.44 | 167, met |
| 8 | heap | 2 | 172.09 | 167, met |
| 7 | heap | 1 | 148.28 | 167, missed, for information |

After synthesis the four lanes use 4,599 LUT4, 430 CCU2C, 6,099 flip-flops
and 24 DP16KD. The grade 7 figure is back near the 148.06 MHz of the netlist
before this round, limited again by the bare EBR read.

## Earlier closure steps

The first netlist ran at 69 MHz. Each fix below removed the path that the
previous run reported, and the later rows are grade 8, heap placer, seed 1
unless noted.

| Step | Fmax (MHz) | Worst path | Fix |
|---|---|---|---|
| 1 | 68.96 | 14.5 ns, locked rotation mux through the lock check, loss, candidate exclusion and the next-count adder | Select the locked rotation a cycle early, and split the step into a lock check stage and a candidate stage one cycle behind it |
| 2 | 142.35 | 7.03 ns, lock position compare in the candidate stage through `lock_set` into the check stage | Compare with the expected position in the check stage and register it |
| 3 | 161.58 | 6.19 ns, position wrap compare and frame length compare into the restart logic | Register the wrap (`at_last`) and the length compare, and apply new settings at the first wrap a cycle after their update |
| 4 | 145.90 | 6.85 ns, candidate registers through `lock_set` into the enables of the check state | Suppress only the check marker, because a lock in the candidate stage overrides every other check update, and register the candidate and lock match |
| 5 | 158.43, 164.07 (seed 2) | 6.31 ns, EBR output 4.26 ns and 2.05 ns of routing to a register placed next to the bank mux | Add a second register after each EBR before the bank mux, and read the RAM a cycle earlier |
| 6 | 170.18 | 5.88 ns, payload index compare in the buffer word stage | Keep a registered `payload_open` flag |
| 7 | 172.59 | 5.79 ns, EBR output to its first register | The EBR output register, in the round above |

Report lines of step 1 and step 7:

```
Info:   clk-to-q  0.40  0.40 Source g_lane[3].u_tracker.lock_record_rotation_TRELLIS_FF_Q.Q
...
Info:      setup  0.00 14.50 Source g_lane[3].u_tracker.candidate_mfc_next_TRELLIS_FF_Q_7.DI
Warning: Max frequency for clock 'clk': 68.96 MHz (FAIL at 167.00 MHz)

Info:   clk-to-q  4.26  4.26 Source g_lane[2].u_tracker.u_metric_ram.g_bank[4].memory.0.0.DOB13
Info:    routing  1.53  5.79 Net g_lane[2].u_tracker.u_metric_ram.bank_data[85] (55,22) -> (55,3)
Info: Max frequency for clock 'clk': 172.59 MHz (PASS at 167.00 MHz)
```

## Open points

Grade 7 misses 167 MHz out of context on the bare EBR read of the inferred
metric RAM, and with the RAM's output register it missed on the metric
update (count, hit and compare in one stage). It closes the 125 MHz link
clock with 19% to spare on the netlist of `b1ebdbf`.

Grade 8 seed 3 misses 167 MHz by 0.06 ns on the netlist of `b1ebdbf` with
`-nowidelut`, on the same EBR read, while seeds 1 and 2 meet it. That
netlist was run on seeds 1 to 3 of grade 8 and seed 1 of grade 7, with the
heap placer only. The static placer was not tried on it or on the folded
netlist of `11ea9f9`.

The static placer did not converge on the netlist of `eb5d3b2` on grade 8. Its
penalty still grew by one per iteration at iteration 10,625, when the script
stopped nextpnr after 30 minutes and reported the run as failed. The grade 7
static run was stopped before it finished. On earlier netlists the
static placer converged once and failed once in the same way.

The clock-to-output delay of the EBR output register comes from the Trellis
timing database and was not seen on hardware.

Hold was not examined here. The link clock has no global buffer out of
context, so hold and clock skew must be checked in the top-level runs.

The skew buffer was not placed here. Its read data leaves the EBR without a
register, as the one-cycle read latency requires, so the EBR clock-to-output
delay (4.26 ns on grade 8, 5.05 ns on grade 7) comes out of the 7.69 ns core
period before the first core register, and the core runs must cover it.

In the full-size runs the enables of the 768 held bits of the link counter
crossing (in `link_host` and `cdc_handshake`) reached 7.05 ns on one seed,
after the reset term was removed from the send flag. That crossing is outside
this unit. `link_host` is now timed on its own with the core-side units
(`runs/ooc/core/README.md`), where it meets 167 MHz in `link_clk` on both
grades and the counter crossing is not its worst `link_clk` path.
