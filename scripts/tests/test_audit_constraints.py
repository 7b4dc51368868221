# Constraint audit tests

import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
AUDIT = ROOT / "scripts" / "audit_constraints.py"
CASES = sorted((ROOT / "tests" / "cases" / "audit").glob("*.json"))
SOURCES = {
    "tineola.lpf": ROOT / "constraints" / "tineola.lpf",
    "pins.csv": ROOT / "constraints" / "pins.csv",
    "banks.csv": ROOT / "constraints" / "banks.csv",
    "clocks.csv": ROOT / "constraints" / "clocks.csv",
    "tineola_top.sv": ROOT / "rtl" / "tineola_top.sv",
}


def run_audit(folder, *extra):
    arguments = [
        "--lpf", folder / "tineola.lpf",
        "--pins", folder / "pins.csv",
        "--banks", folder / "banks.csv",
        "--clocks", folder / "clocks.csv",
        "--top", folder / "tineola_top.sv",
    ]
    command = [sys.executable, str(AUDIT)] + [str(a) for a in arguments] + list(extra)
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


@pytest.fixture
def workspace(tmp_path):
    for name, source in SOURCES.items():
        shutil.copy(source, tmp_path / name)
    return tmp_path


def test_cases_present():
    print(f"{len(CASES)} bad-input cases")
    assert len(CASES) >= 5


def test_real_constraints_pass(workspace):
    start = time.monotonic()
    result = run_audit(workspace)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "constraint audit passed" in result.stdout
    assert time.monotonic() - start < 10


def test_default_paths_pass():
    result = subprocess.run([sys.executable, str(AUDIT)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


def test_missing_database_fails(workspace):
    result = run_audit(workspace, "--database", str(workspace / "no_database"))
    print(result.stdout)
    assert result.returncode == 1
    assert "missing Trellis database file" in result.stdout


@pytest.mark.parametrize("case", CASES, ids=[c.stem for c in CASES])
def test_bad_input_fails(workspace, case):
    spec = json.loads(case.read_text())
    print(f"{case.stem}: {spec['description']}")

    # apply every edit, each to exactly one place
    for edit in spec["edits"]:
        target = workspace / edit["file"]
        if edit.get("delete"):
            target.unlink()
            continue
        text = target.read_text()
        assert text.count(edit["find"]) == 1, f"{case.name}: '{edit['find']}' must occur once in {edit['file']}"
        target.write_text(text.replace(edit["find"], edit["replace"]))

    result = run_audit(workspace)
    print(result.stdout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "constraint audit FAILED" in result.stdout
    for expected in spec["expect"]:
        assert expected in result.stdout
