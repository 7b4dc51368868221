"""Small flow helpers."""

import json
import os
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(script, *arguments, stdin=None, cwd=None):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments], input=stdin,
                            capture_output=True, text=True, cwd=cwd)
    print(result.stdout, result.stderr)
    return result


def test_expect_passes():
    assert run("expect_passes.py", stdin="case a ok\n4 passed, 0 failed\n").returncode == 0
    assert run("expect_passes.py", stdin="sim: 4 passed, 0 failed, 1 skipped\n").returncode == 0
    assert run("expect_passes.py", stdin="3 passed, 1 failed\n").returncode == 1
    assert run("expect_passes.py", stdin="0 passed, 0 failed\n").returncode == 1
    assert run("expect_passes.py", stdin="all good\n").returncode == 1


def test_file_list(tmp_path):
    (tmp_path / "rtl").mkdir()
    for name in ["top_pkg.sv", "a.sv", "b.sv"]:
        (tmp_path / "rtl" / name).write_text("")
    listing = tmp_path / "files.f"
    listing.write_text("rtl/top_pkg.sv\nrtl/a.sv\nrtl/b.sv\n")
    assert run("check_file_list.py", "files.f", "rtl", cwd=tmp_path).returncode == 0
    listing.write_text("rtl/top_pkg.sv\nrtl/a.sv\n")
    assert run("check_file_list.py", "files.f", "rtl", cwd=tmp_path).returncode == 1
    listing.write_text("rtl/a.sv\nrtl/top_pkg.sv\nrtl/b.sv\n")
    assert run("check_file_list.py", "files.f", "rtl", cwd=tmp_path).returncode == 1
    listing.write_text("rtl/top_pkg.sv\nrtl/a.sv\nrtl/b.sv\nrtl/c.sv\n")
    assert run("check_file_list.py", "files.f", "rtl", cwd=tmp_path).returncode == 1


STAT = """
3. Printing statistics.

=== tineola_top ===

        +----------Local Count, excluding submodules.
        | 
      120 wires
       40 cells
       20   LUT4
       16   TRELLIS_FF
        4   DP16KD
"""


def test_synth_summary(tmp_path):
    (tmp_path / "stat.txt").write_text(STAT)
    (tmp_path / "check.txt").write_text("Checking module tineola_top...\nFound and reported 0 problems.\n")
    assert run("synth_summary.py", str(tmp_path / "stat.txt"), str(tmp_path / "check.txt")).returncode == 0
    assert "| `tineola_top` | 20 | 0 | 16 | 0 | 4 |" in (tmp_path / "summary.md").read_text()
    (tmp_path / "check.txt").write_text("Warning: multiple drivers\nFound and reported 1 problems.\n")
    assert run("synth_summary.py", str(tmp_path / "stat.txt"), str(tmp_path / "check.txt")).returncode == 1
    (tmp_path / "check.txt").write_text("Checking module tineola_top...\n")
    assert run("synth_summary.py", str(tmp_path / "stat.txt"), str(tmp_path / "check.txt")).returncode == 2
    assert run("synth_summary.py", "--units", str(tmp_path / "stat.txt")).returncode == 2
    (tmp_path / "stat.txt").write_text("nothing\n")
    assert run("synth_summary.py", str(tmp_path / "stat.txt")).returncode == 2


def test_placement_png(tmp_path):
    cells = {f"u_core.u_link[{index % 4}].r{index}": {"attributes": {"NEXTPNR_BEL": f"X{index % 90}/Y{index % 70}/SLICEB.FF0"}}
             for index in range(400)}
    cells["u_ram"] = {"attributes": {"NEXTPNR_BEL": "X20/Y30/DP16KD"}}
    (tmp_path / "routed.json").write_text(json.dumps({"modules": {"tineola_top": {"cells": cells}}}))
    png = tmp_path / "placement.png"
    assert run("placement_png.py", str(tmp_path / "routed.json"), str(png)).returncode == 0
    data = png.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    assert len(data) < 200_000
    cells["bad"] = {"attributes": {"NEXTPNR_BEL": "somewhere"}}
    (tmp_path / "routed.json").write_text(json.dumps({"modules": {"tineola_top": {"cells": cells}}}))
    assert run("placement_png.py", str(tmp_path / "routed.json"), str(png)).returncode == 2
