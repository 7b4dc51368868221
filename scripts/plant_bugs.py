#!/usr/bin/env python3
"""Planted bugs in copies of the design."""

import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants/table.tsv"
FILE_LIST = "flow/rtl_files.f"
LPF = "constraints/tineola.lpf"
CASES = "tests/cases"
TB_DRIVER = "tb/run_cases.py"
COLUMNS = ["id", "status", "file", "operator", "check", "cases", "run", "note", "line", "fault"]
STATUSES = ["active", "missed", "equivalent", "retired"]
RUNS = ["ci", "release"]
DRAW_SEED = 20261221
CHECKS = {"rtl": "sim", "lpf": "audit-constraints"}
TB_CHECKS = {"sim"}

# Driver rows plant their fault in a copy of the driver source and run the
# host tests in a copy of the files that build and test it. A failed test
# is written by pytest as "FAILED path::name[parameters] - reason".
DRIVER_CHECK = "driver-test"
DRIVER_TREE = ["Makefile", "flow", "model", "regmap", "scripts", "sw"]
DRIVER_FAILED = r"^FAILED \S+::(test_\w+)"
DRIVER_PASSED = r"^\S+::(test_\w+)(?:\[[^\]]*\])? PASSED"

# Unit testbench checks take the faulty file through RTL_OVERRIDE and write
# into UNIT_OUT. Each has the patterns of a passed and of a failed case, read
# from its make log and from the logs of its benches.
UNIT_CHECKS = {
    "unit-core": (r"^unit: \S+ (\S+) passed$", r"^unit: \S+ (\S+) FAILED"),
    "unit-link": (r"^pass (\w+)$", r"^FAIL (\w+):"),
}
MINIMUM_ROWS = 3

# One testbench build peaks at about 0.65 GB of resident memory
BUILD_MEMORY_MB = 8192
CHECK_TIMEOUT = 1800
# An eye training case alone takes about an hour, more on a loaded machine
TRAINING_TIMEOUT = 4 * 3600

# Frame length from which a case counts as long, as for the driver's --short
SHORT_LIMIT = 4096


class FaultError(Exception):
    pass


class AmbiguousLine(FaultError):
    pass


# Operators on RTL lines

def code_part(line):
    return line.split("//")[0]


def matching_paren(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def invert_if(line):
    code = code_part(line)
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    start = match.end() - 1
    end = matching_paren(code, start)
    if end < 0:
        return None
    return line[:start + 1] + "!(" + line[start + 1:end] + ")" + line[end:]


def swap_equality(line):
    code = code_part(line)
    match = re.search(r"(?<![=!<>])(==|!=)(?!=)", code)
    if not match:
        return None
    swapped = "!=" if match.group(1) == "==" else "=="
    return line[:match.start()] + swapped + line[match.end():]


def swap_and_or(line):
    code = code_part(line)
    match = re.search(r"&&|\|\|", code)
    if not match:
        return None
    swapped = "||" if match.group(0) == "&&" else "&&"
    return line[:match.start()] + swapped + line[match.end():]


def swap_plus_minus(line):
    code = code_part(line)
    match = re.search(r"(?<=[\w)\]}] )[+-](?= [\w({])", code)
    if not match:
        return None
    swapped = "-" if match.group(0) == "+" else "+"
    return line[:match.start()] + swapped + line[match.end():]


def constant_plus_one(line):
    code = code_part(line)
    token = re.compile(r"\d+'[dhb][0-9a-fA-F_]+|\d+'[sS]?\w+|'\w|[A-Za-z_$][\w$]*|\d+\.\d+|\d+|.")
    depth = 0
    for match in token.finditer(code):
        text = match.group(0)
        if text == "[":
            depth += 1
        elif text == "]":
            depth -= 1
        elif depth == 0 and text[0].isdigit():
            sized = re.fullmatch(r"(\d+)'([dhb])([0-9a-fA-F_]+)", text)
            if sized:
                width, base = int(sized.group(1)), sized.group(2)
                radix = {"d": 10, "h": 16, "b": 2}[base]
                value = (int(sized.group(3).replace("_", ""), radix) + 1) % (1 << width)
                digits = {"d": str(value), "h": format(value, "x"), "b": format(value, "b")}[base]
                new = f"{width}'{base}{digits}"
            elif text.isdigit():
                new = str(int(text) + 1)
            else:
                continue
            return line[:match.start()] + new + line[match.end():]
    return None


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def swap_concatenation(line):
    code = code_part(line)
    for match in re.finditer(r"(?<!')\{", code):
        depth, end = 0, -1
        for index in range(match.start(), len(code)):
            if code[index] == "{":
                depth += 1
            elif code[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        if end < 0:
            return None
        inner = code[match.start() + 1:end]
        if re.match(r"\s*[\w']+\s*\{", inner):
            continue
        parts = split_top_level(inner)
        if len(parts) < 2 or parts[0].strip() == parts[1].strip():
            continue
        first, second = parts[0], parts[1]
        parts[0] = first.replace(first.strip(), second.strip())
        parts[1] = second.replace(second.strip(), first.strip())
        return line[:match.start() + 1] + ",".join(parts) + line[end:]
    return None


def flip_bit_constant(line):
    code = code_part(line)
    match = re.search(r"1'b[01]", code)
    if not match:
        return None
    flipped = "1'b1" if match.group(0) == "1'b0" else "1'b0"
    return line[:match.start()] + flipped + line[match.end():]


# Operators on constraint lines

def lpf_site_swap(line, lines):
    match = re.search(r'SITE\s+"([^"]+)"', line)
    if not match:
        return None
    sites = [re.search(r'SITE\s+"([^"]+)"', other) for other in lines]
    sites = [found.group(1) for found in sites if found]
    index = sites.index(match.group(1)) if match.group(1) in sites else -1
    for offset in range(1, len(sites)):
        candidate = sites[(index + offset) % len(sites)]
        if candidate != match.group(1):
            return line[:match.start(1)] + candidate + line[match.end(1):]
    return None


def lpf_frequency(line, lines):
    match = re.search(r"\bFREQUENCY\b.*?([\d.]+)\s*MHz", line)
    if not match:
        return None
    value = float(match.group(1)) * 0.9
    return line[:match.start(1)] + f"{value:.3f}".rstrip("0").rstrip(".") + line[match.end(1):]


IO_TYPE_FAULTS = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33",
                  "SSTL15_I": "SSTL135_I", "SSTL15D_I": "SSTL135D_I", "SSTL135_I": "SSTL15_I"}
VCCIO_FAULTS = {"3.3": "2.5", "2.5": "3.3", "1.5": "2.5", "1.8": "1.5", "1.2": "1.5"}


def lpf_io_type(line, lines):
    match = re.search(r"IO_TYPE\s*=\s*(\w+)", line)
    if not match or match.group(1) not in IO_TYPE_FAULTS:
        return None
    return line[:match.start(1)] + IO_TYPE_FAULTS[match.group(1)] + line[match.end(1):]


def lpf_vccio(line, lines):
    match = re.search(r"\bVCCIO\s+([\d.]+)", line)
    if not match or match.group(1) not in VCCIO_FAULTS:
        return None
    return line[:match.start(1)] + VCCIO_FAULTS[match.group(1)] + line[match.end(1):]


def lpf_delete(line, lines):
    if not re.match(r"\s*(LOCATE|IOBUF|FREQUENCY|BANK)\b", line):
        return None
    return "# " + line


def replace_line(line, fault):
    if fault is None or fault == "-" or fault.strip() == line.strip():
        return None
    indent = line[:len(line) - len(line.lstrip())]
    return indent + fault.strip()


OPERATORS = {
    "invert-if": ("rtl", lambda line, lines: invert_if(line)),
    "swap-equality": ("rtl", lambda line, lines: swap_equality(line)),
    "swap-and-or": ("rtl", lambda line, lines: swap_and_or(line)),
    "swap-plus-minus": ("rtl", lambda line, lines: swap_plus_minus(line)),
    "constant-plus-one": ("rtl", lambda line, lines: constant_plus_one(line)),
    "swap-concatenation": ("rtl", lambda line, lines: swap_concatenation(line)),
    "flip-bit-constant": ("rtl", lambda line, lines: flip_bit_constant(line)),
    "lpf-site-swap": ("lpf", lpf_site_swap),
    "lpf-frequency": ("lpf", lpf_frequency),
    "lpf-io-type": ("lpf", lpf_io_type),
    "lpf-vccio": ("lpf", lpf_vccio),
    "lpf-delete": ("lpf", lpf_delete),
}

# The targeted operator takes its new text from the row, so a draw never picks it
REPLACE = "replace"


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.startswith("sw/"):
        return "driver"
    return "tb" if path.startswith("tb/") else "rtl"


def is_candidate(path, line):
    stripped = line.strip()
    if not stripped:
        return False
    if kind_of(path) == "lpf":
        return not stripped.startswith("#")
    # Overridable defaults and port lists carry no logic of their own
    return not re.match(r"(//|`|parameter\b|input\b|output\b|inout\b|module\b|import\b)", stripped)


def apply_operator(name, line, lines, fault=None):
    if name == REPLACE:
        return replace_line(line, fault)
    if name not in OPERATORS:
        raise FaultError(f"unknown operator {name}")
    result = OPERATORS[name][1](line, lines)
    if result is not None and result == line:
        return None
    return result


# Table

def check_row(row, where):
    if row["status"] not in STATUSES:
        raise FaultError(f"{where}: status must be one of {', '.join(STATUSES)}")
    if row["operator"] not in OPERATORS and row["operator"] != REPLACE:
        raise FaultError(f"{where}: unknown operator {row['operator']}")
    if row["run"] not in RUNS:
        raise FaultError(f"{where}: run must be one of {', '.join(RUNS)}")
    if row["cases"] != "-" and not all(re.fullmatch(r"[\w.-]+", name) for name in row["cases"].split()):
        raise FaultError(f"{where}: cases must be '-' or case names separated by spaces")
    if row["operator"] == REPLACE:
        if row["fault"] == "-" or not row["fault"].strip():
            raise FaultError(f"{where}: a replace row needs the new text of its line in the fault column")
        if row["fault"].strip() == row["line"].strip():
            raise FaultError(f"{where}: the fault text equals the line, so the copy would not differ")
    elif row["fault"] != "-":
        raise FaultError(f"{where}: only a replace row has a fault text")
    if row["status"] != "active" and row["note"] == "-":
        raise FaultError(f"{where}: a row marked {row['status']} needs its reason in the note")
    if row["check"] in UNIT_CHECKS and not (row["file"].startswith("rtl/") and kind_of(row["file"]) == "rtl"):
        raise FaultError(f"{where}: a {row['check']} check takes its faulty file from rtl/ only")
    if (kind_of(row["file"]) == "driver") != (row["check"] == DRIVER_CHECK):
        raise FaultError(f"{where}: a fault in sw/ is checked by {DRIVER_CHECK}, and {DRIVER_CHECK} checks only sw/")
    if row["check"] == DRIVER_CHECK and row["cases"] == "-":
        raise FaultError(f"{where}: a {DRIVER_CHECK} row names the host tests that must catch it")


def read_table(path):
    if not os.path.isfile(path):
        raise FaultError(f"table missing: {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise FaultError(f"{path}: header must be {' '.join(COLUMNS)}")
        for number, text in enumerate(handle, start=2):
            if not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise FaultError(f"{path}:{number}: expected {len(COLUMNS)} fields, found {len(fields)}")
            row = dict(zip(COLUMNS, fields))
            check_row(row, f"{path}:{number}")
            row["line"] = row["line"].replace("\\t", "\t")
            row["fault"] = row["fault"].replace("\\t", "\t")
            if any(other["id"] == row["id"] for other in rows):
                raise FaultError(f"{path}:{number}: row {row['id']} is listed twice")
            rows.append(row)
    return rows


def append_rows(path, rows):
    new_file = not os.path.isfile(path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            values = dict(row, line=row["line"].replace("\t", "\\t"), fault=row["fault"].replace("\t", "\\t"))
            handle.write("\t".join(values[column] for column in COLUMNS) + "\n")


def locate(row, lines):
    """Index of the row's line, following a renamed, moved or rewritten line."""
    wanted = row["line"].strip()
    exact = [index for index, line in enumerate(lines) if line.strip() == wanted]
    if len(exact) > 1:
        raise AmbiguousLine(f"line found {len(exact)} times in {row['file']}: {wanted!r}. Name a line that "
                            "occurs once")
    if exact:
        return exact[0], "exact"

    # The new text of a replace row fits its own line only, so it is never moved to another
    if row["operator"] == REPLACE:
        raise FaultError(f"line not found in {row['file']}: {wanted!r}. Put the line's new text and its fault "
                         "in the row, or retire the row if its logic was deleted")
    best, best_ratio = None, 0.0
    for index, line in enumerate(lines):
        if not is_candidate(row["file"], line) or apply_operator(row["operator"], line, lines) is None:
            continue
        ratio = difflib.SequenceMatcher(None, wanted, line.strip()).ratio()
        if ratio > best_ratio:
            best, best_ratio = index, ratio
    if best is not None and best_ratio >= 0.75:
        return best, f"followed to a rewritten line ({best_ratio:.2f} alike)"
    raise FaultError(f"line not found in {row['file']}: {wanted!r}. Put the line's new text in the row "
                     "so that the fault follows it, or retire the row if its logic was deleted")


# Draw

def source_files(only):
    with open(FILE_LIST) as handle:
        rtl = [line.split("#")[0].strip() for line in handle]
    files = [name for name in rtl if name]
    if only:
        files = [name for name in files if name in only]
    if os.path.isfile(LPF):
        files.append(LPF)
    return files


def draw(args):
    rows = read_table(args.table) if os.path.isfile(args.table) else []
    taken = {(row["file"], row["line"].strip()) for row in rows}
    targets = {"rtl": args.rtl, "lpf": args.lpf}
    new_rows = []
    for kind in ("rtl", "lpf"):
        active = sum(1 for row in rows + new_rows if row["status"] == "active" and row["operator"] != REPLACE
                     and kind_of(row["file"]) == kind)
        candidates = []
        for path in source_files(args.files):
            if kind_of(path) != kind:
                continue
            with open(path) as handle:
                lines = handle.read().splitlines()
            for line in lines:
                if not is_candidate(path, line) or (path, line.strip()) in taken:
                    continue
                if sum(1 for other in lines if other.strip() == line.strip()) > 1:
                    continue
                operators = [name for name, (operator_kind, _) in OPERATORS.items()
                             if operator_kind == kind and apply_operator(name, line, lines) is not None]
                if operators:
                    candidates.append((path, line, operators))
        print(f"plant_bugs: {len(candidates)} {kind} lines can take a fault, {active} active drawn rows",
              flush=True)
        while active < targets[kind]:
            if not candidates:
                raise FaultError(f"no {kind} line left to draw from")
            generator = random.Random(f"{args.seed}:{len(rows) + len(new_rows)}")
            path, line, operators = candidates.pop(generator.randrange(len(candidates)))
            operator = generator.choice(operators)
            row = {"id": f"m{len(rows) + len(new_rows) + 1:03d}", "status": "active", "file": path,
                   "operator": operator, "check": CHECKS[kind], "cases": "-", "run": "ci", "note": "-",
                   "line": line.strip(), "fault": "-"}
            new_rows.append(row)
            taken.add((path, line.strip()))
            active += 1
            print(f"plant_bugs: drew {row['id']} {operator} in {path}: {line.strip()}", flush=True)
    append_rows(args.table, new_rows)
    print(f"plant_bugs: {len(new_rows)} rows added to {args.table}", flush=True)
    return 0


# Run

def run_logged(command, log_path, environment=None, timeout=CHECK_TIMEOUT):
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
        except subprocess.TimeoutExpired:
            return None
    return status


def is_training(name):
    """A case that runs the eye training."""
    try:
        with open(os.path.join(CASES, name, "case.txt")) as handle:
            return re.search(r"^train\s", handle.read(), re.M) is not None
    except OSError:
        return False


def check_timeout(cases):
    return TRAINING_TIMEOUT if any(is_training(name) for name in cases) else CHECK_TIMEOUT


def case_names():
    if not os.path.isdir(CASES):
        raise FaultError(f"case folder missing: {CASES}")
    return sorted(name for name in os.listdir(CASES)
                  if os.path.isfile(os.path.join(CASES, name, "case.txt")) and name not in ("audit", "regmap"))


def short_cases():
    names = []
    for name in case_names():
        with open(os.path.join(CASES, name, "case.txt")) as handle:
            text = handle.read()
        found = re.search(r"^frame_length\s+(\d+)", text, re.M)

        # The eye training cases take about an hour each, so a drawn row never runs them
        if re.search(r"^train\s", text, re.M):
            continue
        if not found:
            raise FaultError(f"{CASES}/{name}/case.txt has no frame_length line")
        if int(found.group(1)) < SHORT_LIMIT:
            names.append(name)
    return names


def row_cases(row):
    return [] if row["cases"] == "-" else row["cases"].split()


def case_symbols(name):
    try:
        with open(os.path.join(CASES, name, "case.txt")) as handle:
            found = re.search(r"^symbols\s+(\d+)", handle.read(), re.M)
    except OSError:
        return 0
    return int(found.group(1)) if found else 0


def row_weight(row, args):
    """Rough simulation length of a row, so that the longest rows start first."""
    if kind_of(row["file"]) == "lpf":
        return 0

    # A unit check runs every bench of its script, a few minutes, so start it first
    if row["check"] in UNIT_CHECKS or row["check"] == DRIVER_CHECK:
        return float("inf")
    sizes = [case_symbols(name) for name in row_cases(row) or short_cases()]
    return max(max(sizes, default=0), sum(sizes) / args.case_jobs)


def tb_command(args, cases, file_list, build, fail_fast=True, testbench=None):
    """Driver command of a testbench check. A drawn row runs the short cases and a targeted row its own."""
    command = [args.python, TB_DRIVER, "--jobs", str(args.case_jobs), "--file-list", file_list, "--build", build]
    command += ["--testbench", testbench] if testbench else []
    command += ["--fail-fast"] if fail_fast else []
    command += cases if cases else ["--short"]
    return shlex.join(command)


def check_command(check, file_list, lpf):
    return ["make", "--no-print-directory"] + check.split() + [f"FILE_LIST={file_list}", f"LPF={lpf}"]


def unit_environment(environment, unit_out, override=None):
    environment = dict(environment, UNIT_OUT=unit_out)
    environment.pop("RTL_OVERRIDE", None)
    if override:
        environment["RTL_OVERRIDE"] = override
    return environment


def unit_cases(check, log_path, unit_out):
    """Cases that passed and cases that failed in a unit check's make log and bench logs."""
    passed_pattern, failed_pattern = UNIT_CHECKS[check]
    logs = [log_path]
    if os.path.isdir(unit_out):
        logs += sorted(os.path.join(unit_out, name) for name in os.listdir(unit_out) if name.endswith(".log"))
    passed, failed = set(), set()
    for path in logs:
        with open(path, errors="replace") as handle:
            text = handle.read()
        passed.update(re.findall(passed_pattern, text, re.M))
        failed.update(re.findall(failed_pattern, text, re.M))
    return passed - failed, failed


def judge_unit(row, status, log_path, unit_out):
    """Verdict and report lines of a unit check on a faulty copy."""
    named = row_cases(row)
    passed, failed = unit_cases(row["check"], log_path, unit_out)
    if status == 0:
        return "ESCAPED", [f"  check '{row['check']}' passed on the faulty copy, see {log_path}"], "-"
    if not failed:
        return "not judged", [f"  check '{row['check']}' failed with status {status} but no unit case failed, "
                              f"see {log_path}"], "-"
    kept = [name for name in named if name not in failed]
    if kept:
        return "ESCAPED", [f"  check '{row['check']}' failed in {' '.join(sorted(failed))}, but not in "
                           f"{' '.join(kept)} of the row, see {log_path}"], "-"
    caught_by = " ".join(named) if named else " ".join(sorted(failed))
    return "caught", [f"  check '{row['check']}' failed with status {status} in {' '.join(sorted(failed))}"], \
        caught_by


def check_environment(args, tb_run):
    environment = dict(os.environ, TB_RUN=tb_run)
    environment.pop("MFLAGS", None)

    # Compile the model at -Og, which halves the testbench build against the
    # -Os of make sim and simulates almost as fast. Make hands the setting
    # down to the Makefile that Verilator writes.
    environment["MAKEFLAGS"] = f"OPT_FAST={args.opt_fast}"

    # Cap the address space of each testbench build, so that a compiler that
    # runs away fails its own row instead of the machine
    environment["TB_BUILD_MEMORY_MB"] = str(args.build_memory)
    if args.ccache:
        environment.update(OBJCACHE="ccache", CCACHE_DIR=os.path.abspath(os.path.join("build", "ccache")),
                           CCACHE_MAXSIZE="2G")
    return environment


def builds(file_list, folder):
    primitives = os.path.join(folder, "primitives.v")
    command = ["bash", "-c", f"python3 scripts/primitives.py {file_list} {primitives} && "
               f"verilator --lint-only -Wno-fatal --top-module tineola_top -v {primitives} -f {file_list}"]
    return run_logged(command, os.path.join(folder, "build.log")) == 0


def find_line(row):
    """File and index of the row's line, also when the line moved to another file."""
    error = None
    if os.path.isfile(row["file"]):
        with open(row["file"]) as handle:
            lines = handle.read().split("\n")
        try:
            index, how = locate(row, lines)
            return row["file"], lines, index, how
        except AmbiguousLine:
            raise
        except FaultError as problem:
            error = problem
    for name in [name for name in source_files(None) if kind_of(name) == kind_of(row["file"])]:
        if name == row["file"] or not os.path.isfile(name):
            continue
        with open(name) as handle:
            lines = handle.read().split("\n")
        exact = [index for index, line in enumerate(lines) if line.strip() == row["line"].strip()]
        if len(exact) == 1:
            return name, lines, exact[0], f"moved to {name}"
    raise error or FaultError(f"{row['file']} is missing and the line is in no other file: {row['line']!r}")


def write_file_list(path, replaced=None, copy=None):
    with open(FILE_LIST) as handle:
        entries = handle.read().split("\n")
    if replaced:
        entries = [copy if entry.split("#")[0].strip() == replaced else entry for entry in entries]
    with open(path, "w") as handle:
        handle.write("\n".join(entries))


def driver_tree(folder, faulty=None):
    """Copy of the files that build and test the driver, with a faulty source in place of its own."""
    tree = os.path.join(folder, "tree")
    if os.path.exists(tree):
        shutil.rmtree(tree)
    for name in DRIVER_TREE:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(tree, name),
                            ignore=shutil.ignore_patterns("__pycache__", "*.pyc", ".pytest_cache"))
        elif os.path.isfile(name):
            os.makedirs(tree, exist_ok=True)
            shutil.copy2(name, os.path.join(tree, name))
        else:
            raise FaultError(f"{name} is missing, the driver cannot be built in a copy")
    if faulty:
        path, text = faulty
        with open(os.path.join(tree, path), "w") as handle:
            handle.write(text)
    return tree


def driver_command(tree, target):
    return ["make", "--no-print-directory", "-C", tree, target]


def driver_tests(log_path):
    """Host tests that passed and that failed in a driver-test log, by function name."""
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    failed = set(re.findall(DRIVER_FAILED, text, re.M))
    passed = set(re.findall(DRIVER_PASSED, text, re.M)) - failed
    return passed, failed


def plant_driver(row, folder, path, lines, result):
    """Build the faulty driver in a copy of the tree and run the host tests, which the row's tests must fail."""
    tree = driver_tree(folder, (path, "\n".join(lines)))
    build_log = os.path.join(folder, "build.log")
    if run_logged(driver_command(tree, "driver-check"), build_log) != 0:
        return result("not built", [f"  the faulty driver does not pass driver-check, see {build_log}: the row "
                                    "must be retired"])
    log_path = folder + ".log"
    status = run_logged(driver_command(tree, DRIVER_CHECK), log_path)
    if status is None:
        return result("undecided", [f"  {DRIVER_CHECK} timed out, see {log_path}"])
    if status == 0:
        return result("ESCAPED", [f"  {DRIVER_CHECK} passed on the faulty copy, see {log_path}"])
    _, failed = driver_tests(log_path)
    if not failed:
        return result("not judged", [f"  {DRIVER_CHECK} failed with status {status} but no host test failed, "
                                     f"see {log_path}"])
    kept = [name for name in row_cases(row) if name not in failed]
    if kept:
        return result("ESCAPED", [f"  {DRIVER_CHECK} failed in {' '.join(sorted(failed))}, but not in "
                                  f"{' '.join(kept)} of the row, see {log_path}"])
    return result("caught", [f"  {DRIVER_CHECK} failed with status {status} in {' '.join(sorted(failed))}"],
                  " ".join(row_cases(row)))


def plant(row, root, args):
    """Plant the row's fault in a copy of its file and run its check on the design with that copy."""
    start = time.monotonic()
    folder = os.path.abspath(os.path.join(root, row["id"]))
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    path, lines, index, how = find_line(row)
    faulty = apply_operator(row["operator"], lines[index], lines, row["fault"])
    if faulty is None:
        raise FaultError(f"{row['id']}: operator {row['operator']} does not apply to {lines[index].strip()!r}")
    original = lines[index]
    lines[index] = faulty
    copy = os.path.join(folder, path)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))

    # A testbench fault takes the faulty copy of the testbench in place of its own
    file_list = os.path.join(folder, "rtl_files.f")
    testbench = None
    if kind_of(path) == "rtl":
        write_file_list(file_list, path, copy)
        lpf = LPF
    elif kind_of(path) == "tb":
        write_file_list(file_list)
        lpf = LPF
        testbench = copy
    else:
        write_file_list(file_list)
        lpf = copy
    cases = row_cases(row)
    every_case = "every unit case" if row["check"] in UNIT_CHECKS else "short, fail-fast"
    report = [f"{row['id']}: {path}:{index + 1} ({how}), cases {' '.join(cases) or every_case}",
              f"  - {original.strip()}", f"  + {faulty.strip()}"]

    def result(verdict, details, caught_by="-"):
        return row["id"], verdict, report + details, caught_by, time.monotonic() - start

    print(f"plant_bugs: {row['id']} planted in {copy}, checking", flush=True)
    if kind_of(path) == "driver":
        return plant_driver(row, folder, path, lines, result)

    if kind_of(path) == "rtl" and not builds(file_list, folder):
        return result("not built", ["  the faulty design does not build, so the row must be retired"])
    tb_run = tb_command(args, cases, file_list, os.path.join(folder, "tb"), testbench=testbench)
    log_path = os.path.join(root, row["id"] + ".log")
    environment = check_environment(args, tb_run)
    unit_out = os.path.join(folder, "unit")
    if row["check"] in UNIT_CHECKS:
        environment = unit_environment(environment, unit_out, os.path.dirname(copy))
    timeout = check_timeout(cases)
    status = run_logged(check_command(row["check"], file_list, lpf), log_path, environment, timeout)
    if status is None:
        return result("undecided", [f"  check timed out after {timeout} s, see {log_path}"])
    if row["check"] in UNIT_CHECKS:
        verdict, details, caught_by = judge_unit(row, status, log_path, unit_out)
        return result(verdict, details, caught_by)
    if status == 0:
        return result("ESCAPED", [f"  check '{row['check']}' passed on the faulty copy, see {log_path}"])
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    failing = re.findall(r"^FAIL (\S+): (.*)$", text, re.M)
    reasons = [line.strip() for line in text.splitlines() if re.search(r"error|fail|mismatch", line, re.I)]
    if failing:
        caught_by = " ".join(name for name, _ in failing)
        reason = f"{failing[0][0]}: {failing[0][1]}"
    elif row["check"] in TB_CHECKS:
        # A testbench check that failed without a failing case did not judge the fault
        reason = reasons[0] if reasons else "no error line in the log"
        return result("not judged", [f"  check '{row['check']}' failed with status {status} but no case failed: "
                                     f"{reason}, see {log_path}"])
    else:
        caught_by = row["check"]
        reason = reasons[0] if reasons else "no error line in the log"
    return result("caught", [f"  check '{row['check']}' failed with status {status}: {reason}"], caught_by)


def remove_row_folder(root, name):
    """Delete a row's copy and build once its verdict is out, keeping the logs of its cases."""
    folder = os.path.join(root, name)
    if not os.path.isdir(folder):
        return
    logs = os.path.join(folder, "tb", "logs")
    if os.path.isdir(logs):
        kept = os.path.join(root, f"{name}-logs")
        shutil.rmtree(kept, ignore_errors=True)
        shutil.move(logs, kept)
    shutil.rmtree(folder)


def table_committed(path):
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", path], capture_output=True).returncode == 0
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode == 0
    return tracked and clean


def baseline(check, cases, root, args, tag):
    """Run a check on the unmodified design, with the testbench cases given."""
    start = time.monotonic()
    name = re.sub(r"\W+", "-", check)
    folder = os.path.abspath(os.path.join(root, f"baseline-{name}{tag}"))
    os.makedirs(folder, exist_ok=True)
    if check == DRIVER_CHECK:
        return driver_baseline(cases, folder, start)
    missing = [] if check in UNIT_CHECKS else sorted(set(cases) - set(case_names()))
    if missing:
        raise FaultError(f"rows of check '{check}' name missing cases: {', '.join(missing)}")

    # Build the unmodified testbench once, as the rows build theirs, and share it
    file_list = os.path.join(folder, "rtl_files.f")
    write_file_list(file_list)
    tb_run = tb_command(args, sorted(cases), file_list, os.path.join(root, f"baseline-{name}", "tb"),
                        fail_fast=False)
    log_path = folder + ".log"
    shown = f", cases {' '.join(sorted(cases))}" if cases else ""
    print(f"plant_bugs: baseline '{check}' on the unmodified design{shown}", flush=True)
    environment = check_environment(args, tb_run)
    unit_out = os.path.join(folder, "unit")
    if check in UNIT_CHECKS:
        environment = unit_environment(environment, unit_out)
    status = run_logged(check_command(check, file_list, LPF), log_path, environment, check_timeout(cases))

    # A unit case that a row names must have run and passed here, or the row cannot be judged by it
    if check in UNIT_CHECKS and status == 0:
        passed, _ = unit_cases(check, log_path, unit_out)
        missing = sorted(set(cases) - passed)
        if missing:
            raise FaultError(f"rows of check '{check}' name cases that did not pass on the unmodified design: "
                             f"{', '.join(missing)}, see {log_path}")
    return status, log_path, time.monotonic() - start


def driver_baseline(tests, folder, start):
    """Host tests on the unmodified driver, every test that a row names among those that pass."""
    print(f"plant_bugs: baseline '{DRIVER_CHECK}' on the unmodified driver", flush=True)
    tree = driver_tree(folder)
    log_path = folder + ".log"
    status = run_logged(driver_command(tree, DRIVER_CHECK), log_path)
    if status == 0:
        passed, _ = driver_tests(log_path)
        missing = sorted(set(tests) - passed)
        if missing:
            raise FaultError(f"rows of check '{DRIVER_CHECK}' name host tests that did not pass on the unmodified "
                             f"driver: {', '.join(missing)}, see {log_path}")
    return (1 if status is None else status), log_path, time.monotonic() - start


def select(rows, args):
    chosen = [row for row in rows if row["status"] in ("active", "missed")]
    if args.only:
        unknown = set(args.only) - {row["id"] for row in chosen}
        if unknown:
            raise FaultError(f"no active or missed row named {', '.join(sorted(unknown))}")
        return [row for row in chosen if row["id"] in args.only]
    return [row for row in chosen if args.run in ("all", row["run"])]


def run(args):
    rows = read_table(args.table)
    chosen = select(rows, args)
    active = [row for row in chosen if row["status"] == "active"]
    print(f"plant_bugs: {len(rows)} rows, {len(chosen)} to run ({len(active)} active, "
          f"{len(chosen) - len(active)} listed misses), run '{args.run}'", flush=True)
    if not args.uncommitted and not table_committed(args.table):
        raise FaultError(f"{args.table} must be committed unchanged before a run")
    if not args.only and args.run in ("ci", "all"):
        if len(active) < MINIMUM_ROWS:
            raise FaultError(f"only {len(active)} active rows, at least {MINIMUM_ROWS} are needed")
        if not any(kind_of(row["file"]) == "lpf" for row in active):
            raise FaultError("no active row plants a bug in the constraints")
    if not chosen:
        raise FaultError(f"no row to run for '{args.run}'")
    if args.ccache:
        print("plant_bugs: Verilator builds through ccache, cache in build/ccache", flush=True)

    # Give each run its own folder, because a CI run and a release run can
    # run at once, and two Verilator builds into one folder corrupt each
    # other's precompiled header
    root = os.path.join("build", "mutants", "only" if args.only else args.run)
    os.makedirs(root, exist_ok=True)

    # Every check must pass on the unmodified design, or it cannot judge a fault.
    # A testbench check runs the cases that its rows name beside the rows, and
    # afterwards every other case that caught a fault.
    start = time.monotonic()
    results = []
    named = {check: sorted({case for row in chosen if row["check"] == check for case in row_cases(row)})
             for check in sorted({row["check"] for row in chosen})}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = [(check, pool.submit(baseline, check, cases, root, args, ""))
                     for check, cases in named.items() if cases or check not in TB_CHECKS]
        ordered = sorted(chosen, key=lambda row: -row_weight(row, args))
        futures = {pool.submit(plant, row, root, args): row for row in ordered}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                identifier, verdict, lines, caught_by, seconds = future.result()
            except FaultError as error:
                identifier, verdict, lines, caught_by, seconds = row["id"], "line lost", [f"{row['id']}: {error}"], \
                    "-", 0.0
            if row["status"] == "missed" and verdict in ("ESCAPED", "caught"):
                verdict = "escaped, listed miss" if verdict == "ESCAPED" else "caught, listed miss"
            results.append((row, verdict, caught_by, seconds))
            print("\n".join(lines), flush=True)
            print(f"plant_bugs: {identifier} {verdict} in {seconds:.0f} s", flush=True)
            if not args.keep:
                remove_row_folder(root, row["id"])
        outcomes = [(check, future.result()) for check, future in baselines]

    for check in sorted(set(named) & TB_CHECKS):
        catching = {case for row, verdict, caught_by, _ in results if row["check"] == check
                    and verdict.startswith("caught") for case in caught_by.split()}
        if catching - set(named[check]):
            outcomes.append((check, baseline(check, sorted(catching - set(named[check])), root, args, "-caught")))

    if not args.keep:
        for name in sorted(os.listdir(root)):
            if name.startswith("baseline-") and os.path.isdir(os.path.join(root, name)):
                remove_row_folder(root, name)

    broken = []
    for check, (status, log_path, seconds) in outcomes:
        print(f"plant_bugs: baseline '{check}' {'passed' if status == 0 else 'FAILED'} in {seconds:.0f} s",
              flush=True)
        if status != 0:
            broken.append(f"check '{check}' does not pass on the unmodified design (status {status}), "
                          f"see {log_path}")

    print("plant_bugs: row, status, verdict, caught by, seconds", flush=True)
    for row, verdict, caught_by, seconds in sorted(results, key=lambda item: item[0]["id"]):
        print(f"  {row['id']}  {row['status']:<7} {verdict:<21} {caught_by:<24} {seconds:5.0f}", flush=True)
    judged = [item for item in results if item[0]["status"] == "active"]
    caught = sum(1 for _, verdict, _, _ in judged if verdict == "caught")
    misses = [item for item in results if item[0]["status"] == "missed"]
    print(f"plant_bugs: {caught} of {len(judged)} planted bugs caught in {time.monotonic() - start:.0f} s",
          flush=True)
    if misses:
        print(f"plant_bugs: {len(misses)} listed misses run, not judged", flush=True)
    for row, verdict, _, _ in misses:
        if verdict == "caught, listed miss":
            print(f"plant_bugs: {row['id']} is listed as a miss but was caught, its row can be made active",
                  flush=True)
    missed_broken = [row["id"] for row, verdict, _, _ in misses if "listed miss" not in verdict]
    if broken:
        raise FaultError("; ".join(broken))
    if missed_broken:
        raise FaultError(f"listed misses {', '.join(missed_broken)} could not be planted or judged")
    return 0 if caught == len(judged) else 1


def main():
    parser = argparse.ArgumentParser(description="Draw and run planted bugs.")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append rows until enough drawn rows are active")
    draw_parser.add_argument("--rtl", type=int, default=4, help="active drawn RTL rows wanted")
    draw_parser.add_argument("--lpf", type=int, default=2, help="active drawn constraint rows wanted")
    draw_parser.add_argument("--seed", default=str(DRAW_SEED))
    draw_parser.add_argument("--files", nargs="+", help="draw RTL lines from these files only")
    run_parser = commands.add_parser("run", help="plant every active and missed row and run its check")
    run_parser.add_argument("--run", choices=["ci", "release", "all"], default="ci",
                            help="rows of the run column to plant")
    run_parser.add_argument("--jobs", type=int, default=3, help="rows and baselines checked side by side")
    run_parser.add_argument("--case-jobs", type=int, default=2, help="testbench cases side by side in each row")
    run_parser.add_argument("--python", default=sys.executable, help="Python for the testbench driver")
    run_parser.add_argument("--no-ccache", dest="ccache", action="store_false",
                            help="build the testbench without ccache")
    run_parser.add_argument("--opt-fast", default="-Og", help="compiler optimization of the testbench model")
    run_parser.add_argument("--build-memory", type=int, default=BUILD_MEMORY_MB,
                            help="address space limit of one testbench build in MB")
    run_parser.add_argument("--keep", action="store_true",
                            help="keep the copies and builds of the rows after their verdicts")
    run_parser.add_argument("--only", nargs="+", help="run these rows only, whatever their run column says")
    run_parser.add_argument("--uncommitted", action="store_true",
                            help="allow a table that differs from the commit, for trying a row")
    for sub in (draw_parser, run_parser):
        sub.add_argument("--table", default=TABLE)
    args = parser.parse_args()
    if args.command == "run" and args.ccache and not shutil.which("ccache"):
        print("plant_bugs: ccache is not installed, the testbench builds run without it", flush=True)
        args.ccache = False
    try:
        return draw(args) if args.command == "draw" else run(args)
    except FaultError as error:
        print(f"plant_bugs: ERROR: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
