"""Release plan"""

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLAN = ROOT / "flow" / "release_plan.py"
sys.path.insert(0, str(ROOT / "flow"))
import release_plan  # noqa: E402


def plan(*arguments, environment=None):
    return subprocess.run([sys.executable, str(PLAN), *arguments], capture_output=True, text=True, cwd=ROOT,
                          env=dict(os.environ, **(environment or {})), timeout=120)


def test_release_keeps_every_step():
    commands = [" ".join(entry["command"]) for entry in release_plan.release_steps("build", {8: 2, 7: 1})]
    for target in ("synth", "sim-training", "fold-equivalence", "ci", "mutants-release", "synth-units",
                   "netlist-smoke", "four-state", "full-length", "model", "pnr-summaries"):
        assert any(f" {target}" in command for command in commands), target
    for grade in (8, 7):
        for seed in (1, 2, 3, 4):
            assert any(f"pnr-run GRADE={grade} SEED={seed}" in command for command in commands)
        for target in ("bit", "crossings", "io-budget", "reset-reach"):
            assert any(f"{target} GRADE={grade}" in command for command in commands)


def test_plan_fits_the_machine():
    steps = release_plan.release_steps("build", {8: 2, 7: 1})
    release_plan.check_plan(steps)
    start, end, cores, memory = release_plan.simulate(steps)
    assert cores <= release_plan.CORES and memory <= release_plan.MEMORY_GB
    assert max(end.values()) <= 150
    assert start["sim-training"] == 0


def test_disk_check_stops_when_short(tmp_path):
    result = plan("check-disk", "--build", str(tmp_path), "--disk-gb", "1000000")
    assert result.returncode == 2
    assert "STOP" in result.stdout
    assert plan("check-disk", "--build", str(tmp_path), "--disk-gb", "0.001").returncode == 0


def test_short_steps_within_limits(tmp_path):
    steps = [
        {"name": "first", "command": ["sleep", "2"], "cores": 2, "memory": 1, "disk": 0, "minutes": 0.03},
        {"name": "second", "command": ["sleep", "2"], "cores": 2, "memory": 1, "disk": 0, "minutes": 0.03},
        {"name": "third", "command": ["true"], "cores": 2, "memory": 1, "disk": 0, "minutes": 0.01},
        {"name": "broken", "command": ["false"], "cores": 1, "memory": 1, "disk": 0, "minutes": 0.01},
        {"name": "after-broken", "command": ["true"], "cores": 1, "memory": 1, "disk": 0, "minutes": 0.01,
         "after": ["broken"]},
        {"name": "slow", "command": ["sleep", "60"], "cores": 1, "memory": 1, "disk": 0, "minutes": 0.01,
         "timeout": 2},
        {"name": "missed-timing", "command": ["false"], "cores": 1, "memory": 1, "disk": 0, "minutes": 0.01,
         "timing": True},
        {"name": "after-timing", "command": ["true"], "cores": 1, "memory": 1, "disk": 0, "minutes": 0.01,
         "after": ["missed-timing"]},
    ]
    (tmp_path / "steps.json").write_text(json.dumps(steps))
    result = plan("run", "--steps", str(tmp_path / "steps.json"), "--build", str(tmp_path / "build"),
                  environment={"RELEASE_CORES": "4", "RELEASE_MEMORY_GB": "8"})
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    started = [line for line in lines if " started " in line]
    assert "third started" in started[2], started
    assert "=== release: after-broken not run, because broken failed" in lines
    assert any("slow TIMED OUT" in line for line in lines)
    assert any("after-timing passed" in line for line in lines)
    record = (tmp_path / "build" / "release" / "steps.md").read_text()
    assert "| first | passed |" in record and "| broken | FAILED |" in record
