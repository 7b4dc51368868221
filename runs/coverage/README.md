# Line coverage

In the release run of commit `b1ebdbf`, `make coverage` ran the 24 cases of
`tests/cases`. Of the 1,419 lines that Verilator counts, 6 are excluded with
the reasons below and 1,405 are covered, 99.0%. The 14 uncovered lines are in
`clock_control` (a bad window during qualification), `register_file` (a
write of the tracker thresholds) and `frame_tracker` (candidate steps and a
loss report held by a busy handshake). The record below is that of
`60abdd0`.

`make coverage` at commit `60abdd0` ran the 15 cases of `tests/cases` in
Verilator with `--coverage-line`, three at a time. Every case passed. Of the
1,330 lines that Verilator counts in the RTL, 6 are excluded with a reason
and 1,310 of the remaining 1,324 are covered, 98.9% against the minimum of
90%.

| File | Lines | Covered | Excluded | Coverage |
|---|---:|---:|---:|---:|
| `rtl/cdc_sync.sv` | 5 | 5 | 0 | 100.0% |
| `rtl/cdc_count.sv` | 8 | 8 | 0 | 100.0% |
| `rtl/cdc_handshake.sv` | 13 | 13 | 0 | 100.0% |
| `rtl/reset_sync.sv` | 4 | 4 | 0 | 100.0% |
| `rtl/clock_control.sv` | 85 | 83 | 1 | 97.6% |
| `rtl/spi_slave.sv` | 47 | 47 | 0 | 100.0% |
| `rtl/register_file.sv` | 210 | 206 | 0 | 98.1% |
| `rtl/host_interface.sv` | 42 | 42 | 0 | 100.0% |
| `rtl/tick_generator.sv` | 19 | 19 | 0 | 100.0% |
| `rtl/metric_ram.sv` | 12 | 12 | 0 | 100.0% |
| `rtl/frame_tracker.sv` | 373 | 365 | 4 | 97.9% |
| `rtl/link_counters.sv` | 21 | 21 | 0 | 100.0% |
| `rtl/link_subcarrier.sv` | 3 | 3 | 0 | 100.0% |
| `rtl/link_host.sv` | 29 | 29 | 0 | 100.0% |
| `rtl/skew_buffer.sv` | 10 | 10 | 0 | 100.0% |
| `rtl/alignment_arbiter.sv` | 79 | 79 | 0 | 100.0% |
| `rtl/lane_reader.sv` | 33 | 33 | 0 | 100.0% |
| `rtl/marker_barrier.sv` | 37 | 37 | 0 | 100.0% |
| `rtl/deframer.sv` | 61 | 61 | 0 | 100.0% |
| `rtl/core_subcarrier.sv` | 60 | 60 | 1 | 100.0% |
| `rtl/core_counters.sv` | 30 | 30 | 0 | 100.0% |
| `rtl/snapshot.sv` | 23 | 23 | 0 | 100.0% |
| `rtl/fifo_memory.sv` | 5 | 5 | 0 | 100.0% |
| `rtl/output_fifo.sv` | 36 | 36 | 0 | 100.0% |
| `rtl/output_check.sv` | 39 | 39 | 0 | 100.0% |
| `rtl/bus_scheduler.sv` | 37 | 37 | 0 | 100.0% |
| `rtl/output_path.sv` | 3 | 3 | 0 | 100.0% |
| Total | 1,324 | 1,310 | 6 | 98.9% |

`tineola_pkg.sv`, `tineola_core.sv` and `tineola_top.sv` have no counted
lines, because Verilator counts the statements of processes and not
continuous assignments or instances. The figure is line coverage only, not
toggle or condition coverage.

## Excluded lines

| File | Line | Reason |
|---|---|---|
| `rtl/clock_control.sv` | `default: state <= HOLD;` | Seven states in three bits, each with its own branch |
| `rtl/core_subcarrier.sv` | `default:  map_state <= MAP_IDLE;` | Four states in two bits, each with its own branch |
| `rtl/frame_tracker.sv` | the four lines of `id_code` | Called only with a generate index, folded at elaboration |

## Lines that no case reaches

| File | Lines | What is missing |
|---|---|---|
| `rtl/clock_control.sv` | 225, 226 | A clock that goes bad during qualification |
| `rtl/register_file.sv` | 130 to 133 | A write of `THRESHOLDS` |
| `rtl/frame_tracker.sv` | 401, 402, 405, 502, 503 | A candidate dropped, stepped on undecodable fields, or kept with new fields while in search |
| `rtl/frame_tracker.sv` | 707 to 709 | A loss report held while the previous report is unacknowledged |

## Check of the check

The unit tests of `scripts/coverage_summary.py` feed it a trace below the
minimum, an exclusion without a reason, a stale exclusion, an exclusion of a
covered line, unreadable and missing traces and a trace with no RTL file,
and each fails. On the trace of this run, a minimum of 99% failed with
"98.9% of RTL lines covered, below 99%", and an added row excluding the
covered line 142 of `deframer.sv` failed with "matches rtl/deframer.sv:142,
which is covered".

The whole target took 2 min 48 s from a clean build folder with four
processes on a loaded machine. In a clean clone of commit `0907b67` with an
empty home folder, `make ci` passed in 776 s, with three processes for the
cases, three for coverage and two for the planted bugs. The coverage step
took 126 s of that, and synthesis and packing in the background took 751 s,
so the total grew by less than the step itself.
