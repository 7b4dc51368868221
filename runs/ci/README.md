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
