# CI run of b4659a1

`.ci/run` ran on a clean clone of `b4659a1` with an empty home folder on an
otherwise idle machine and passed in 525 s: lint, audit, register map and
driver checks, 91 host tests, the four unit testbenches, 624 model and script
tests, synthesis, isolation and packing, 49 cases bit-exact in the coverage
run with 99.7% line coverage, and 25 of 25 planted rows caught. The commit
changes only documents, the register source's description of counter 1 and
a report heading of the full-length run; the generated register files are
unchanged.

| Step | Finished after (s) |
|---|---:|
| driver-test | 20 |
| unit-core | 98 |
| unit-link | 165 |
| unit-host, unit-delay | 193 |
| model-test | 250 |
| synth, isolation, pack | 274 |
| coverage | 346 |
| mutants | 521 |

# CI run of c2961ff

`.ci/run` ran on a clean clone of `c2961ff` with an empty home folder and
passed in 596 s, beside the last training case and four out-of-context runs
on the same machine: lint, audit, register map and driver checks, 91 host
tests, the four unit testbenches (the core bench 36 cases), 624 model and
script tests, synthesis, isolation and packing, 49 cases bit-exact in the
coverage run with 99.7% line coverage, and 25 of 25 planted rows caught,
m029 and m030 of the lane map and move flag among them.

| Step | Finished after (s) |
|---|---:|
| driver-test | 24 |
| unit-core | 120 |
| unit-link | 178 |
| unit-host, unit-delay | 197 |
| model-test | 254 |
| synth, isolation, pack | 338 |
| coverage | 388 |
| mutants | 590 |

# CI run of 9b66c71

`.ci/run` ran on a clean clone of `9b66c71` with an empty home folder on an
otherwise idle machine and passed in 729 s: lint, audit, register map and
driver checks, 91 host tests, the four unit testbenches, model and script
tests, synthesis, isolation and packing, 47 cases bit-exact in the coverage
run with 99.7% line coverage, and 23 of 23 planted rows caught with m023 run
as a listed miss. An earlier run at `c048ccf` failed only because row m023
had lost its driver line, which the bounded rule's rewrite changed; the row
follows the line from `c98fbc2`.

# CI run time

`.ci/run` must finish in about twenty minutes, and this release aims at
fifteen. Both runs below started from a clean clone with an empty home
folder on the same machine with 15 cores, and the build folder of the clone
started empty.

Before, `make ci` ran lint, the audit, `sim`, `coverage` and the planted
bugs one after another, with synthesis and packing and the unit testbenches
followed by the model tests in the background. `sim` and `coverage` each
ran every case, and the planted-bug baseline ran every short case again, so
`host_pins`, which reads all 8,192 snapshot words over SPI after its
streams end, took 160 to 280 s in each of the three steps.

After, the coverage run is CI's one run of every case, and it judges each
case bit for bit as `make sim` does (the driver prints its pass and fail
count, which `scripts/expect_passes.py` requires). Every long step runs side
by side with the others: synthesis with the isolation check and packing, the
coverage run, the planted bugs, each unit testbench and the model tests.
Each planted-bug row runs only the cases that it names, builds at `-Og`
through `ccache`, and the baseline runs only those cases. No case was
dropped, shortened or thinned, and the six cases at 3e-2 were added
between the two runs.

| Step | Before, `9517f12` (s) | After, `00f3496` (s) | After, `d65aa94` (s) |
|---|---:|---:|---:|
| Packages | 9 | 8 | 8 |
| `lint` | 10 | 13 | 14 |
| `audit` | 7 | 20 | 19 |
| `sim` (32 cases) | 319 | not run, judged in `coverage` | not run, judged in `coverage` |
| `coverage` | 345 (32 cases) | 443 (38 cases) | 402 (38 cases) |
| `mutants` | 392 (6 rows) | 403 (12 rows) | 500 (14 rows) |
| `unit` | 462 | 244, 266 and 321 side by side | 223, 237 and 292 side by side |
| `model-test` | 157, after `unit` | 324, side by side | 295, side by side |
| `synth`, `isolation`, `pack` | 359 | 484 | 473 |
| Total of `.ci/run` | 1,082 | 492 | 508 |

The unit columns give `unit-core`, `unit-host` and `unit-link`. At
`d65aa94` two more planted rows, m013 and m014, are judged by the core and
link unit testbenches, whose builds the planted-bug chain adds. In the run of
`00f3496` another job used up to 6 cores, and the run of `d65aa94` had the
machine to itself. The steps used about 9 cores on average (75 minutes of
user time in 8.5 minutes), so a machine with fewer cores is limited first by
the processor time of the parallel steps. The planted bugs (500 s) and
synthesis (426 s on one core) are the longest chains, and the slowest case
is still `host_pins`, inside `coverage`.

## Release 4.0: CI with the input delay

`.ci/run` ran from a clean clone of commit `a1992f3` with an empty home
folder and passed every step in 812 s. The machine was not free: the eye
training cases of the release run and a separate `make mutants-release`
ran beside it, four to five simulations of about an hour each, and the load
average stayed between 10 and 17 on 15 cores.

| Step | Time (s) |
|---|---:|
| `lint` | 20 |
| `audit` | 10 |
| `regmap-check` | 2 |
| `coverage` (42 cases) | 610 |
| `mutants` (18 rows, 18 caught) | 804 |
| `unit-core`, `unit-host` then `unit-delay`, `unit-link` side by side | 222, 244 + 28, 281 |
| `model-test` | 332 |
| `synth`, `isolation`, `pack` | 512, 42, 25 |
| Total of `.ci/run` | 812 |

The coverage run judges 42 cases bit for bit, the 38 of release 3.1 and the
four walk cases, and prints that it leaves out `train_duty`,
`train_interrupt` and `train_offsets`. Those three take about an hour each
and run in `make sim-training` in the release, so CI no longer runs every
case (README, known issue 24). The four new CI rows of the delay (m019 to
m022) are caught by their walk cases. The planted bugs are the longest
chain, and the slowest case is still `host_pins`.

`.ci/run` ran again from a clean clone of `2d564bb`, the commit that lists
m023 as missed and adds the release row m024, and passed every step in
739 s, with the planted row m024 of the release running beside it.

## Release 4.1 candidate, `4485dfd`

`.ci/run` ran from a clean clone of `4485dfd` with an empty home folder in
1,006 s, while six training cases of another run used six of the 15 cores,
and failed in `regmap-check` and `model-test`. The register literal check,
new in this release, took the lane masks `0x0003`, `0x0001` and `0x0000` of
the two driver cases for register addresses. Commit `5672dd7` writes them
without leading zeros. Every other step passed.

| Step | Time (s) | Result |
|---|---:|---|
| `lint`, `audit` | 17, 10 | passed |
| `driver-check`, `driver-test` | 6, 28 | passed |
| `regmap-check` | 2 | failed, literal check |
| `unit-core`, `unit-link`, `unit-host`, `unit-delay` | 270, 339, 379, 49 | passed |
| `model-test` | 500 | failed, the same literal check in its test |
| `synth`, `isolation`, `pack` | 589, 37, 33 | passed |
| `coverage` (45 cases, 99.7% of lines, 1,882 of 1,887) | 709 | passed |
| `mutants` | 1,006 | passed |

The planted-bug chain is the longest, and at 1,006 s under that load CI
is over its fifteen-minute aim. No clean-clone CI run without other load was
made of the landed commit before it landed.

## Landed candidate, `225db16`

`.ci/run` ran from a clean clone of `225db16` with an empty home folder,
beside three place-and-route runs, and passed in 827 s ("every step
passed"), inside the fifteen minutes aimed at. The coverage run judged 45
cases bit for bit and covered 1,882 of 1,887 lines (99.7%, 6 excluded), and
the planted bugs ended with "23 of 23 planted bugs caught". Row m023, listed
as missed, was caught by the host tests in this run, as in the run by hand.

| Step | Time (s) |
|---|---:|
| `lint`, `audit`, `regmap-check` | 16, 11, 2 |
| `driver-check`, `driver-test` | 6, 25 |
| `unit-core`, `unit-link`, `unit-host`, `unit-delay` | 250, 332, 336, 37 |
| `model-test` | 433 |
| `synth`, `isolation`, `pack` | 532, 18, 19 |
| `coverage` | 581 |
| `mutants` | 818 |
