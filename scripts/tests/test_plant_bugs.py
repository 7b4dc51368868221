"""Planted-bug draw and run."""

import os
import subprocess
import sys

import pytest

SCRIPTS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, SCRIPTS)

import plant_bugs  # noqa: E402

TOP = """// Small top for planted-bug tests

module tineola_top (
  input  logic       clk,
  input  logic [3:0] count,
  input  logic [3:0] other,
  output logic       hit,
  output logic [7:0] pair
);

  always_ff @(posedge clk) begin
    if (count == 4'd9 && other != 4'd0) hit <= 1'b1;
    else hit <= 1'b0;
    pair <= {count, other};
  end

endmodule
"""

LPF = """# Small constraints
BANK 0 VCCIO 3.3 V;
LOCATE COMP "clk" SITE "A2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 25 MHz;
LOCATE COMP "hit" SITE "B4";
"""

# The checks compare the planted copy, named by FILE_LIST or LPF, with the
# original text, so every real change is caught. The testbench driver stands in
# for tb/run_cases.py and does the same with its file list.
MAKEFILE = """FILE_LIST ?= flow/rtl_files.f
LPF ?= constraints/tineola.lpf

sim:
\t$(TB_RUN)

audit-constraints:
\tcmp -s $(LPF) reference/tineola.lpf

never-fails:
\ttrue

always-fails:
\tfalse
"""

DRIVER = """import argparse, os, sys
parser = argparse.ArgumentParser()
parser.add_argument("cases", nargs="*")
parser.add_argument("--jobs")
parser.add_argument("--file-list")
parser.add_argument("--build")
parser.add_argument("--fail-fast", action="store_true")
parser.add_argument("--short", action="store_true")
args = parser.parse_args()
cases = args.cases or ["short_case"]
with open("build/driver_calls.txt", "a") as log:
    log.write(" ".join(cases) + "\\n")
for entry in open(args.file_list).read().split():
    if open(entry).read() != open(os.path.join("reference", os.path.basename(entry))).read():
        print(f"FAIL {cases[0]}: {entry} differs")
        print(f"0 passed, {len(cases)} failed")
        sys.exit(1)
print(f"{len(cases)} passed, 0 failed")
"""


def git(folder, *arguments):
    subprocess.run(["git", "-c", "user.name=plant-bugs-test", "-c", "user.email=test@localhost", *arguments],
                   cwd=folder, check=True, capture_output=True)


@pytest.fixture
def repository(tmp_path):
    files = {"rtl/tineola_top.sv": TOP, "reference/tineola_top.sv": TOP, "constraints/tineola.lpf": LPF,
             "reference/tineola.lpf": LPF, "flow/rtl_files.f": "rtl/tineola_top.sv\n", "Makefile": MAKEFILE,
             ".gitignore": "/build\n", "tb/run_cases.py": DRIVER,
             "tests/cases/short_case/case.txt": "# case\nframe_length 512\n",
             "tests/cases/long_case/case.txt": "# case\nframe_length 6144\n",
             "scripts/primitives.py": open(os.path.join(SCRIPTS, "primitives.py")).read()}
    for name, text in files.items():
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    git(tmp_path, "init", "-q")
    git(tmp_path, "add", ".")
    git(tmp_path, "commit", "-q", "-m", "fixture")
    return tmp_path


def script(folder, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "plant_bugs.py"), *arguments],
                            cwd=folder, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def table_rows(folder):
    lines = (folder / "tests/mutants/table.tsv").read_text().splitlines()
    return [line.split("\t") for line in lines[1:]]


def commit_table(folder):
    git(folder, "add", "tests/mutants/table.tsv")
    git(folder, "commit", "-q", "-m", "table")


def set_column(folder, row_id, column, value):
    path = folder / "tests/mutants/table.tsv"
    lines = path.read_text().splitlines()
    index = plant_bugs.COLUMNS.index(column)
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == row_id:
            fields[index] = value
            lines[number] = "\t".join(fields)
    path.write_text("\n".join(lines) + "\n")


def test_operators_change_their_line():
    line = "    if (count == 11'd608 && ready) state <= {low, high} + 1'b1;"
    for name in ["invert-if", "swap-equality", "swap-and-or", "constant-plus-one", "swap-concatenation",
                 "flip-bit-constant", "swap-plus-minus"]:
        faulty = plant_bugs.apply_operator(name, line, [line])
        assert faulty is not None and faulty != line, name
    assert plant_bugs.apply_operator("constant-plus-one", "x <= 4'hf;", []) == "x <= 4'h0;"
    assert plant_bugs.apply_operator("constant-plus-one", "logic [3:0] x;", []) is None
    lpf = ['LOCATE COMP "a" SITE "A2";', 'LOCATE COMP "b" SITE "B4";']
    assert plant_bugs.apply_operator("lpf-site-swap", lpf[0], lpf) == 'LOCATE COMP "a" SITE "B4";'
    assert plant_bugs.apply_operator("lpf-frequency", 'FREQUENCY NET "x" 140 MHz;', []) == \
        'FREQUENCY NET "x" 126 MHz;'
    assert plant_bugs.apply_operator("lpf-io-type", 'IOBUF PORT "a" IO_TYPE=LVDS;', []) == \
        'IOBUF PORT "a" IO_TYPE=LVCMOS25;'
    assert plant_bugs.apply_operator("replace", "    hit <= 1'b1;", [], "hit <= ready;") == "    hit <= ready;"
    assert plant_bugs.apply_operator("replace", "    hit <= 1'b1;", [], "hit <= 1'b1;") is None
    assert plant_bugs.apply_operator("replace", "    hit <= 1'b1;", [], "-") is None


def test_draw_is_repeatable_and_only_appends(repository, tmp_path_factory):
    assert script(repository, "draw", "--rtl", "2", "--lpf", "1").returncode == 0
    first = table_rows(repository)
    assert len(first) == 3

    # The same draw on a second copy gives the same rows
    other = tmp_path_factory.mktemp("other")
    subprocess.run(["cp", "-r", f"{repository}/.", str(other)], check=True)
    os.remove(other / "tests/mutants/table.tsv")
    assert script(other, "draw", "--rtl", "2", "--lpf", "1").returncode == 0
    assert table_rows(other) == first

    # An equivalent row stays and another is drawn
    set_column(repository, "m001", "status", "equivalent")
    set_column(repository, "m001", "note", "shown equal")
    assert script(repository, "draw", "--rtl", "2", "--lpf", "1").returncode == 0
    second = table_rows(repository)
    note = plant_bugs.COLUMNS.index("note")
    assert second[:3] == [first[0][:1] + ["equivalent"] + first[0][2:note] + ["shown equal"] + first[0][note + 1:]] \
        + first[1:]
    assert len(second) == 4


def test_run_catches_every_fault(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 0
    assert "3 of 3 planted bugs caught" in result.stdout


def test_run_fails_on_an_escaped_fault(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    set_column(repository, "m002", "check", "never-fails")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "m002 ESCAPED" in result.stdout


def test_run_fails_when_a_check_fails_unmodified(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    set_column(repository, "m001", "check", "always-fails")
    commit_table(repository)
    result = script(repository, "run")
    assert result.returncode == 1
    assert "does not pass on the unmodified design" in result.stderr


def test_run_needs_a_committed_table(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    result = script(repository, "run")
    assert result.returncode == 1
    assert "must be committed" in result.stderr


def test_fault_follows_a_moved_and_renamed_line(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    commit_table(repository)
    source = repository / "rtl/tineola_top.sv"
    text = source.read_text().replace("  always_ff", "  // moved down\n\n  always_ff")
    text = text.replace("count == 4'd9", "count_in == 4'd9").replace("{count, other}", "{count_in, other}")
    text = text.replace("input  logic [3:0] count,", "input  logic [3:0] count_in,")
    source.write_text(text)
    (repository / "reference/tineola_top.sv").write_text(text)
    git(repository, "add", ".")
    git(repository, "commit", "-q", "-m", "rename")
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 0, result.stdout
    assert "3 of 3 planted bugs caught" in result.stdout


def test_deleted_line_fails_the_run(repository):
    script(repository, "draw", "--rtl", "3", "--lpf", "1")
    commit_table(repository)
    rows = {row[0]: row for row in table_rows(repository)}
    line_index = plant_bugs.COLUMNS.index("line")
    rtl_lines = [row[line_index] for row in rows.values() if row[2].endswith(".sv")]
    source = repository / "rtl/tineola_top.sv"
    text = "\n".join(line for line in source.read_text().splitlines() if line.strip() != rtl_lines[0]) + "\n"
    source.write_text(text)
    (repository / "reference/tineola_top.sv").write_text(text)
    git(repository, "add", ".")
    git(repository, "commit", "-q", "-m", "delete")
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "line lost" in result.stdout


def test_fault_follows_a_line_into_another_file(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    commit_table(repository)
    source = repository / "rtl/tineola_top.sv"
    moved = [line for line in source.read_text().splitlines() if "hit <=" in line]
    text = "\n".join(line for line in source.read_text().splitlines() if line not in moved) + "\n"
    helper = ("// Helper\n\nmodule helper (input logic clk, input logic [3:0] count, input logic [3:0] other,\n"
              "  output logic hit);\n  always_ff @(posedge clk) begin\n" + "\n".join(moved) + "\n  end\nendmodule\n")
    for folder in ("rtl", "reference"):
        (repository / folder / "tineola_top.sv").write_text(text)
        (repository / folder / "helper.sv").write_text(helper)
    (repository / "flow/rtl_files.f").write_text("rtl/helper.sv\nrtl/tineola_top.sv\n")
    (repository / "Makefile").write_text(MAKEFILE.replace(
        "cmp -s rtl/tineola_top.sv reference/tineola_top.sv",
        "cmp -s rtl/tineola_top.sv reference/tineola_top.sv && cmp -s rtl/helper.sv reference/helper.sv"))
    git(repository, "add", ".")
    git(repository, "commit", "-q", "-m", "move")
    result = script(repository, "run", "--jobs", "2")
    assert "moved to rtl/helper.sv" in result.stdout
    assert "3 of 3 planted bugs caught" in result.stdout


def add_row(folder, row_id, status, line, fault, cases="-", run="ci", note="-", check="sim",
            file="rtl/tineola_top.sv"):
    row = {"id": row_id, "status": status, "file": file, "operator": "replace", "check": check,
           "cases": cases, "run": run, "note": note, "line": line, "fault": fault}
    with open(folder / "tests/mutants/table.tsv", "a") as handle:
        handle.write("\t".join(row[column] for column in plant_bugs.COLUMNS) + "\n")


def driver_calls(folder):
    return (folder / "build/driver_calls.txt").read_text().splitlines()


def test_replace_row_runs_its_own_cases(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    add_row(repository, "m004", "active", "pair <= {count, other};", "pair <= {other, count};",
            cases="long_case short_case")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 0, result.stdout
    assert "4 of 4 planted bugs caught" in result.stdout
    assert "+ pair <= {other, count};" in result.stdout
    calls = driver_calls(repository)

    # The drawn rows run the short cases, the targeted row its own,
    # and the baseline the targeted row's cases beside the rows
    assert calls.count("short_case") == 2
    assert calls.count("long_case short_case") == 2
    assert any(line.startswith("  m004") and "long_case" in line for line in result.stdout.splitlines())


def test_replace_row_that_escapes_fails_the_run(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    add_row(repository, "m004", "active", "pair <= {count, other};", "pair <= {other, count};",
            cases="short_case", check="never-fails")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "m004 ESCAPED" in result.stdout


def test_listed_miss_runs_without_failing(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    add_row(repository, "m004", "missed", "pair <= {count, other};", "pair <= {other, count};",
            cases="short_case", check="never-fails", note="no case can see it")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 0, result.stdout
    assert "m004 escaped, listed miss" in result.stdout
    assert "3 of 3 planted bugs caught" in result.stdout


def test_listed_miss_needs_its_reason(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    add_row(repository, "m004", "missed", "pair <= {count, other};", "pair <= {other, count};",
            cases="short_case")
    commit_table(repository)
    result = script(repository, "run")
    assert result.returncode == 1
    assert "needs its reason" in result.stderr


def test_release_rows_run_apart(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    add_row(repository, "m004", "active", "pair <= {count, other};", "pair <= {other, count};",
            cases="long_case", run="release")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 0
    assert "m004" not in result.stdout
    result = script(repository, "run", "--run", "release")
    assert result.returncode == 0, result.stdout
    assert "1 of 1 planted bugs caught" in result.stdout
    assert "m003" not in result.stdout


def test_replace_line_must_be_found_once(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    for folder in ("rtl", "reference"):
        source = repository / folder / "tineola_top.sv"
        source.write_text(source.read_text() + "// twice\n// twice\n")
    git(repository, "add", ".")
    add_row(repository, "m004", "active", "// twice", "// once", cases="short_case")
    add_row(repository, "m005", "active", "pair <= {count, another};", "pair <= 8'd0;", cases="short_case")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "line found 2 times" in result.stdout
    assert "m005: line not found" in result.stdout


def test_replace_row_needs_a_different_text(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    add_row(repository, "m004", "active", "pair <= {count, other};", "pair <= {count, other};",
            cases="short_case")
    commit_table(repository)
    result = script(repository, "run")
    assert result.returncode == 1
    assert "the copy would not differ" in result.stderr


def test_missing_case_fails_the_baseline(repository):
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    add_row(repository, "m004", "active", "pair <= {count, other};", "pair <= {other, count};",
            cases="no_such_case")
    commit_table(repository)
    result = script(repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "missing cases: no_such_case" in result.stderr


# A unit bench stand-in. Case alpha fails when a file of RTL_OVERRIDE differs
# from the reference outside its comments, and case beta always passes. The
# core form prints its verdicts, the link form writes them into a bench log.
BENCH = """import os, re, sys
form = sys.argv[1]
override = os.environ.get("RTL_OVERRIDE", "")
out = os.environ.get("UNIT_OUT", "build/unit")
os.makedirs(out, exist_ok=True)
with open("build/unit_calls.txt", "a") as log:
    log.write(f"{form} {override or '-'} {' '.join(sorted(os.listdir(override))) if override else '-'} {out}\\n")
code = lambda path: re.sub(r"//.*", "", open(path).read())
differs = bool(override) and any(code(os.path.join(override, name)) != code(os.path.join("reference", name))
                                 for name in os.listdir(override))
results = {"alpha": not differs, "beta": True}
with open(os.path.join(out, "bench.log"), "w") as log:
    for name, ok in results.items():
        if form == "core":
            print(f"unit: tb_stand_in {name} {'passed' if ok else 'FAILED'}")
        else:
            log.write(f"pass {name}\\n" if ok else f"FAIL {name}: a file differs\\n")
sys.exit(0 if all(results.values()) else 1)
"""

UNIT_MAKEFILE = MAKEFILE + """
unit-core:
\tpython3 tb/unit/bench.py core

unit-link:
\tpython3 tb/unit/bench.py link
"""


@pytest.fixture
def unit_repository(repository):
    (repository / "tb/unit").mkdir(parents=True)
    (repository / "tb/unit/bench.py").write_text(BENCH)
    (repository / "Makefile").write_text(UNIT_MAKEFILE)
    git(repository, "add", ".")
    git(repository, "commit", "-q", "-m", "unit bench")
    script(repository, "draw", "--rtl", "2", "--lpf", "1")
    return repository


def unit_calls(folder):
    return [line.split() for line in (folder / "build/unit_calls.txt").read_text().splitlines()]


def test_unit_rows_are_judged_by_their_cases(unit_repository):
    add_row(unit_repository, "m004", "active", "pair <= {count, other};", "pair <= {other, count};",
            cases="alpha", check="unit-core")
    add_row(unit_repository, "m005", "active", "else hit <= 1'b0;", "else hit <= 1'b1;", cases="-",
            check="unit-link")
    commit_table(unit_repository)
    result = script(unit_repository, "run", "--jobs", "2")
    assert result.returncode == 0, result.stdout
    assert "5 of 5 planted bugs caught" in result.stdout
    assert "m005: rtl/tineola_top.sv:13 (exact), cases every unit case" in result.stdout

    # Each row's bench takes only the faulty copy, and each baseline none
    calls = unit_calls(unit_repository)
    for form, row_id in (("core", "m004"), ("link", "m005")):
        override = str(unit_repository / "build/mutants/ci" / row_id / "rtl")
        assert [form, override, "tineola_top.sv", str(unit_repository / "build/mutants/ci" / row_id / "unit")] in calls
        assert [form, "-", "-", str(unit_repository / f"build/mutants/ci/baseline-unit-{form}/unit")] in calls
    assert len(calls) == 4


def test_unit_row_escapes_when_its_case_passes(unit_repository):
    add_row(unit_repository, "m004", "active", "pair <= {count, other};", "pair <= {other, count};",
            cases="beta", check="unit-link")
    commit_table(unit_repository)
    result = script(unit_repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "m004 ESCAPED" in result.stdout
    assert "failed in alpha, but not in beta of the row" in result.stdout


def test_unit_check_that_passes_is_an_escape(unit_repository):
    add_row(unit_repository, "m004", "active", "// Small top for planted-bug tests", "// Another title",
            cases="-", check="unit-core")
    add_row(unit_repository, "m005", "missed", "pair <= {count, other};", "pair <= {count, other};// same",
            cases="-", check="unit-core", note="a comment only")
    commit_table(unit_repository)
    result = script(unit_repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "m004 ESCAPED" in result.stdout
    assert "check 'unit-core' passed on the faulty copy" in result.stdout
    assert "m005 escaped, listed miss" in result.stdout


def test_unit_case_must_pass_unmodified(unit_repository):
    add_row(unit_repository, "m004", "active", "pair <= {count, other};", "pair <= {other, count};",
            cases="alpha gamma", check="unit-core")
    commit_table(unit_repository)
    result = script(unit_repository, "run", "--jobs", "2")
    assert result.returncode == 1
    assert "name cases that did not pass on the unmodified design: gamma" in result.stderr


def test_unit_check_takes_rtl_files_only(unit_repository):
    add_row(unit_repository, "m004", "active", 'LOCATE COMP "hit" SITE "B4";', 'LOCATE COMP "hit" SITE "C4";',
            cases="-", check="unit-link", file="constraints/tineola.lpf")
    commit_table(unit_repository)
    result = script(unit_repository, "run")
    assert result.returncode == 1
    assert "takes its faulty file from rtl/ only" in result.stderr


def driver_row(**fields):
    row = {"id": "m001", "status": "active", "file": "sw/tineola_driver.c", "operator": "replace",
           "check": "driver-test", "cases": "test_scan_late_loss", "run": "ci", "note": "-",
           "line": "int x = 1;", "fault": "int x = 2;"}
    row.update(fields)
    return row


def test_driver_rows_pair_sw_with_driver_test():
    plant_bugs.check_row(driver_row(), "row")
    with pytest.raises(plant_bugs.FaultError, match="checked by driver-test"):
        plant_bugs.check_row(driver_row(check="sim"), "row")
    with pytest.raises(plant_bugs.FaultError, match="checked by driver-test"):
        plant_bugs.check_row(driver_row(file="rtl/tineola_top.sv"), "row")
    with pytest.raises(plant_bugs.FaultError, match="names the host tests"):
        plant_bugs.check_row(driver_row(cases="-"), "row")


def test_driver_log_gives_passed_and_failed_tests(tmp_path):
    log = tmp_path / "driver.log"
    log.write_text("sw/tests/host/test_training.py::test_scan_late_loss[6144] PASSED [ 10%]\n"
                   "sw/tests/host/test_training.py::test_scan_late_loss[4096] FAILED [ 20%]\n"
                   "sw/tests/host/test_training.py::test_dead_lane PASSED [ 30%]\n"
                   "FAILED sw/tests/host/test_training.py::test_scan_late_loss[4096] - Failed: lane 3\n")
    passed, failed = plant_bugs.driver_tests(str(log))
    assert failed == {"test_scan_late_loss"}
    assert passed == {"test_dead_lane"}
