# Full-length runs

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
