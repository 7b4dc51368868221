# Register map

## A field moved in the source

The register map is written once, in `regmap/registers.toml`. To show that
the RTL, the model, the testbenches, the header and the document follow it,
two fields were moved in a scratch copy (a `git archive` of `806e2d1`
outside the repository) and the flow was run on the copy.

| Field | Bits in the source | Bits in the scratch copy |
|---|---|---|
| `LANE_STATUS.rotation` | 5:4 | 7:6 |
| `SC_STATUS.locked` | 7:4 | 11:8 |

Commands and results in the copy:

| Step | Result |
|---|---|
| `make regmap`, then `make regmap-check` | Passed. The generated package, Python constants, C header and register table changed together |
| Model and case files of 7bf52d3 copied in, then `PYTHONPATH=model python3 -m tineola_model.cases basic lane_reset walk_core_reset trim_write_read` | Written. The `SC_STATUS` read masks of these cases went from `0x00FF` to `0x0F0F` |
| `make unit-host` | 14 of 14 cases passed on each of 3 seeds |
| `python3 tb/run_cases.py --jobs 4 basic lane_reset walk_core_reset trim_write_read` | 4 of 4 passed |

No file outside the source and its generated files was edited for the move.
`make regmap-check` also runs `scripts/regmap_literals.py`, which fails on a
literal equal to a register address in the RTL, model, testbench and
scripts, and on a numeric bit select of a host word in `register_file`. It
was seen failing on a bad input (three findings) and in CI at `4485dfd`,
where the lane masks of the driver cases were written as `0x0003` and
`0x0001`. It does not read shifts in Python or the test folders.
