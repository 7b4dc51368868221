# Acquisition statistics at a bit error ratio of 3e-2

These runs drive the vectorized frame tracker in `model/tineola_model/statistics.py`
with the frame format of the specification and a hard-decision channel at a bit
error ratio of 3e-2. Every tracker rule of the specification's Frame tracking
section is applied as written, with the defaults T = 5, N = 3, M = 5 and a
frame of 6,144 symbols. Each lane has a random tributary ID (a permutation per
subcarrier), polarity, bit offset in the IDDRX2F word and skew of 0 to 600
symbols, and the receiver starts at a random time in the frame. The payload is
random. The magnitude bits are random too, so a wrong rotation sees random
hard decisions. The vectorized tracker gives the same decisions as the scalar
tracker of the bit-exact model on the test streams of `model/tests/test_statistics.py`.

The runs were made at the commit recorded with this file. You repeat one by
running its command from `model/` with `PYTHONPATH=.` set. Every run writes a
JSON file here with its command, seed and run time.

## Result

The false-lock bound is met. Lock within eight frames is **not** met with the
lock test as specified: 89.3% of cold starts and 85.8% of relocks from a
returning clock commit in time. The cause is the multiframe count check in
the lock test, not a threshold. With the count check taken out of the lock
test, every one of 8,000 trials commits in time.

| Figure | Lock test as specified | Lock test without the count step | Bar |
|---|---|---|---|
| False lock per lane and acquisition | 2.1e-10 | 7.0e-9 | |
| False lock per acquisition, 16 lanes | 3.3e-9 | 1.1e-7 | below 1e-6 |
| Same, worst multiframe phase | 2.6e-8 | 5.4e-6 | |
| Cold start, commit within 8 frames | 3,572 of 4,000 (89.3%) | 8,000 of 8,000 | 99.9% |
| One-sided 95% lower bound | 88.5% | 99.963% | |
| Returning clock, commit within 8 frames | 3,433 of 4,000 (85.8%) | 8,000 of 8,000 | 99.9% |
| One-sided 95% lower bound | 84.9% | 99.963% | |
| Lane outage, recommit within 8 frames | 1,783 of 1,824 (97.8%) | 2,000 of 2,000 | |

## Cause of the missed bar

The lock test of step 2 needs the multiframe count of the locking frame to be
one above the count stored at the previous visit. The 8-bit count field is
unprotected, and at 3e-2 it is received without error in only
0.97^8 = 78.4% of frames, so a lock test fails in about 39% of attempts and
each failure costs a frame. A lane also locks on a wrong count when the same
bit is wrong in both frames, and the arbiter then never sees equal counts from
the four lanes. In the cold-start run 414 of the 428 late trials had lock
tests that failed on the count alone, and 147 of the 4,000 trials had a lane
locked on a wrong count.

No setting of T, N or M passes, because every lock test needs two
consecutive clean count fields. For N = 2 the same arithmetic (not run) gives
about 4% of subcarriers late. The bar is met
when the lock test checks the sync hits and the ID only (`--count-rule none`),
and the arbiter commits on marker addresses rather than equal counts, with a
fresh report from every lane after a squelch. The count is then taken from
the locking frame and is wrong on at least one lane in 62% of subcarriers, so
that rule needs its own count recovery before `START.value` can use it.

## Sync errors at true and false positions

The two acquisition runs together give 432,000 lane-frames. A position is
near when it lies within 47 symbols of the true position in the true rotation.

| Hypothesis | Windows | Hits (T = 5) | Hit ratio | Expected |
|---|---|---|---|---|
| True position, true polarity | 432,000 | 431,841 | 1 - 3.7e-4 | 1 - 3.37e-4 |
| True position, other polarity | 432,000 | 0 (fewest errors 24) | | |
| True position, wrong rotations | 1,296,000 | 154 | 5.9e-5 per polarity | 5.65e-5 |
| Near, offsets -16 to 15 | 26,784,000 | 4 | | |
| Near, all offsets | 81,216,000 | 2,113 | | 2,072 (exact) |
| Far, every other position and rotation | 1.06e10 | 598,607 normal, 597,534 inverted | 5.66e-5, 5.65e-5 | 5.65e-5 |

At the true position the errors average 0.96 and never exceeded 8. The near
offsets from 16 to 47 symbols see the ID, the count and payload, and for a few
count values their hit probability is far above the random figure (up to 3% in
one frame at offset 24, inverted). The expected near hits are computed exactly
from the known overhead bits and agree with the measurement.

## False-lock bound

A false hypothesis can lock only with hits in N = 3 consecutive frames, a
decodable and equal ID in the last two, and (as specified) a count that steps
by one. An acquisition of 8 frames holds 6 such runs of 3 frames. The bound is
the sum over every hypothesis of 6 times the probability of that event.

* Far hypotheses (24,481 positions and rotations per polarity, the wrong
  rotations at the true position among them) use the 95%
  upper confidence bounds of the measured hit ratios, cubed, times the
  measured field factor. The field factor is the fraction of window pairs one
  frame apart whose ID decodes equal and whose count steps by one
  (3.6e-4, or 0.084 for the ID alone).
* Near hypotheses use the exact hit probability for each tributary and count.
  The product over three consecutive counts is averaged over the multiframe
  phase, because the acquisition starts at a random time, and the worst
  tributary is taken. From offset 16 on, the fields of a near hypothesis lie
  in the payload and the measured field factor applies, below that it is 1.
  The worst-phase row takes the largest product instead of the average.
* The true position in the other polarity never came within 24 errors and
  uses its 95% upper bound.

| Term per lane | As specified | Without the count step |
|---|---|---|
| Far | 1.9e-11 | 4.5e-9 |
| Near, random phase | 1.9e-10 | 2.5e-9 |
| Near, worst phase | 1.6e-9 | 3.3e-7 |
| Total, random phase | 2.1e-10 | 7.0e-9 |

Note that without the count step the worst-phase bound for 16 lanes
(5.4e-6) exceeds 1e-6, although the bound at a random phase is 1.1e-7.

## Relock

A relock from a returning clock adds the qualification time of 30 us and the
gearing start-up of 1 us (3,875 symbols, 0.63 frame) to a cold start, so its
budget for search and commit is 45,277 symbols. Commit follows the last
locking marker by 32 symbols in these runs.

A lane outage of 0.05 to 0.95 frame, after which the lane returns 2 to 8
symbols away in either direction, was applied to one lane of each committed
subcarrier. The lane relocks by the lock-time relock rule, and the subcarrier
squelches when the marker moves and recommits on the next frame.

| Frames from the lane's return | As specified | Without the count step |
|---|---|---|
| Relock, median | 2.84 | 2.51 |
| Relock, 99% | 8.34 | 3.00 |
| Relock, worst | over 12 (4 trials) | 4.99 |
| Recommit, median | 3.87 | 3.37 |
| Recommit, 99% | 8.39 | 4.03 |
| Recommit, worst | over 12 (16 trials) | 5.67 |

## Locked lanes

The lock checks of 20,000 locked lanes were run for 500 frames each. Only the
windows that the check reads are generated. A lane-frame rate converts to a
rate over 16 lanes by 325,521 lane-frames per second.

| Event | Count in 1e7 lane-frames | Per lane-frame | Per second, 16 lanes |
|---|---|---|---|
| Miss | 3,358 | 3.36e-4 | 109 |
| False slip | 0 | below 3.0e-7 | below 0.098 |
| ID disagreement | 13,395 | 1.34e-3 | 436 |
| Loss of lock | 0 | below 3.0e-7 | below 0.098 |
| Squelch and recommit | 0 | below 3.0e-7 | below 0.098 |

Misses and ID disagreements are flagged in the marker and never squelch. A
false slip would not squelch either, because the readers take up a one-symbol
slip, but it would damage two frames. A squelch from the lock-time relock
rule needs a miss and a false candidate that passes the lock test in the same
frame, below 3.4e-4 times 3.4e-11 per lane-frame, and was not simulated.

## Runs

| File | Command (from `model/`) | Seed | Run time |
|---|---|---|---|
| `acquisition_step.json` | `python3 -m tineola_model.statistics acquisition --seed 101 --trials 4000 --output ../runs/statistics/acquisition_step.json` | 101 | 999 s |
| `relock_step.json` | `python3 -m tineola_model.statistics relock --seed 102 --trials 4000 --output ../runs/statistics/relock_step.json` | 102 | 359 s |
| `outage_step.json` | `python3 -m tineola_model.statistics outage --seed 103 --trials 2000 --batch 16 --output ../runs/statistics/outage_step.json` | 103 | 373 s |
| `locked.json` | `python3 -m tineola_model.statistics locked --seed 204 --trials 20000 --frames 500 --output ../runs/statistics/locked.json` | 204 | 47 s |
| `acquisition_none.json` | `python3 -m tineola_model.statistics acquisition --seed 201 --trials 8000 --count-rule none --output ../runs/statistics/acquisition_none.json` | 201 | 1,134 s |
| `relock_none.json` | `python3 -m tineola_model.statistics relock --seed 202 --trials 8000 --count-rule none --output ../runs/statistics/relock_none.json` | 202 | 730 s |
| `outage_none.json` | `python3 -m tineola_model.statistics outage --seed 203 --trials 2000 --batch 16 --count-rule none --output ../runs/statistics/outage_none.json` | 203 | 364 s |
| `bound_step.json` | `python3 -m tineola_model.statistics bound --input ../runs/statistics/acquisition_step.json --output ../runs/statistics/bound_step.json` | | 21 s |
| `bound_none.json` | `python3 -m tineola_model.statistics bound --count-rule none --input ../runs/statistics/acquisition_none.json --output ../runs/statistics/bound_none.json` | | 21 s |

The `bound` entries inside the two acquisition files come from an earlier
form of the near term, which cubed the largest single-frame hit probability
(3.4e-4 per lane). The bound files replace them.

## Not covered

* The magnitude bits are random. A front end whose magnitudes are biased
  would change the hit ratio of wrong rotations, which the bound then has to
  take from a run with that front end's soft values.
* The outages keep the bit offset. A lane that returns in another rotation
  was not run.
* Squelches from the lock-time relock rule in lock are bounded, not counted.
* The recommit figures without the count step use the fresh-report rule in
  place of the count rule. They do not cover a count recovery rule, which is
  not defined yet.
