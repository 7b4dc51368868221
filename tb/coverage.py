#!/usr/bin/env python3
"""Line coverage of the RTL over the testbench cases."""

import argparse
import concurrent.futures
import hashlib
import subprocess
import sys
from pathlib import Path

import run_cases

ROOT = run_cases.ROOT
SUMMARY_SCRIPT = ROOT / "scripts" / "coverage_summary.py"
EXCLUSIONS = ROOT / "tb" / "coverage_exclusions.tsv"


def build(folder, jobs):
    """Build the testbench with line coverage on the RTL only."""
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "tb_top"

    # Keep the testbench and the primitive models out of the count
    config = folder / "coverage.vlt"
    config.write_text("`verilator_config\n"
                      f"coverage_off -file \"{ROOT / 'tb'}/*\"\n")

    command = ["verilator", "--binary", "--timing", "--coverage-line", "--top-module", "tb_top",
               "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(folder), "-o", "tb_top", "-j", str(jobs), "-I" + str(ROOT / "rtl"),
               str(config)]
    options, driver = run_cases.driver_options()
    command += options + [str(path) for path in run_cases.sources() + driver]

    # Skip the build when the command and every source are as last built
    digest = hashlib.sha256("\0".join(command).encode())
    for path in run_cases.sources() + driver + sorted((ROOT / "sw").glob("*.h")):
        digest.update(path.read_bytes())
    stamp = folder / "sources.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print("build: verilator with coverage, sources unchanged, using", binary, flush=True)
        return [str(binary)]

    print("build: verilator with coverage, log in", folder / "build.log", flush=True)
    stamp.unlink(missing_ok=True)
    run_cases.tool(command, folder / "build.log")
    stamp.write_text(digest.hexdigest())
    return [str(binary)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: every case in tests/cases)")
    parser.add_argument("--jobs", type=int, default=4, help="cases run side by side")
    parser.add_argument("--timeout", type=int, default=1200, help="wall seconds per case")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "coverage")
    parser.add_argument("--minimum", type=float, default=90.0, help="least line coverage in percent")
    args = parser.parse_args()
    folder = args.build.resolve()
    run_cases.BUILD = folder

    if args.cases:
        selected = [(name, run_cases.CASES / name) for name in args.cases]
    else:
        selected = run_cases.case_folders("without")
    missing = [name for name, path in selected if not path.is_dir()]
    if not selected or missing:
        print("no cases to run" if not selected else f"missing case folders: {', '.join(missing)}")
        return 1

    # Start the longest cases first, as the testbench driver does
    try:
        sizes = {name: run_cases.case_size(path) for name, path in selected}
    except run_cases.CaseError as error:
        print(error)
        return 1
    selected.sort(key=lambda item: (-sizes[item[0]][2], -sizes[item[0]][1]))

    try:
        simulator = build(folder / "verilator", max(1, min(args.jobs, 4)))
    except SystemExit as error:
        print(error)
        return 1

    # Run every case, each writing its own coverage file
    for name, _ in selected:
        (folder / "cases" / name / "coverage.dat").unlink(missing_ok=True)
    print(f"running {len(selected)} cases with coverage, {args.jobs} at a time", flush=True)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for name, path in selected:
            data = folder / "cases" / name / "coverage.dat"
            extra = [f"+verilator+coverage+file+{data}"]
            futures.append(pool.submit(run_cases.run_case, name, path, simulator, extra, args.timeout))
        for future in concurrent.futures.as_completed(futures):
            name, passed, summary = future.result()
            print(f"{'PASS' if passed else 'FAIL'} {name}: {summary}", flush=True)
            if not passed:
                failed.append(name)

    # Merge the coverage files of the cases
    files = [folder / "cases" / name / "coverage.dat" for name, _ in selected]
    absent = [str(path) for path in files if not path.is_file()]
    if absent:
        print("coverage files missing:", ", ".join(absent))
        return 1
    info = folder / "coverage.info"
    merged = folder / "coverage.dat"
    print("merging", len(files), "coverage files into", merged, flush=True)
    try:
        subprocess.run(["verilator_coverage", "--write", str(merged), "--write-info", str(info)]
                       + [str(path) for path in files], check=True)
        subprocess.run(["verilator_coverage", "--annotate", str(folder / "annotated"),
                        "--annotate-min", "1", str(merged)], check=True, stdout=subprocess.DEVNULL)
    except (FileNotFoundError, subprocess.CalledProcessError) as error:
        print("verilator_coverage failed:", error)
        return 1

    # Tabulate the RTL lines against the exclusions
    status = subprocess.run([sys.executable, str(SUMMARY_SCRIPT), "--info", str(info), "--root", str(ROOT),
                             "--file-list", str(run_cases.FILE_LIST), "--exclusions", str(EXCLUSIONS),
                             "--minimum", str(args.minimum), "--cases", str(len(selected)),
                             "--markdown", str(folder / "summary.md")]).returncode
    print(f"coverage: {len(selected) - len(failed)} passed, {len(failed)} failed", flush=True)
    if failed:
        print(f"coverage: FAIL, cases failed: {', '.join(sorted(failed))}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
