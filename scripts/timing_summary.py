#!/usr/bin/env python3
"""nextpnr timing and utilisation summary."""

import argparse
import json
import os
import re
import sys

DEFAULT_TARGET_MHZ = 12.0
RESOURCES = ["LUT4", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"]

PASS, NOT_MET, BROKEN = 0, 1, 2


class ReportError(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise ReportError(f"log missing: {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"report missing: {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"report is not valid JSON: {path}: {error}")
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"report has no '{section}' section: {path}")
    return report


def parse_totals(lines):
    # nextpnr prints the totals line only when there is a warning or an error
    if not any(line.strip() == "Info: Program finished normally." for line in lines):
        raise ReportError("log has no 'Program finished normally.' line, the run did not finish")
    errors = sum(1 for line in lines if line.startswith("ERROR:"))
    for line in reversed(lines):
        match = re.fullmatch(r"(\d+) warnings?, (\d+) errors?", line.strip())
        if match:
            return int(match.group(1)), max(errors, int(match.group(2)))
    return sum(1 for line in lines if line.startswith("Warning:")), errors


def parse_lut4(lines):
    pattern = re.compile(r"Info:\s+Total LUT4s:\s+(\d+)/\s*(\d+)\s+\d+%")
    found = None
    for line in lines:
        match = pattern.match(line)
        if match:
            found = (int(match.group(1)), int(match.group(2)))
    if found is None:
        raise ReportError("log has no 'Total LUT4s' line")
    return found


def parse_device_utilisation(lines):
    starts = [index for index, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        raise ReportError("log has no 'Device utilisation' section")
    pattern = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%")
    table = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip():
            break
        match = pattern.fullmatch(line.strip().replace("\t", " "))
        if not match:
            raise ReportError(f"cannot parse utilisation line: {line!r}")
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not table:
        raise ReportError("log has an empty 'Device utilisation' section")
    return table


def parse_fmax_lines(lines):
    pattern = re.compile(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': "
                         r"([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
    clocks = {}
    for line in lines:
        if "Max frequency for clock" not in line:
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            raise ReportError(f"cannot parse frequency line: {line!r}")
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return clocks


def parse_path_block(lines, start):
    """Return the total delay, start and end point of a logged path, and the index after it."""
    header = re.compile(r"Info:\s+type\s+curr\s+total\s+name")
    segment = re.compile(r"Info:\s+([\w-]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(Source|Net)\s+(\S+).*")
    detail = re.compile(r"Info:\s+(Sink \S+|Defined in:|\S+:\d+\.\d+-\d+\.\d+)")
    closing = re.compile(r"Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing")
    index = start
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index >= len(lines) or not header.fullmatch(lines[index].strip()):
        raise ReportError(f"path report without its header near log line {start + 1}")
    index += 1
    total, first, last = None, None, None
    while index < len(lines):
        line = lines[index].strip()
        match = segment.fullmatch(line)
        if match:
            total = float(match.group(3))
            first = first or match.group(5)
            if match.group(4) == "Source":
                last = match.group(5)
        elif closing.fullmatch(line):
            if total is None:
                raise ReportError(f"empty path report near log line {start + 1}")
            return total, first, last, index + 1
        elif not detail.fullmatch(line):
            raise ReportError(f"cannot parse path line {index + 1}: {lines[index]!r}")
        index += 1
    raise ReportError(f"path report near log line {start + 1} is cut off")


def parse_hold(lines):
    counts = [re.match(r"Info: (\d+) Hold/min time violations", line) for line in lines]
    counts = [int(match.group(1)) for match in counts if match]
    paths = []
    for index, line in enumerate(lines):
        match = re.search(r"Hold/min time violation for (?:clock|path) (.*):$", line)
        if match:
            total, first, last, _ = parse_path_block(lines, index + 1)
            paths.append({"clocks": match.group(1), "delay": total, "from": first, "to": last})
    if paths and not counts:
        raise ReportError("hold violations listed without their count line")
    return (counts[-1] if counts else 0), paths


def path_summary(entry):
    path = entry["path"]
    if not path:
        raise ReportError(f"critical path {entry['from']} -> {entry['to']} has no segments")
    for item in path:
        if "delay" not in item or "from" not in item or "to" not in item:
            raise ReportError(f"critical path segment without delay or ends: {item}")
    return {"from_clock": entry["from"], "to_clock": entry["to"],
            "delay": sum(item["delay"] for item in path),
            "start": f"{path[0]['from']['cell']}.{path[0]['from']['port']}",
            "end": f"{path[-1]['to']['cell']}.{path[-1]['to']['port']}",
            "segments": len(path)}


def summarise(report_path, log_path, pack_only):
    lines = read_log(log_path)
    report = read_report(report_path)
    warnings, errors = parse_totals(lines)
    device = parse_device_utilisation(lines)
    lut4 = parse_lut4(lines)
    summary = {"report": report_path, "log": log_path, "pack_only": pack_only,
               "warnings": warnings, "errors": errors, "utilisation": {"LUT4": list(lut4)},
               "clocks": [], "paths": [], "hold_violations": 0, "hold_paths": [], "problems": []}

    # Utilisation from the report, checked against the log
    for name, counts in report["utilization"].items():
        summary["utilisation"][name] = [counts["used"], counts["available"]]
    for name, (used, available) in device.items():
        if name in summary["utilisation"] and summary["utilisation"][name] != [used, available]:
            raise ReportError(f"utilisation of {name} differs between log and report")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO"):
        if name not in summary["utilisation"]:
            raise ReportError(f"report has no utilisation entry for {name}")

    if errors:
        summary["problems"].append(f"nextpnr reported {errors} errors")
    if pack_only:
        return summary

    # Clock frequencies and slack
    if not report["fmax"]:
        raise ReportError("report lists no clock")
    logged = parse_fmax_lines(lines)
    if not any(line.strip() == "Info: Routing complete." for line in lines):
        raise ReportError("log does not show 'Routing complete.'")
    for name, figures in sorted(report["fmax"].items()):
        achieved, target = float(figures["achieved"]), float(figures["constraint"])
        if name not in logged:
            raise ReportError(f"clock {name} is in the report but not in the log")
        slack = 1000.0 / target - 1000.0 / achieved
        met = achieved > target
        constrained = abs(target - DEFAULT_TARGET_MHZ) > 1e-3
        summary["clocks"].append({"clock": name, "achieved": achieved, "target": target,
                                  "slack": slack, "met": met, "constrained": constrained})
        if not constrained:
            summary["problems"].append(f"clock {name} has no frequency constraint")
        elif not met:
            summary["problems"].append(f"clock {name} fails setup: {achieved:.2f} MHz against {target:.2f} MHz")

    # Worst setup paths per clock and crossing
    for entry in report["critical_paths"]:
        summary["paths"].append(path_summary(entry))

    # Hold, which nextpnr reports only when violated
    count, paths = parse_hold(lines)
    summary["hold_violations"] = count
    summary["hold_paths"] = paths
    if count:
        summary["problems"].append(f"{count} hold violations")
    return summary


def markdown(summary, title):
    out = [f"### {title}", ""]
    if not summary["pack_only"]:
        out += ["| Clock | Target (MHz) | Achieved (MHz) | Setup slack (ns) | Result |",
                "|---|---|---|---|---|"]
        for clock in summary["clocks"]:
            result = "met" if clock["met"] and clock["constrained"] else (
                "unconstrained" if not clock["constrained"] else "FAIL")
            out.append(f"| `{clock['clock']}` | {clock['target']:.2f} | {clock['achieved']:.2f} | "
                       f"{clock['slack']:.3f} | {result} |")
        out.append("")
        out.append(f"Hold violations reported by nextpnr: {summary['hold_violations']}.")
        for path in summary["hold_paths"]:
            out.append(f"- hold {path['clocks']}: {path['delay']:.2f} ns, `{path['from']}` to `{path['to']}`")
        out += ["", "| Worst path | Delay (ns) | Start | End |", "|---|---|---|---|"]
        for path in summary["paths"]:
            out.append(f"| {path['from_clock']} to {path['to_clock']} | {path['delay']:.2f} | "
                       f"`{path['start']}` | `{path['end']}` |")
        out.append("")
    out += ["| Resource | Used | Available | Share |", "|---|---|---|---|"]
    for name in RESOURCES:
        if name in summary["utilisation"]:
            used, available = summary["utilisation"][name]
            share = 100.0 * used / available if available else 0.0
            out.append(f"| {name} | {used} | {available} | {share:.1f}% |")
    out.append("")
    out.append(f"nextpnr closed with {summary['warnings']} warnings and {summary['errors']} errors.")
    if summary["problems"]:
        out.append("")
        out += [f"- NOT MET: {problem}" for problem in summary["problems"]]
    return "\n".join(out) + "\n"


def seeds_table(folders, committed):
    rows, passing = [], {}
    for folder in folders:
        path = os.path.join(folder, "summary.json")
        name = os.path.basename(os.path.normpath(folder))
        if not os.path.isfile(path):
            rows.append(f"| {name} | no result | | |")
            passing[folder] = False
            continue
        with open(path) as handle:
            summary = json.load(handle)
        worst = min((clock["slack"] for clock in summary["clocks"]), default=float("nan"))
        ok = not summary["problems"]
        passing[folder] = ok
        rows.append(f"| {name} | {'met' if ok else 'NOT MET'} | {worst:.3f} | {summary['hold_violations']} |")
    table = ["| Run | Timing | Worst setup slack (ns) | Hold violations |", "|---|---|---|---|"] + rows
    others = [folder for folder in folders if os.path.normpath(folder) != os.path.normpath(committed)]
    if os.path.normpath(committed) not in [os.path.normpath(folder) for folder in folders]:
        raise ReportError(f"committed seed run {committed} is not among the runs")
    verdict = passing[[f for f in folders if os.path.normpath(f) == os.path.normpath(committed)][0]] and any(
        passing[folder] for folder in others)
    return "\n".join(table) + "\n", verdict


def main():
    parser = argparse.ArgumentParser(description="Summarise a nextpnr run from its report JSON and log.")
    parser.add_argument("--report", help="nextpnr --report JSON")
    parser.add_argument("--log", help="nextpnr log file")
    parser.add_argument("--pack-only", action="store_true", help="the run stopped after packing")
    parser.add_argument("--title", default="nextpnr run")
    parser.add_argument("--markdown", help="write the markdown excerpt here")
    parser.add_argument("--json", dest="json_out", help="write the parsed figures here")
    parser.add_argument("--seeds", nargs="+", help="run folders to compare, each with summary.json")
    parser.add_argument("--committed", help="run folder of the committed seed")
    args = parser.parse_args()

    try:
        if args.seeds:
            if not args.committed:
                raise ReportError("--seeds needs --committed")
            text, verdict = seeds_table(args.seeds, args.committed)
            text = f"### {args.title}\n\n{text}"
        else:
            if not args.report or not args.log:
                raise ReportError("--report and --log are both required")
            print(f"timing_summary: reading {args.log} and {args.report}", flush=True)
            summary = summarise(args.report, args.log, args.pack_only)
            text = markdown(summary, args.title)
            verdict = not summary["problems"]
            if args.json_out:
                with open(args.json_out, "w") as handle:
                    json.dump(summary, handle, indent=1)
    except ReportError as error:
        print(f"timing_summary: ERROR: {error}", file=sys.stderr)
        return BROKEN

    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(text)
    print(text, end="")
    print(f"timing_summary: {'PASS' if verdict else 'NOT MET'}", flush=True)
    return PASS if verdict else NOT_MET


if __name__ == "__main__":
    sys.exit(main())
