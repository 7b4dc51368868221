"""Driver rules check on a good and a bad source"""

import subprocess
import sys
from pathlib import Path


SCRIPT = Path(__file__).resolve().parents[1] / "check_driver.py"
ALLOWED = ["stdint.h", "string.h"]


def build(tmp_path, text):
    source = tmp_path / "driver.c"
    source.write_text(text)
    obj = tmp_path / "driver.o"
    subprocess.run(["gcc", "-std=c99", "-c", "-o", str(obj), str(source)], check=True)
    return source, obj


def run(source, obj):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(obj), *ALLOWED],
                          capture_output=True, text=True)


def test_good_source_passes(tmp_path):
    source, obj = build(tmp_path, "#include <stdint.h>\nint twice(int value) { return 2 * value; }\n")
    result = run(source, obj)
    assert result.returncode == 0, result.stdout


def test_state_float_and_header_fail(tmp_path):
    source, obj = build(tmp_path, "#include <stdio.h>\nstatic int calls;\n"
                                  "double scale(double value) { calls++; return value * 2.0; }\n")
    result = run(source, obj)
    assert result.returncode == 1
    assert "header stdio.h" in result.stdout
    assert "'double'" in result.stdout
    assert "object holds state" in result.stdout
