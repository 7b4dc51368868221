# Full-length runs

## Line errors at 3e-2

Four runs at a bit error ratio of 3e-2 on every lane now sit beside the four
error-free runs: `full_length_ber_plus200` and `full_length_ber_minus200` at
6,144 symbols, and `full_length_4096_ber_plus200` and
`full_length_4096_ber_minus200` at 4,096 symbols. They use the same skew,
bit offsets, swap and inversions as the error-free runs, seeds of their own,
the shipped `QUALIFY_TIME` of each mode (750 and 400) and the reset values of
`THRESHOLDS` (5, 3, 5). `python3 tb/full_length.py --jobs 4` ran all eight at
commit `103d920` from an empty `build/full_length`, and all eight passed.

| Run | Frame length | Links (ppm) | Bit error ratio | Whole frames | Offered (Gb/s) | Measured (Gb/s) | Difference (ppm) | Skew buffer fill high-water | FIFO level high-water | FIFO writes refused | Commits | Squelches | Wall time (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `full_length_plus200` | 6,144 | +200 | 0 | 16 | 7.9391 | 7.9391 | +4 | 619 | 3 | 0 | 4 | 0 | 61 |
| `full_length_minus200` | 6,144 | -200 | 0 | 16 | 7.9359 | 7.9359 | -4 | 618 | 3 | 0 | 4 | 0 | 65 |
| `full_length_4096_plus200` | 4,096 | +200 | 0 | 26 | 7.9078 | 7.9078 | -1 | 618 | 3 | 0 | 4 | 0 | 62 |
| `full_length_4096_minus200` | 4,096 | -200 | 0 | 26 | 7.9047 | 7.9047 | +1 | 619 | 3 | 0 | 4 | 0 | 61 |
| `full_length_ber_plus200` | 6,144 | +200 | 3e-2 | 16 | 7.9391 | 7.9391 | +4 | 619 | 3 | 0 | 4 | 0 | 51 |
| `full_length_ber_minus200` | 6,144 | -200 | 3e-2 | 15 | 7.9359 | 7.9358 | -8 | 618 | 3 | 0 | 4 | 0 | 59 |
| `full_length_4096_ber_plus200` | 4,096 | +200 | 3e-2 | 25 | 7.9078 | 7.9078 | -2 | 618 | 3 | 0 | 4 | 0 | 50 |
| `full_length_4096_ber_minus200` | 4,096 | -200 | 3e-2 | 26 | 7.9047 | 7.9047 | +1 | 619 | 3 | 0 | 4 | 0 | 56 |

Every frame of all eight runs was bit-exact against the model, and every
measured frame carried (L - 48) / 4 beats. The commits and squelches are the
sums over the four subcarriers, one commit each and no squelch while the
link clocks ran. Line errors leave the payload rate, the fill and the FIFO
level where the error-free runs have them, because the payload passes as
received and lock came early enough for 15 or 16 whole frames at 6,144
symbols and 25 or 26 at 4,096.

| Run | Lane-frames in lock | Sync word errors | Error ratio | Bound | Misses | Frames with `out_err` from line errors |
|---|---:|---:|---:|---:|---:|---:|
| `full_length_ber_plus200` | 288 | 259 | 0.0281 | 0.0211 to 0.0389 | 0 | 0 |
| `full_length_ber_minus200` | 287 | 263 | 0.0286 | 0.0211 to 0.0389 | 1 | 2 |
| `full_length_4096_ber_plus200` | 431 | 389 | 0.0282 | 0.0227 to 0.0373 | 1 | 4 |
| `full_length_4096_ber_minus200` | 432 | 454 | 0.0328 | 0.0227 to 0.0373 | 0 | 0 |

The counters are summed over the 16 lanes as latched at the last tick before
the link clocks stopped, and the bound is five binomial standard deviations
either side of 3e-2. The frames with `out_err` are those of the model's
expected output, less the last frame of every subcarrier, which the clock
stop at the end of the stimulus ends with `out_err` in every run. They come
in pairs, because a marker flagged on a miss or a disagreeing ID ends one
frame and begins the next. The model's trackers show the same two misses as
the counters (lane 0 at 6,144 symbols and -200 ppm, lane 2 at 4,096 symbols
and +200 ppm) and two disagreeing ID fields, on lane 10 at 4,096 symbols and
+200 ppm, which gives the pair of subcarrier 2, and on lane 2 at 6,144
symbols and -200 ppm, one frame after the miss of lane 0, on the marker that
ends a frame the miss already flags and begins the last frame.

### Expectations at 3e-2

The end reads of the error-free runs (overflow and mismatch counters at
zero, one commit per subcarrier, no sticky overflow or mismatch) hold at
3e-2 unchanged, because a miss or a disagreeing ID only flags its marker.
Two other reads do not hold, and the specification decides what to expect
in their place.

* The sync word error counter counts errors at the expected position in
  every frame in lock, so at 3e-2 it grows by about one a frame (lane 0 of
  `full_length_ber_plus200` read 16). It is read unmasked, and the judge
  requires the ratio above instead of a fixed value. The miss counter is
  read the same way and listed, because the specification expects a miss in
  about 1.6e-3 of the locked frames, not none.
* `LANE_STATUS.lock_lost` reads set on all 16 lanes after the drain
  (`0x00040000`) in every run, because the clock stop at the end of the
  stimulus clears every report, which the interface specification counts as
  a lock loss. The runs at 3e-2 therefore read every `LANE_STATUS` in the
  last 160 us of the stimulus, with `locked` set and no sticky bit expected,
  and after the drain expect only `overflow`, `mismatch` and `slip` clear.
  The early slip, late slip and loss counters must read zero after the
  drain.

The clock stop also squelches every subcarrier, so the commit monitor
counts only the squelches before the first link clock stops. Each run showed
one such late squelch per subcarrier.

    [898.390 us] read 0x0030 = 0x00000121
    [1090.985 us] read 0x0030 = 0x00040000
    full-length: 1 commits and 0 squelches while the link clocks ran, 1 squelches after, tb_top.dut.u_core.g_subcarrier[0].u_core.u_commits
    PASS full_length_ber_minus200: 51 s, 1975 us simulated in 51 s (38.4 us/s)
      sync word error ratio 0.0286 over 287 lane-frames, 1 misses

### The new checks on bad inputs

| Input | Result |
|---|---|
| The `clock_loss` case of `tests/cases` in the full-length testbench | The case passes bit-exact, because the model expects its squelch, and the commit monitor reports "2 commits and 1 squelches" on subcarrier 2, which the judge refuses |
| Log of `full_length_ber_plus200` with one monitor line changed to 1 squelch | Refused, subcarrier 3 made 1 commit and 1 squelch |
| Same log with the commit counter of subcarrier 3 changed to 2 | Refused |
| Log of `full_length_4096_ber_plus200` judged at 6,144 symbols | Refused, -3,939 ppm and -13,312 beats on subcarrier 0 |
| Log of `full_length_ber_plus200` judged at -200 ppm | Refused, +404 ppm |
| Error-free stimulus of `full_length_plus200` with the end reads of the runs at 3e-2, judged at 3e-2 | Passes bit-exact, refused by the judge, 0 sync word errors in 9,216 bits |
| Log of `full_length_plus200` judged at 3e-2 | Refused, 48 counter reads missing |
| `full_length_ber_plus200` with one in-run `LANE_STATUS` read expecting `lock_lost` and the sync word error counter of lane 0 expected at zero | Fails in the testbench, lane 5 reads no `lock_lost` and lane 0 reads 16 errors |

The tests in `scripts/tests/test_release_checks.py` keep the judge's refusals
of a squelch, a second commit, a wrong or missing commit counter and sync
word counters that do not show 3e-2.

### Run time

The whole command took 296 s with at most four processes, on a machine that
other jobs loaded to a load average of 22. The Verilator build took 97 s on
two threads while the model wrote two cases at a time, the model took 55 to
61 s per case, and each run took 50 to 65 s. A run at 3e-2 simulates 1.97 ms
against 1.42 ms without errors, because its 148 end reads take 0.89 ms of
SPI transfers, but the link clocks are stopped by then, so it took no longer.

### Not checked

The counters cover the run only up to the last tick, at most 126 us before
the link clocks stop, and the in-run `LANE_STATUS` reads end 600 symbols
before the stop. The commit monitor and the sticky `slip`, `overflow` and
`mismatch` bits cover the rest. Each mode and offset runs one seed of about
290 to 430 locked lane-frames, so a squelch rarer than about one in a few
hundred lane-frames is left to the model's locked-run statistics of 1e7
lane-frames. No run at 3e-2 has a slip, a lost clock or a reset, which the
short testbench cases cover at lower error ratios. The commit monitor takes
the earliest stream end of the four subcarriers as the end for all of them,
which is exact here because every link of a case runs at the same offset.

## Release 3.0 and earlier runs

In the release 3.0 run of commit `c79504a` the runs cover both modes, four
cases in 94 s (figures in `runs/release/README.md`). The two 4,096-symbol
cases carry 30 frames each, the same 122,880 symbol times as the 20 frames at
6,144, with `QUALIFY_TIME` 400: 7.9078 Gb/s at +200 ppm and 7.9047 Gb/s at
-200 ppm, 88.26% and 88.22% of the bus, 26 whole frames measured per
subcarrier, and no refused FIFO write. The judge now takes the offered rate
from the case's frame length L, 16 x 4 x 125 MBd x (1 + ppm) x (L - 48) / L,
and checks that every frame carries (L - 48) / 4 beats. A planted 6,144
rate on the 4,096 cases failed both runs by about -3,940 ppm, and a copy of
a log with one beat removed failed the judge.

The skew buffer fill monitor now leaves out the cycle after a reader's load,
in which the registered fill is stale. Before, it showed high-waters of
1,353 to 1,355 words at 6,144 symbols and about 1,056 at 4,096, against 616
to 619 words once fixed, below the 700 words of the specification.

In the release run of commit `b1ebdbf` both cases passed again, in 98 s:
7.9391 Gb/s at +200 ppm and 7.9359 Gb/s at -200 ppm, 88.61% and 88.57% of
the bus, skew buffer fill high-water 617 and 616, FIFO level high-water 3,
and no refused FIFO write. The record below is that of `60abdd0`.

`make full-length` at commit `60abdd0` ran both cases side by side, two
processes, on a machine loaded by other jobs. Each case carries 6,144-symbol
frames on all 16 lanes for 128,180 symbol times, with skew up to 600
symbols, every bit offset, a tributary swap and inversions, and every link
at the same offset. `core_clk` and `out_clk` come from the PLL models. Both
runs passed: every frame bit-exact (18 of 18 frames per subcarrier, the last
cut by the end of the stimulus), every overflow and mismatch counter read as
zero after the drain, one commit per subcarrier, and no sticky overflow or
mismatch.

| Links | Whole frames measured | Offered payload (Gb/s) | Measured payload (Gb/s) | Difference | Bus occupancy of 8.96 Gb/s | Skew buffer fill high-water (words) | Output FIFO level high-water (words) | FIFO writes refused | Wall time |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| +200 ppm | 16 per subcarrier | 7.9391 | 7.9391 | -3 ppm | 88.61% | 617 | 3 | 0 | 19 s |
| -200 ppm | 16 per subcarrier | 7.9359 | 7.9359 | -2 ppm | 88.57% | 616 | 3 | 0 | 20 s |

At +200 ppm the bus carries the specification's 7.939 Gb/s of payload, the
7.94 Gb/s of 8.96 of the requirements. The measured `out_clk_p` was 140.000
MHz in both runs. The skew buffer fill stays below the specification's bound
of 700 words and far from the overflow limit of 1,536, and the output FIFOs
never hold more than 3 of their 512 words, because the bus is faster than the
payload.

Some lines of the +200 ppm log:

    full-length: subcarrier 0, 16 frames, 24384 beats from 228.614 to 1014.892 us, payload 1.984762 Gb/s
    full-length: subcarrier 1, 16 frames, 24384 beats from 228.456 to 1014.728 us, payload 1.984780 Gb/s
    [1182.985 us] read 0x0107 = 0x00000000
    [1366.985 us] read 0x0106 = 0x00000001
    subcarrier 0: 18 of 18 frames checked, 27428 beats

The whole target took 60 s with the testbench already built, of which the
model took 32 s to write each case. The Verilator build with the monitors
takes about 2 minutes more from a clean build folder.

## First measurement

The first measurement took the payload rate from the first `out_sof` of each
subcarrier and came out 129 and 130 ppm above the offered rate in both runs.
The first frame after a commit leaves later than the frames behind it by the
commit latency, which shortens the measured span by about 108 ns. The
monitor now starts at the second `out_sof`, and the difference fell to 2 and
3 ppm. The rate tolerance of the check was then set to 100 ppm, a quarter of
the 400 ppm between the two runs.

## Not checked

The FIFO level is the write side's view, behind the read pointer's
synchronizer, so it is a few words above the true level. The runs use no
line errors, slips or clock losses, which the short testbench cases cover. A
failing run that stops with `$fatal` prints no monitor figures. To see the
check fail, one beat of the +200 ppm stimulus was changed by one bit: the run
failed on that beat of subcarrier 2.
