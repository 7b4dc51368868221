# Tests of the register reach check

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "net_sinks.py"


def netlist(tmp_path, through_lut):
    """A reset flip-flop that reaches a load enable through one LUT, or only a neighbour."""
    cells = {
        "host_rst_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
                                  "connections": {"Q": [2], "DI": [1]}},
        "gate_LUT4_Z": {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                        "connections": {"A": [2 if through_lut else 5], "Z": [3]}},
        "load_word_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output"},
                                   "connections": {"DI": [3], "Q": [4]}},
        "error_pending_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "port_directions": {"LSR": "input", "Q": "output"},
                                       "connections": {"LSR": [2], "Q": [6]}},
    }
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                                    "cells": cells}}}))
    return path


def run(path, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "host_rst_TRELLIS_FF_Q$", *extra],
                          capture_output=True, text=True)


def test_passes_when_the_reset_reaches_no_load_enable(tmp_path):
    result = run(netlist(tmp_path, False), "--forbid", "load_word")
    assert result.returncode == 0, result.stdout
    assert "error_pending_TRELLIS_FF_Q.LSR" in result.stdout


def test_fails_on_a_load_enable_behind_one_lut(tmp_path):
    result = run(netlist(tmp_path, True), "--forbid", "load_word")
    assert result.returncode == 1
    assert "1 load_word_TRELLIS_FF_Q.DI  FORBIDDEN" in result.stdout


def test_fails_when_no_cell_matches(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist(tmp_path, False)), "no_such_cell"],
                            capture_output=True, text=True)
    assert result.returncode == 1
