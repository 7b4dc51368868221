#!/usr/bin/env python3
"""Planted bugs in copies of the design."""

import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants/table.tsv"
FILE_LIST = "flow/rtl_files.f"
LPF = "constraints/tineola.lpf"
COLUMNS = ["id", "status", "file", "operator", "check", "note", "line"]
STATUSES = ["active", "equivalent", "retired"]
DRAW_SEED = 20261221
CHECKS = {"rtl": "sim", "lpf": "audit-constraints"}
MINIMUM_ROWS = 3
CHECK_TIMEOUT = 1800


class FaultError(Exception):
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


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "rtl"


def is_candidate(path, line):
    stripped = line.strip()
    if not stripped:
        return False
    if kind_of(path) == "lpf":
        return not stripped.startswith("#")
    # Overridable defaults and port lists carry no logic of their own
    return not re.match(r"(//|`|parameter\b|input\b|output\b|inout\b|module\b|import\b)", stripped)


def apply_operator(name, line, lines):
    if name not in OPERATORS:
        raise FaultError(f"unknown operator {name}")
    result = OPERATORS[name][1](line, lines)
    if result is not None and result == line:
        return None
    return result


# Table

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
            if row["status"] not in STATUSES:
                raise FaultError(f"{path}:{number}: status must be one of {', '.join(STATUSES)}")
            if row["operator"] not in OPERATORS:
                raise FaultError(f"{path}:{number}: unknown operator {row['operator']}")
            row["line"] = row["line"].replace("\\t", "\t")
            rows.append(row)
    return rows


def append_rows(path, rows):
    new_file = not os.path.isfile(path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            values = dict(row, line=row["line"].replace("\t", "\\t"))
            handle.write("\t".join(values[column] for column in COLUMNS) + "\n")


def locate(row, lines):
    """Index of the row's line, following a renamed, moved or rewritten line."""
    wanted = row["line"].strip()
    exact = [index for index, line in enumerate(lines) if line.strip() == wanted]
    if exact:
        return exact[0], "exact" if len(exact) == 1 else f"first of {len(exact)} equal lines"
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
        active = sum(1 for row in rows + new_rows if row["status"] == "active" and kind_of(row["file"]) == kind)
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
        print(f"plant_bugs: {len(candidates)} {kind} lines can take a fault, {active} active rows", flush=True)
        while active < targets[kind]:
            if not candidates:
                raise FaultError(f"no {kind} line left to draw from")
            generator = random.Random(f"{args.seed}:{len(rows) + len(new_rows)}")
            path, line, operators = candidates.pop(generator.randrange(len(candidates)))
            operator = generator.choice(operators)
            row = {"id": f"m{len(rows) + len(new_rows) + 1:03d}", "status": "active", "file": path,
                   "operator": operator, "check": CHECKS[kind], "note": "-", "line": line.strip()}
            new_rows.append(row)
            taken.add((path, line.strip()))
            active += 1
            print(f"plant_bugs: drew {row['id']} {operator} in {path}: {line.strip()}", flush=True)
    append_rows(args.table, new_rows)
    print(f"plant_bugs: {len(new_rows)} rows added to {args.table}", flush=True)
    return 0


# Run

def repository_files():
    result = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError(f"git ls-files failed: {result.stderr.strip()}")
    return [name for name in result.stdout.split("\0") if name and not name.startswith("build/")]


def copy_repository(files, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in files:
        if not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run_logged(command, folder, log_name):
    log_path = os.path.join(os.path.dirname(folder), log_name)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=CHECK_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return None, log_path
    return status, log_path


def check_command(check, case):
    command = ["make", "--no-print-directory"] + check.split()
    if check.split()[0] == "sim-one" and case:
        command.append(f"CASE={case}")
    return command


def builds(folder):
    primitives = os.path.join("build", "primitives.v")
    command = ["bash", "-c", f"python3 scripts/primitives.py {FILE_LIST} {primitives} && "
               f"verilator --lint-only -Wno-fatal --top-module tineola_top -v {primitives} -f {FILE_LIST}"]
    status, _ = run_logged(command, folder, os.path.basename(folder) + "-build.log")
    return status == 0


def find_line(row, folder):
    """File and index of the row's line in a copy, also when the line moved to another file."""
    path = os.path.join(folder, row["file"])
    error = None
    if os.path.isfile(path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        try:
            index, how = locate(row, lines)
            return path, lines, index, how
        except FaultError as problem:
            error = problem
    for name in [name for name in source_files(None) if kind_of(name) == kind_of(row["file"])]:
        other = os.path.join(folder, name)
        if name == row["file"] or not os.path.isfile(other):
            continue
        with open(other) as handle:
            lines = handle.read().split("\n")
        exact = [index for index, line in enumerate(lines) if line.strip() == row["line"].strip()]
        if exact:
            return other, lines, exact[0], f"moved to {name}"
    raise error or FaultError(f"{row['file']} is missing and the line is in no other file: {row['line']!r}")


def plant(row, files, root, case):
    folder = os.path.join(root, row["id"])
    copy_repository(files, folder)
    path, lines, index, how = find_line(row, folder)
    faulty = apply_operator(row["operator"], lines[index], lines)
    if faulty is None:
        raise FaultError(f"{row['id']}: operator {row['operator']} does not apply to {lines[index].strip()!r}")
    original = lines[index]
    lines[index] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    report = [f"{row['id']}: {os.path.relpath(path, folder)}:{index + 1} ({how})", f"  - {original.strip()}",
              f"  + {faulty.strip()}"]

    if kind_of(row["file"]) == "rtl" and not builds(folder):
        return row["id"], "not built", report + ["  the faulty design does not build, so the row must be retired"]
    status, log_path = run_logged(check_command(row["check"], case), folder, row["id"] + ".log")
    if status is None:
        return row["id"], "undecided", report + [f"  check timed out after {CHECK_TIMEOUT} s, see {log_path}"]
    if status == 0:
        return row["id"], "ESCAPED", report + [f"  check '{row['check']}' passed on the faulty copy, see {log_path}"]
    with open(log_path, errors="replace") as handle:
        reasons = [line.strip() for line in handle if re.search(r"error|fail|mismatch", line, re.I)]
    reason = reasons[0] if reasons else "no error line in the log"
    return row["id"], "caught", report + [f"  check '{row['check']}' failed with status {status}: {reason}"]


def table_committed(path):
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", path], capture_output=True).returncode == 0
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode == 0
    return tracked and clean


def run(args):
    rows = read_table(args.table)
    active = [row for row in rows if row["status"] == "active"]
    if args.only:
        active = [row for row in active if row["id"] in args.only]
    print(f"plant_bugs: {len(rows)} rows, {len(active)} active", flush=True)
    if not args.uncommitted and not table_committed(args.table):
        raise FaultError(f"{args.table} must be committed unchanged before a run")
    if not args.only:
        if len(active) < MINIMUM_ROWS:
            raise FaultError(f"only {len(active)} active rows, at least {MINIMUM_ROWS} are needed")
        if not any(kind_of(row["file"]) == "lpf" for row in active):
            raise FaultError("no active row plants a bug in the constraints")

    files = repository_files()
    root = os.path.join("build", "mutants")
    os.makedirs(root, exist_ok=True)

    # Every check must pass on an unmodified copy, or it cannot judge a fault
    def baseline(check):
        folder = os.path.join(root, "baseline-" + re.sub(r"\W+", "-", check))
        copy_repository(files, folder)
        print(f"plant_bugs: baseline '{check}' on the unmodified design", flush=True)
        return run_logged(check_command(check, args.case), folder, os.path.basename(folder) + ".log")

    # Plant each fault in its own copy, beside the baselines
    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {check: pool.submit(baseline, check) for check in sorted({row["check"] for row in active})}
        futures = {pool.submit(plant, row, files, root, args.case): row for row in active}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                identifier, verdict, lines = future.result()
            except FaultError as error:
                identifier, verdict, lines = row["id"], "line lost", [f"{row['id']}: {error}"]
            results.append((identifier, verdict))
            print("\n".join(lines), flush=True)
            print(f"plant_bugs: {identifier} {verdict}", flush=True)
        broken = []
        for check, future in baselines.items():
            status, log_path = future.result()
            if status != 0:
                broken.append(f"check '{check}' does not pass on the unmodified design (status {status}), "
                              f"see {log_path}")

    caught = sum(1 for _, verdict in results if verdict == "caught")
    print(f"plant_bugs: {caught} of {len(results)} planted bugs caught in {time.monotonic() - start:.0f} s",
          flush=True)
    if broken:
        raise FaultError("; ".join(broken))
    return 0 if caught == len(results) and results else 1


def main():
    parser = argparse.ArgumentParser(description="Draw and run planted bugs.")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append rows until enough are active")
    draw_parser.add_argument("--rtl", type=int, default=4, help="active RTL rows wanted")
    draw_parser.add_argument("--lpf", type=int, default=2, help="active constraint rows wanted")
    draw_parser.add_argument("--seed", default=str(DRAW_SEED))
    draw_parser.add_argument("--files", nargs="+", help="draw RTL lines from these files only")
    run_parser = commands.add_parser("run", help="plant every active row and run its check")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--case", default="", help="testbench case for sim-one checks")
    run_parser.add_argument("--only", nargs="+", help="run these rows only")
    run_parser.add_argument("--uncommitted", action="store_true",
                            help="allow a table that differs from the commit, for trying a draw")
    for sub in (draw_parser, run_parser):
        sub.add_argument("--table", default=TABLE)
    args = parser.parse_args()
    try:
        return draw(args) if args.command == "draw" else run(args)
    except FaultError as error:
        print(f"plant_bugs: ERROR: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
