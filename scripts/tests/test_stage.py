"""Content-stamped stages."""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "stage.py")


def stage(folder, command, *extra):
    result = subprocess.run([sys.executable, SCRIPT, "demo", "--input", "input.txt", "--output", "build/demo/out.txt",
                             "--command", command, *extra], cwd=folder, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


COPY = "cp input.txt build/demo/out.txt && echo ran >> runs.txt"


def runs(folder):
    path = folder / "runs.txt"
    return len(path.read_text().splitlines()) if path.exists() else 0


def test_unchanged_inputs_skip(tmp_path):
    (tmp_path / "input.txt").write_text("one\n")
    assert stage(tmp_path, COPY).returncode == 0
    assert "skipped" in stage(tmp_path, COPY).stdout
    assert runs(tmp_path) == 1


def test_changed_content_reruns_but_touch_does_not(tmp_path):
    source = tmp_path / "input.txt"
    source.write_text("one\n")
    stage(tmp_path, COPY)

    # A new date with the same content is skipped
    os.utime(source, (1, 1))
    stage(tmp_path, COPY)
    assert runs(tmp_path) == 1

    # New content reruns
    source.write_text("two\n")
    stage(tmp_path, COPY)
    assert runs(tmp_path) == 2
    assert (tmp_path / "build/demo/out.txt").read_text() == "two\n"


def test_changed_command_reruns(tmp_path):
    (tmp_path / "input.txt").write_text("one\n")
    stage(tmp_path, COPY)
    stage(tmp_path, COPY + " && true")
    assert runs(tmp_path) == 2


def test_missing_output_reruns(tmp_path):
    (tmp_path / "input.txt").write_text("one\n")
    stage(tmp_path, COPY)
    os.remove(tmp_path / "build/demo/out.txt")
    stage(tmp_path, COPY)
    assert runs(tmp_path) == 2


def test_failure_leaves_no_stamp(tmp_path):
    (tmp_path / "input.txt").write_text("one\n")
    failing = COPY + " && false"
    assert stage(tmp_path, failing).returncode != 0
    assert not (tmp_path / "build/demo/stamp.json").exists()
    assert stage(tmp_path, failing).returncode != 0
    assert runs(tmp_path) == 2


def test_missing_input_or_tool_fails(tmp_path):
    assert stage(tmp_path, COPY).returncode != 0
    (tmp_path / "input.txt").write_text("one\n")
    result = stage(tmp_path, COPY, "--tool", "no-such-tool-anywhere")
    assert result.returncode != 0
    assert "tool not found" in result.stdout + result.stderr
