#!/usr/bin/env python3
"""Build the top-level testbench once and run the test cases against it."""

import argparse
import concurrent.futures
import fcntl
import hashlib
import os
import resource
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "tb"

MAX_LINES = 131072
MAX_BEATS = 262144
MAX_FRAMES = 16384
MAX_ITEMS = 4096
MAX_FRAME_BEATS = 2048

RESETS = {"pin": 0, "core": 1, "out": 2, "link0": 3, "link1": 4, "link2": 5, "link3": 6}
RESETS.update({f"lane{lane}": 7 + lane for lane in range(16)})
ACTIONS = {"write": 1, "read": 2, "reset": 3, "access": 4, "snapshot": 5, "tick_pin": 6,
           "release": 7, "read_in_reset": 8, "write_in_reset": 9, "cut_write": 10, "cut_read": 11,
           "irq_n": 12}
ARITY = {"write": 2, "read": 3, "reset": 1, "access": 3, "snapshot": 0, "tick_pin": 0, "release": 1,
         "read_in_reset": 1, "write_in_reset": 2, "cut_write": 3, "cut_read": 2, "irq_n": 1}


# driver procedures of the driver record: number, argument count
PROCEDURES = {"arm": (5, 0), "wait_committed": (6, 3), "service_interrupt": (7, 6),
              "set_lane_control": (8, 4), "set_disable_mask": (9, 1), "change_mode": (10, 3),
              "compare_check_words": (11, 3), "read_counters": (12, 1), "snapshot_capture": (13, 2),
              "snapshot_read": (14, 1), "recover": (15, 6), "set_targets": (4, 3)}
RECORD_FIELDS = 9


class CaseError(Exception):
    pass


# set after the first failure with --fail-fast, to stop the cases still running
STOP = threading.Event()


def number(text, where):
    try:
        if text.lower().lstrip("-").startswith("0x"):
            return int(text, 16)
        return int(text, 10)
    except ValueError:
        raise CaseError(f"{where}: '{text}' is not a number") from None


def hex_mask(text, where):
    try:
        return int(text, 16)
    except ValueError:
        raise CaseError(f"{where}: '{text}' is not a hex mask") from None


def content_lines(path):
    """Yield (line number, fields) of a case file, without comments and blanks."""
    if not path.is_file():
        raise CaseError(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CaseError(f"{path.name}: first line must name its generator")
    for number_, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if fields:
            yield number_, fields


def check_range(value, low, high, where, what):
    if not low <= value <= high:
        raise CaseError(f"{where}: {what} {value} outside {low}..{high}")


def parse_case(folder):
    """Read case.txt into records for the testbench, rejecting anything unknown."""
    settings = {"frame_length": None, "symbols": None, "drain_us": None}
    optional = {"spi_half_ns": (14, 31, 1000), "snapshot_words": (15, 2, 512)}
    records = []
    actions = []
    stops = []
    training = {}
    windows = {}
    procedures = []
    for line, fields in content_lines(folder / "case.txt"):
        where = f"case.txt:{line}"
        key, args = fields[0], fields[1:]

        def expect(count):
            if len(args) != count:
                raise CaseError(f"{where}: {key} takes {count} values, got {len(args)}")

        if key in settings:
            expect(1)
            settings[key] = number(args[0], where)
        elif key in optional:
            expect(1)
            record, low, high = optional[key]
            value = number(args[0], where)
            check_range(value, low, high, where, key)
            records.append((record, value))
        elif key == "ppm":
            expect(2)
            sc, value = number(args[0], where), number(args[1], where)
            check_range(sc, 0, 3, where, "subcarrier")
            check_range(value, -200, 200, where, "ppm")
            records.append((3, sc, value))
        elif key == "bit_offset":
            expect(2)
            lane, value = number(args[0], where), number(args[1], where)
            check_range(lane, 0, 15, where, "lane")
            check_range(value, 0, 3, where, "bit offset")
            records.append((4, lane, value))
        elif key in ("lane_skew_ps", "jitter_ps"):
            expect(2)
            lane, value = number(args[0], where), number(args[1], where)
            check_range(lane, 0, 15, where, "lane")
            if key == "lane_skew_ps":
                check_range(value, -4000, 4000, where, "lane skew")
                records.append((16, lane, value))
            else:
                check_range(value, 0, 1800, where, "jitter zone")
                records.append((18, lane, value))
        elif key == "duty_ps":
            expect(2)
            sc, value = number(args[0], where), number(args[1], where)
            check_range(sc, 0, 3, where, "subcarrier")
            check_range(value, -900, 900, where, "duty offset")
            records.append((17, sc, value))
        elif key == "jitter_seed":
            expect(1)
            value = number(args[0], where)
            check_range(value, 0, 2**31 - 1, where, "jitter seed")
            records.append((19, value))
        elif key == "repeat":
            expect(2)
            if "repeat" in training:
                raise CaseError(f"{where}: a second repeat line")
            training["repeat"] = (number(args[0], where), number(args[1], where), where)
        elif key == "train":
            expect(2)
            if "train" in training:
                raise CaseError(f"{where}: a second train line")
            mask, at_ns = hex_mask(args[0], where), number(args[1], where)
            check_range(mask, 1, 0xFFFF, where, "lane mask")
            check_range(at_ns, 0, 10**9, where, "time")
            training["train"] = (mask, at_ns)
            procedures.append((at_ns, (20, mask, at_ns)))
        elif key == "scan":
            expect(4)
            if "scan" in training:
                raise CaseError(f"{where}: a second scan line")
            mask = hex_mask(args[0], where)
            low, high, at_ns = (number(v, where) for v in args[1:])
            check_range(mask, 1, 0xFFFF, where, "lane mask")
            check_range(low, -128, 127, where, "scan low end")
            check_range(high, low, 127, where, "scan high end")
            check_range(at_ns, 0, 10**9, where, "time")
            training["scan"] = (mask, at_ns)
            procedures.append((at_ns, (26, mask, low, high, at_ns)))
        elif key == "trained_rule":
            expect(2)
            lane, rule = (number(v, where) for v in args)
            check_range(lane, 0, 15, where, "lane")
            check_range(rule, 0, 2, where, "rule")
            training.setdefault("rules", []).append((lane, where))
            records.append((24, lane, rule))
        elif key == "voided_min":
            expect(2)
            lane, count = (number(v, where) for v in args)
            check_range(lane, 0, 15, where, "lane")
            check_range(count, 0, 10000, where, "voided readings")
            training.setdefault("rules", []).append((lane, where))
            records.append((25, lane, count))
        elif key == "scan_zone":
            expect(5)
            lane, *limits = (number(v, where) for v in args)
            check_range(lane, 0, 15, where, "lane")
            for value in limits:
                check_range(value, -128, 127, where, "zone tap")
            training.setdefault("zones", []).append((lane, where))
            records.append((27, lane, *limits))
        elif key == "driver":
            if len(args) < 2:
                raise CaseError(f"{where}: driver needs a procedure and a time")
            name, at_ns = args[0], number(args[1], where)
            values = args[2:]
            if name == "power_up":
                if at_ns != 0 or len(values) != 1:
                    raise CaseError(f"{where}: power_up runs at 0 in place of the setup and takes a time-out")
                if "power_up" in training:
                    raise CaseError(f"{where}: a second power_up")
                training["power_up"] = True
                records.append((31, number(values[0], where)))
                continue
            if name not in PROCEDURES:
                raise CaseError(f"{where}: unknown driver procedure '{name}'")
            code, count = PROCEDURES[name]
            if len(values) != count:
                raise CaseError(f"{where}: driver {name} takes {count} values, got {len(values)}")
            check_range(at_ns, 0, 10**9, where, "time")
            procedures.append((at_ns, (28, code, at_ns, *(number(v, where) for v in values))))
        elif key == "counter":
            expect(4)
            if not procedures or procedures[-1][1][:2] != (28, PROCEDURES["read_counters"][0]):
                raise CaseError(f"{where}: counter must follow a driver read_counters line")
            lane, index, low, high = (number(v, where) for v in args)
            check_range(lane, 0, 15, where, "lane")
            check_range(index, 0, 10, where, "counter index")
            check_range(high, low, 2**32 - 1, where, "counter high end")
            procedures[-1] = (procedures[-1][0], procedures[-1][1], *procedures[-1][2:], (29, lane, index, low, high))
        elif key == "release_only":
            expect(0)
        elif key == "counter_checks":
            expect(1)
            if not procedures or procedures[-1][1][:2] != (28, PROCEDURES["read_counters"][0]):
                raise CaseError(f"{where}: counter_checks must follow a driver read_counters line")
            mask = hex_mask(args[0], where)
            check_range(mask, 1, 0xFFFF, where, "lane mask")
            procedures[-1] = (procedures[-1][0], procedures[-1][1], *procedures[-1][2:], (33, mask))
        elif key == "driver_write":
            expect(4)
            address, value, earliest, latest = (number(v, where) for v in args)
            check_range(address, 0, 0xFFFF, where, "address")
            check_range(value, 0, 2**32 - 1, where, "value")
            check_range(earliest, 0, 10**9, where, "time")
            check_range(latest, earliest, 10**9, where, "latest landing")
            records.append((32, address, value, earliest, latest))
        elif key == "disturb":
            expect(2)
            mask, at_ns = hex_mask(args[0], where), number(args[1], where)
            check_range(mask, 1, 0xF, where, "subcarrier mask")
            check_range(at_ns, 0, 10**9, where, "time")
            records.append((30, mask, at_ns))
        elif key == "trained_window":
            expect(3)
            lane, low, high = (number(v, where) for v in args)
            check_range(lane, 0, 15, where, "lane")
            check_range(low, -128, 127, where, "window low end")
            check_range(high, low, 127, where, "window high end")
            if lane in windows:
                raise CaseError(f"{where}: a second window for lane {lane}")
            windows[lane] = where
            records.append((21, lane, low, high))
        elif key in ("check_after_training", "check_after_procedures"):
            expect(1)
            frames = number(args[0], where)
            check_range(frames, 1, 100000, where, "frames")
            training["check"] = frames
            records.append((22, frames))
        elif key == "setup":
            expect(2)
            records.append((6, number(args[0], where), number(args[1], where) & 0xFFFFFFFF))
        elif key == "at":
            if len(args) < 2:
                raise CaseError(f"{where}: at needs a time and an action")
            at_ns = number(args[0], where)
            kind, rest = args[1], args[2:]
            if kind not in ARITY:
                raise CaseError(f"{where}: unknown action '{kind}'")
            if len(rest) != ARITY[kind]:
                raise CaseError(f"{where}: {kind} takes {ARITY[kind]} values, got {len(rest)}")
            if kind in ("reset", "release"):
                if rest[0] not in RESETS:
                    raise CaseError(f"{where}: unknown reset '{rest[0]}'")
                if kind == "release" and RESETS[rest[0]] < RESETS["out"]:
                    raise CaseError(f"{where}: a {rest[0]} reset has no release")
                values = [RESETS[rest[0]]]
            else:
                values = [number(v, where) & 0xFFFFFFFF for v in rest]
            if kind == "cut_write":
                check_range(values[2], 1, 47, where, "clocks of a cut write")
            elif kind == "cut_read":
                check_range(values[1], 1, 55, where, "clocks of a cut read")
            elif kind == "irq_n":
                check_range(values[0], 0, 1, where, "irq_n level")
            check_range(at_ns, 0, 10**9, where, "time")
            actions.append((at_ns, ACTIONS[kind], values, where))
        elif key == "clock_stop":
            expect(3)
            sc, index, length = (number(v, where) for v in args)
            check_range(sc, 0, 3, where, "subcarrier")
            if index < 0 or length < 1:
                raise CaseError(f"{where}: clock_stop needs index >= 0 and n >= 1")
            stops.append((sc, index, length))
        elif key == "check_pairs":
            expect(1)
            records.append((9, hex_mask(args[0], where) & 0xFFFF))
        elif key == "check_snapshot":
            expect(1)
            records.append((10, hex_mask(args[0], where) & 0xF))
        elif key == "end_read":
            expect(3)
            records.append((11, *(number(v, where) & 0xFFFFFFFF for v in args)))
        else:
            raise CaseError(f"{where}: unknown setting '{key}'")

    for key, value in settings.items():
        if value is None:
            raise CaseError(f"case.txt: {key} is missing")
    symbols = settings["symbols"]
    check_range(symbols, 1, MAX_LINES, "case.txt", "symbols")

    # a repeated stream counts its lines on, up to the end of the run
    lines = symbols
    if "repeat" in training:
        line, run_us, where = training["repeat"]
        check_range(line, 0, symbols - 1, where, "first repeated line")
        if run_us * 125 <= symbols:
            raise CaseError(f"{where}: the run of {run_us} us ends before the last line")
        lines = run_us * 126
        records.append((23, line, run_us))
    for sc, index, length in stops:
        if index + length > lines:
            raise CaseError(f"case.txt: clock_stop {sc} {index} {length} runs past the last line")
    mask = training.get("train", (0, 0))[0]
    for lane, where in windows.items():
        if not mask >> lane & 1:
            raise CaseError(f"{where}: lane {lane} is not in the train mask")
    for lane, where in training.get("rules", []):
        if not mask >> lane & 1:
            raise CaseError(f"{where}: lane {lane} is not in the train mask")
    scan = training.get("scan", (0, 0))[0]
    for lane, where in training.get("zones", []):
        if not scan >> lane & 1:
            raise CaseError(f"{where}: lane {lane} is not in the scan mask")
    if "train" in training and "scan" in training:
        raise CaseError("case.txt: a case has a train line or a scan line, not both")
    if "check" in training and not procedures:
        raise CaseError("case.txt: judging after the procedures needs a train, scan or driver line")

    # procedures run in time order, each with its counter lines
    procedures.sort(key=lambda item: item[0])
    for _, record, *counters in procedures:
        records.append(record)
        records.extend(counters)

    # the stable sort keeps an access behind the reset it follows
    actions.sort(key=lambda action: action[0])
    check_resets(actions)
    actions = [(at_ns, kind, values) for at_ns, kind, values, _ in actions]
    if max(len(actions), len(records), len(stops)) > MAX_ITEMS:
        raise CaseError("case.txt: too many lines")
    out = [(1, symbols), (2, settings["frame_length"]), (5, settings["drain_us"])]
    out += records
    out += [(7, at_ns, kind, *values) for at_ns, kind, values in actions]
    out += [(8, *stop) for stop in sorted(stops)]
    return settings, out


def check_resets(actions):
    """Pair every release with the reset before it, which is then held, marked in its second value."""
    held = set()
    previous = None
    for index, (at_ns, kind, values, where) in enumerate(actions):
        if kind == ACTIONS["reset"]:
            later = [item for item in actions[index + 1:]
                     if item[1] in (ACTIONS["reset"], ACTIONS["release"]) and item[2][0] == values[0]]
            if later and later[0][1] == ACTIONS["release"]:
                held.add(values[0])
                values.append(1)
        elif kind == ACTIONS["release"]:
            if values[0] not in held:
                raise CaseError(f"{where}: release without a reset before it")
            held.remove(values[0])
        elif kind in (ACTIONS["read_in_reset"], ACTIONS["write_in_reset"]):
            if (previous is None or previous[1] != ACTIONS["reset"] or previous[0] != at_ns
                    or previous[2][0] not in (RESETS["pin"], RESETS["core"])):
                raise CaseError(f"{where}: a transfer in reset must follow a pin or core reset at the "
                                "same time")
        elif kind == ACTIONS["access"]:
            if previous is None or previous[1] not in (ACTIONS["reset"], ACTIONS["release"], ACTIONS["write"]) \
                    or previous[0] != at_ns:
                raise CaseError(f"{where}: access must follow a reset, release or write at the same time")
        previous = (at_ns, kind, values)


def parse_stream(path, symbols):
    words = []
    for line, fields in content_lines(path):
        if len(fields) != 1 or not re.fullmatch(r"[0-9a-fA-F]{4}", fields[0]):
            raise CaseError(f"{path.name}:{line}: expected 4 hex digits")
        words.append(fields[0].lower())
    if len(words) != symbols:
        raise CaseError(f"{path.name}: {len(words)} lines, case.txt says {symbols}")
    return words


def parse_expected(path):
    frames = []
    beats_left = 0
    for line, fields in content_lines(path):
        where = f"{path.name}:{line}"
        if beats_left:
            if len(fields) != 1 or not re.fullmatch(r"[0-9a-fA-F]{16}", fields[0]):
                raise CaseError(f"{where}: expected a beat of 16 hex digits")
            frames[-1][4].append(fields[0].lower())
            beats_left -= 1
            continue
        if len(fields) != 5 or fields[0] != "frame" or fields[4] not in ("full", "cut"):
            raise CaseError(f"{where}: expected 'frame <mfc> <beats> <err> <full|cut>'")
        mfc, beats, err = (number(v, where) for v in fields[1:4])
        check_range(beats, 1, MAX_FRAME_BEATS, where, "beats")
        check_range(err, 0, 1, where, "err")
        frames.append((mfc & 0xFF, beats, err, fields[4] == "cut", []))
        beats_left = beats
    if beats_left:
        raise CaseError(f"{path.name}: last frame is missing {beats_left} beats")
    return frames


SHORT_LIMIT = 4096


def case_size(folder):
    """Frame length, symbols and snapshot read-back of a case, from its case.txt."""
    values = {}
    reads_snapshot = False
    run_symbols = 0
    for line, fields in content_lines(folder / "case.txt"):
        if fields[0] in ("frame_length", "symbols") and len(fields) == 2:
            values[fields[0]] = number(fields[1], f"{folder.name}/case.txt:{line}")
        if fields[0] == "repeat" and len(fields) == 3:
            run_symbols = number(fields[2], f"{folder.name}/case.txt:{line}") * 125
        reads_snapshot |= fields[0] == "check_snapshot"
    if set(values) != {"frame_length", "symbols"}:
        raise CaseError(f"{folder.name}/case.txt: frame_length or symbols missing")
    return values["frame_length"], max(values["symbols"], run_symbols), int(reads_snapshot)


def prepare_case(folder, target):
    """Convert one case folder into the plain files that tb_top reads."""
    settings, records = parse_case(folder)
    target.mkdir(parents=True, exist_ok=True)
    for sc in range(4):
        words = parse_stream(folder / f"sc{sc}.hex", settings["symbols"])
        (target / f"stream_sc{sc}.mem").write_text("\n".join(words) + "\n")

    frame_rows = []
    beat_rows = []
    for sc in range(4):
        frames = parse_expected(folder / f"expected_sc{sc}.txt")
        records.append((12, sc, len(frame_rows), len(frames)))
        for mfc, beats, err, cut, data in frames:
            word = len(beat_rows) | beats << 32 | mfc << 48 | err << 56 | int(cut) << 57
            frame_rows.append(f"{word:016x}")
            beat_rows += data
    if len(frame_rows) > MAX_FRAMES or len(beat_rows) > MAX_BEATS:
        raise CaseError("expected frames exceed the testbench limits")
    records.append((13, len(beat_rows)))
    records.append((99,))

    (target / "frames.mem").write_text("\n".join(frame_rows) + "\n")
    (target / "beats.mem").write_text("\n".join(beat_rows) + "\n")
    with open(target / "tb.txt", "w") as handle:
        for record in records:
            fields = list(record) + [0] * (RECORD_FIELDS - len(record))
            handle.write(" ".join(str(field) for field in fields) + "\n")
    return settings


FILE_LIST = ROOT / "flow" / "rtl_files.f"
TESTBENCH = ROOT / "tb" / "tb_top.sv"
DRIVER = ROOT / "sw" / "tineola_driver.c"
BRIDGE = ROOT / "tb" / "driver_bridge.cpp"


def driver_options():
    """Verilator options and sources that build the host driver and its bridge into the testbench."""
    for path in (DRIVER, BRIDGE):
        if not path.is_file():
            raise SystemExit(f"missing {path}, the testbench runs the host driver")
    include = f"-I{ROOT / 'sw'} -I{DRIVER.parent}"
    return ["-DTB_DRIVER", "-CFLAGS", include], [DRIVER, BRIDGE]


def sources(listing=None):
    """Primitive models, the design's own file list, then the testbench."""
    listing = listing or FILE_LIST
    if not listing.is_file():
        raise SystemExit(f"missing {listing}")
    files = sorted((ROOT / "tb" / "ecp5").glob("*.v"))
    for line in listing.read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name:
            path = Path(name) if Path(name).is_absolute() else ROOT / name
            if not path.is_file():
                raise SystemExit(f"{listing.name} names a missing file {name}")
            files.append(path)
    files.append(TESTBENCH)
    return files


def memory_limit():
    """Address space limit of a build from TB_BUILD_MEMORY_MB, or none."""
    text = os.environ.get("TB_BUILD_MEMORY_MB", "")
    if not text:
        return None
    if not text.isdigit() or int(text) < 1:
        raise SystemExit(f"build: TB_BUILD_MEMORY_MB must be a number of MB, not '{text}'")
    limit = int(text) << 20

    def apply():
        resource.setrlimit(resource.RLIMIT_AS, (limit, limit))
    return apply


def tool(command, log_path):
    """Run a build tool with its output in a log, stopping on any failure."""
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, preexec_fn=memory_limit())
    except FileNotFoundError:
        raise SystemExit(f"build: {command[0]} is not installed") from None
    if result.returncode != 0:
        print(log_path.read_text()[-4000:])
        raise SystemExit(f"build: {command[0]} failed, log in {log_path}")


def build_verilator(jobs):
    folder = BUILD / "verilator"
    binary = folder / "tb_top"
    command = ["verilator", "--binary", "--timing", "--top-module", "tb_top",
               "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(folder), "-o", "tb_top", "-j", str(jobs),
               "-I" + str(ROOT / "rtl")]
    options, driver = driver_options()
    command += options + [str(path) for path in sources() + driver]
    folder.mkdir(parents=True, exist_ok=True)

    # Hold the folder for the whole build. Two builds into one folder rewrite
    # the precompiled header under each other, and the compiler then grows
    # without bound, so a second build waits and reuses the first.
    with open(folder / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)

        # Skip the build when the command and every source are as last built
        digest = hashlib.sha256("\0".join(command).encode())
        for path in sources() + driver + sorted((ROOT / "sw").glob("*.h")):
            digest.update(path.read_bytes())
        stamp = folder / "sources.sha256"
        if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
            print("build: verilator, sources unchanged, using", binary, flush=True)
            return [str(binary)]

        print("build: verilator, log in", folder / "build.log", flush=True)
        stamp.unlink(missing_ok=True)
        tool(command, folder / "build.log")
        stamp.write_text(digest.hexdigest())
    return [str(binary)]


def rtl_sources():
    models = ROOT / "tb"
    return [path for path in sources() if models not in path.parents]


def build_icarus():
    """Elaborate the design in yosys to plain Verilog, then build it in Icarus.

    Icarus does not parse every SystemVerilog construct of the RTL, so the
    four-state run simulates the yosys elaboration, with its hierarchy kept so
    that Icarus builds it in seconds, and the same primitive models.
    read_slang defines SYNTHESIS, as the synthesis flow does.
    """
    folder = BUILD / "icarus"
    folder.mkdir(parents=True, exist_ok=True)
    primitives = folder / "primitives.v"
    tool([sys.executable, str(ROOT / "scripts" / "primitives.py"), str(FILE_LIST), str(primitives)],
         folder / "primitives.log")
    netlist = folder / "tineola_elaborated.v"
    script = folder / "elaborate.ys"
    rtl = " ".join(str(path) for path in rtl_sources())
    script.write_text(f"read_slang --keep-hierarchy {primitives} --top tineola_top {rtl}\n"
                      "hierarchy -top tineola_top\n"
                      "proc\n"
                      "bwmuxmap\n"
                      "opt_clean\n"
                      f"write_verilog -noattr {netlist}\n")
    print("build: yosys elaboration, log in", folder / "yosys.log", flush=True)
    tool(["yosys", "-q", "-l", str(folder / "yosys.log"), str(script)], folder / "yosys.out")

    image = folder / "tb_top.vvp"
    command = ["iverilog", "-g2012", "-DTB_NO_DELAY_PROBE", "-s", "tb_top", "-o", str(image)]
    command += [str(path) for path in sorted((ROOT / "tb" / "ecp5").glob("*.v"))]
    command += [str(netlist), str(ROOT / "rtl" / "tineola_pkg.sv"), str(ROOT / "rtl" / "tineola_regs_pkg.sv"),
                str(TESTBENCH)]
    print("build: icarus, log in", folder / "build.log", flush=True)
    tool(command, folder / "build.log")
    return ["vvp", "-n", str(image)]


def run_case(name, folder, simulator, extra, timeout, tag=""):
    """Run one case and return (name, passed, summary)."""
    target = BUILD / "cases" / name
    log_path = BUILD / "logs" / f"{name}{tag}.log"
    log_path.parent.mkdir(parents=True, exist_ok=True)
    try:
        prepare_case(folder, target)
    except CaseError as error:
        log_path.write_text(f"case error: {error}\n")
        return name, False, f"case error: {error}"

    # A repeated stream runs for milliseconds, at 3 to 20 us a second
    timeout = max(timeout, case_size(folder)[1] // 375)
    command = simulator + [f"+case={target}"] + extra
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=target)
        while True:
            try:
                code = process.wait(timeout=1)
                break
            except subprocess.TimeoutExpired:
                pass
            if STOP.is_set():
                process.kill()
                process.wait()
                return name, None, "stopped after an earlier failure"
            if time.monotonic() - started > timeout:
                process.kill()
                process.wait()
                return name, False, f"time-out after {timeout} s, log {log_path}"
    wall = time.monotonic() - started

    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    verdict = re.search(r"TB RESULT (PASS|FAIL).* at ([0-9.]+) us", text)
    rate = ""
    if verdict:
        simulated = float(verdict.group(2))
        rate = f", {simulated:.0f} us simulated in {wall:.0f} s ({simulated / wall:.1f} us/s)"
    if code == 0 and verdict and verdict.group(1) == "PASS" and not errors:
        return name, True, f"{wall:.0f} s{rate}"
    reason = errors[0] if errors else (f"no result line, exit code {code}" if not verdict
                                       else f"exit code {code}")
    return name, False, f"{reason}{rate}, log {log_path}"


def is_training(folder):
    """A case that runs the eye training or a tap scan, which take about an hour of wall time, or
    another case too long for CI, marked release_only."""
    text = (folder / "case.txt").read_text() if (folder / "case.txt").is_file() else ""
    return re.search(r"^(train\s|scan\s|release_only\b)", text, re.M) is not None


def case_folders(training):
    """Every case folder, with or without the training cases."""
    if not CASES.is_dir():
        return []
    folders = [(p.name, p) for p in sorted(CASES.iterdir()) if p.is_dir() and p.name not in ("audit", "regmap")]
    if training == "only":
        return [(name, folder) for name, folder in folders if is_training(folder)]
    if training == "without":
        left_out = [name for name, folder in folders if is_training(folder)]
        if left_out:
            print(f"training cases left out, run them with --training: {', '.join(left_out)}", flush=True)
        return [(name, folder) for name, folder in folders if not is_training(folder)]
    return folders


def main():
    global BUILD, FILE_LIST, TESTBENCH, DRIVER
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*",
                        help="case names under tests/cases, or case folders (default: every case)")
    parser.add_argument("--jobs", type=int, default=min(6, os.cpu_count() or 1),
                        help="cases run side by side, at most 6")
    parser.add_argument("--timeout", type=int, default=900, help="wall seconds per case")
    parser.add_argument("--four-state", action="store_true",
                        help="run the start-up of the cases in Icarus instead")
    parser.add_argument("--stop-us", type=int, default=60,
                        help="microseconds after the link clocks start for --four-state")
    parser.add_argument("--testbench", type=Path, default=TESTBENCH,
                        help="top-level testbench source, a planted copy in place of tb/tb_top.sv")
    parser.add_argument("--file-list", type=Path, default=FILE_LIST,
                        help="RTL file list, for example a copy with a planted bug")
    parser.add_argument("--driver", type=Path, default=DRIVER,
                        help="host driver source, a planted copy in place of sw/tineola_driver.c")
    parser.add_argument("--build", type=Path, default=BUILD, help="build and log folder")
    parser.add_argument("--fail-fast", action="store_true",
                        help="start no more cases after the first failure")
    parser.add_argument("--short", action="store_true",
                        help="leave out the cases of whole 4,096 and 6,144-symbol frames")
    parser.add_argument("--training", choices=("without", "only", "with"), default="without",
                        help="the cases that run the eye training: left out (default), alone, or with the others")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for the simulator, for example snapshot_samples=512")
    args = parser.parse_args()
    BUILD = args.build.resolve()
    FILE_LIST = args.file_list.resolve()
    TESTBENCH = args.testbench.resolve()
    DRIVER = args.driver.resolve()
    if not TESTBENCH.is_file():
        raise SystemExit(f"missing testbench {TESTBENCH}")

    if args.cases:
        selected = []
        for item in args.cases:
            path = Path(item)
            folder = path if path.is_dir() else CASES / item
            selected.append((folder.name, folder))
    else:
        selected = case_folders(args.training)
    if not selected:
        print("no test cases found in", CASES)
        print("0 passed, 1 failed")
        return 1
    missing = [name for name, folder in selected if not folder.is_dir()]
    if missing:
        print("missing case folders:", ", ".join(missing))
        print(f"0 passed, {len(selected)} failed")
        return 1

    # Start the longest cases first, so that they do not finish last alone. A
    # case that reads the snapshot memories back over SPI runs longest.
    try:
        sizes = {name: case_size(folder) for name, folder in selected}
    except CaseError as error:
        print(error)
        print(f"0 passed, {len(selected)} failed")
        return 1
    if args.short:
        left_out = [name for name, _ in selected if sizes[name][0] >= SHORT_LIMIT]
        selected = [(name, folder) for name, folder in selected if sizes[name][0] < SHORT_LIMIT]
        print(f"short cases only, {len(left_out)} left out: {', '.join(left_out)}", flush=True)
    selected.sort(key=lambda item: (-sizes[item[0]][2], -sizes[item[0]][1]))

    extra = [f"+{item}" for item in args.plusarg]
    try:
        if args.four_state:
            simulator = build_icarus()
            extra.append(f"+stop_us={args.stop_us}")
        else:
            simulator = build_verilator(2)
    except SystemExit as error:
        print(error)
        print(f"0 passed, {len(selected)} failed")
        return 1

    # Keep to six simulations at once on the shared machine
    jobs = max(1, min(os.cpu_count() or 1, args.jobs))
    print(f"running {len(selected)} cases, {jobs} at a time", flush=True)
    failed = 0
    passed_count = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        tag = ".fourstate" if args.four_state else ""
        futures = [pool.submit(run_case, name, folder, simulator, extra, args.timeout, tag)
                   for name, folder in selected]
        for future in concurrent.futures.as_completed(futures):
            if future.cancelled():
                continue
            name, passed, summary = future.result()
            if passed is None:
                continue
            failed += not passed
            passed_count += passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: {summary}", flush=True)
            if failed and args.fail_fast:
                STOP.set()
                for other in futures:
                    other.cancel()
    not_run = len(selected) - failed - passed_count
    if not_run:
        print(f"{not_run} cases not run after the first failure")
    print(f"{passed_count} passed, {failed + not_run} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
