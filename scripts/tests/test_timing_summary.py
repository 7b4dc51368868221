"""Timing summary of nextpnr runs."""

import json
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "timing_summary.py")

UTILISATION = """Info: Logic utilisation before packing:
Info:     Total LUT4s:      1200/83640     1%
Info:         logic LUTs:   1000/83640     1%

Info: Device utilisation:
Info: \t          TRELLIS_IO:     99/    365    27%
Info: \t                DCCA:      5/     56     8%
Info: \t              DP16KD:    136/    208    65%
Info: \t             EHXPLLL:      2/      4    50%
Info: \t             IOLOGIC:     20/    224     8%
Info: \t          TRELLIS_FF:   3000/  83640     3%
Info: \t        TRELLIS_COMB:   1500/  83640     1%

"""

TIMING = """Info: Routing complete.

Info: Critical path report for clock 'core_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.52  0.52 Source a_TRELLIS_FF_Q.Q
Info:    routing  1.20  1.72 Net a (10,10) -> (11,10)
Info:                          Sink b_LUT4.A
Info:                          Defined in:
Info:                               rtl/tineola_core.sv:10.3-10.9
Info:      logic  0.24  1.96 Source b_LUT4.Z
Info:      setup  0.10  2.06 Source c_TRELLIS_FF_Q.DI
Info: 0.86 ns logic, 1.20 ns routing

Info: Max frequency for clock 'core_clk': {core:.2f} MHz ({core_verdict} at 130.00 MHz)
Info: Max frequency for clock 'out_clk': 180.00 MHz (PASS at 140.00 MHz)
"""

HOLD = """
Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge core_clk':
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source x_TRELLIS_FF_Q.Q
Info:    routing -0.60 -0.20 Net x (3,3) -> (3,4)
Info:                          Sink y_TRELLIS_FF_Q.DI
Info:       hold  0.05 -0.15 Source y_TRELLIS_FF_Q.DI
Info: 0.45 ns logic, -0.60 ns routing
"""


def path(cell_from, cell_to):
    return [{"type": "clk-to-q", "delay": 0.5, "from": {"cell": cell_from, "port": "CLK", "loc": [1, 1]},
             "to": {"cell": cell_from, "port": "Q", "loc": [1, 1]}},
            {"type": "routing", "net": "n", "delay": 1.5, "from": {"cell": cell_from, "port": "Q", "loc": [1, 1]},
             "to": {"cell": cell_to, "port": "DI", "loc": [2, 2]}}]


def write_run(folder, core=150.0, hold="", errors=0, report_changes=None):
    verdict = "PASS" if core > 130.0 else "FAIL"
    log = UTILISATION + TIMING.format(core=core, core_verdict=verdict) + hold
    log += f"\n{3 + errors} warnings, {errors} errors\n\nInfo: Program finished normally.\n"
    report = {"utilization": {"TRELLIS_COMB": {"used": 1500, "available": 83640},
                              "TRELLIS_FF": {"used": 3000, "available": 83640},
                              "DP16KD": {"used": 136, "available": 208},
                              "EHXPLLL": {"used": 2, "available": 4},
                              "TRELLIS_IO": {"used": 99, "available": 365}},
              "fmax": {"core_clk": {"achieved": core, "constraint": 130.0},
                       "out_clk": {"achieved": 180.0, "constraint": 140.0}},
              "critical_paths": [{"from": "posedge core_clk", "to": "posedge core_clk", "path": path("a", "c")},
                                 {"from": "posedge out_clk", "to": "posedge out_clk", "path": path("d", "e")}]}
    if report_changes:
        report_changes(report)
    (folder / "nextpnr.log").write_text(log)
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def summary(folder, *extra):
    result = subprocess.run([sys.executable, SCRIPT, "--report", str(folder / "report.json"),
                             "--log", str(folder / "nextpnr.log"), "--json", str(folder / "summary.json"),
                             "--markdown", str(folder / "summary.md"), *extra],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_met_run_passes(tmp_path):
    result = summary(write_run(tmp_path))
    assert result.returncode == 0
    figures = json.loads((tmp_path / "summary.json").read_text())
    core = [clock for clock in figures["clocks"] if clock["clock"] == "core_clk"][0]
    assert core["slack"] == pytest.approx(1000 / 130 - 1000 / 150)
    assert figures["utilisation"]["LUT4"] == [1200, 83640]
    assert "| DP16KD | 136 | 208 |" in (tmp_path / "summary.md").read_text()


def test_failing_clock_is_recorded_and_fails(tmp_path):
    result = summary(write_run(tmp_path, core=120.0, errors=1))
    assert result.returncode == 1
    assert "FAIL" in (tmp_path / "summary.md").read_text()


def test_hold_violation_fails(tmp_path):
    result = summary(write_run(tmp_path, hold=HOLD, errors=1))
    assert result.returncode == 1
    figures = json.loads((tmp_path / "summary.json").read_text())
    assert figures["hold_violations"] == 1
    assert figures["hold_paths"][0]["delay"] == pytest.approx(-0.15)


def test_unconstrained_clock_fails(tmp_path):
    def default_target(report):
        report["fmax"]["out_clk"]["constraint"] = 12.0
    result = summary(write_run(tmp_path, report_changes=default_target))
    assert result.returncode == 1
    assert "no frequency constraint" in result.stdout


@pytest.mark.parametrize("cut", [0.3, 0.6, 0.9])
def test_truncated_log_is_broken(tmp_path, cut):
    write_run(tmp_path)
    log = tmp_path / "nextpnr.log"
    text = log.read_text()
    log.write_text(text[:int(len(text) * cut)])
    assert summary(tmp_path).returncode == 2


def test_truncated_report_is_broken(tmp_path):
    write_run(tmp_path)
    report = tmp_path / "report.json"
    report.write_text(report.read_text()[:200])
    assert summary(tmp_path).returncode == 2


def test_missing_report_section_is_broken(tmp_path):
    result = summary(write_run(tmp_path, report_changes=lambda report: report.pop("critical_paths")))
    assert result.returncode == 2
    assert "critical_paths" in result.stderr


def test_unparsed_utilisation_line_is_broken(tmp_path):
    write_run(tmp_path)
    log = tmp_path / "nextpnr.log"
    log.write_text(log.read_text().replace("DP16KD:    136/    208    65%", "DP16KD: many"))
    assert summary(tmp_path).returncode == 2


def test_run_without_totals_line(tmp_path):
    write_run(tmp_path)
    log = tmp_path / "nextpnr.log"
    log.write_text(log.read_text().replace("3 warnings, 0 errors\n", ""))
    assert summary(tmp_path).returncode == 0


def test_pack_only_needs_no_timing(tmp_path):
    log = UTILISATION + "\nInfo: Program finished normally.\n"
    (tmp_path / "nextpnr.log").write_text(log)
    write_run(tmp_path)
    (tmp_path / "nextpnr.log").write_text(log)
    assert summary(tmp_path, "--pack-only").returncode == 0


def test_seed_table_needs_committed_and_one_other(tmp_path):
    runs = []
    for seed, core in [(1, 150.0), (2, 120.0), (3, 120.0), (4, 151.0)]:
        folder = tmp_path / f"g8_s{seed}"
        folder.mkdir()
        write_run(folder, core=core, errors=0 if core > 130 else 1)
        summary(folder)
        runs.append(str(folder))
    good = subprocess.run([sys.executable, SCRIPT, "--seeds", *runs, "--committed", runs[0]],
                          capture_output=True, text=True)
    assert good.returncode == 0, good.stdout + good.stderr
    bad = subprocess.run([sys.executable, SCRIPT, "--seeds", *runs[:3], "--committed", runs[0]],
                         capture_output=True, text=True)
    assert bad.returncode == 1
    os.remove(os.path.join(runs[0], "summary.json"))
    lost = subprocess.run([sys.executable, SCRIPT, "--seeds", *runs, "--committed", runs[0]],
                          capture_output=True, text=True)
    assert lost.returncode == 1
    assert "no result" in lost.stdout
