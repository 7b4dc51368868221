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

| Step | Before, `9517f12` (s) | After, `00f3496` (s) |
|---|---:|---:|
| Packages | 9 | 8 |
| `lint` | 10 | 13 |
| `audit` | 7 | 20 |
| `sim` (32 cases) | 319 | not run, judged in `coverage` |
| `coverage` | 345 (32 cases) | 443 (38 cases) |
| `mutants` | 392 | 403 |
| `unit` | 462 | 244 (`unit-core`), 266 (`unit-host`), 321 (`unit-link`), side by side |
| `model-test` | 157, after `unit` | 324, side by side |
| `synth`, `isolation`, `pack` | 359 | 484 |
| Total of `.ci/run` | 1,082 | 492 |

In the run of `00f3496` the steps loaded the machine with about 8.5 cores on
average (69 minutes of user time in 8 minutes), and another job used up to 6
cores during it. Synthesis, 446 s on one core, is now the longest chain, so
a machine with fewer cores is limited first by the processor time of the
parallel steps. The slowest case is still `host_pins`, inside `coverage`.
