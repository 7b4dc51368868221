#!/usr/bin/env python3
"""Full-length runs at the stated rates in Verilator."""

import argparse
import concurrent.futures
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

import run_cases

ROOT = run_cases.ROOT
MONITOR = ROOT / "tb" / "full_length_monitor.sv"
GENERATOR = ROOT / "tb" / "release_cases.py"
CASES = {"full_length_plus200": (200, 6144), "full_length_minus200": (-200, 6144),
         "full_length_4096_plus200": (200, 4096), "full_length_4096_minus200": (-200, 4096)}

SYMBOL_RATE = 125.0e6
OVERHEAD = 48
BUS_CAPACITY = 64 * 140.0e6
OVERFLOW_FILL = 1536
FIFO_DEPTH = 512
LEAST_FRAMES = 10
RATE_TOLERANCE = 1.0e-4


def build(folder, jobs):
    """Build the testbench with the rate and fill monitors bound in."""
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "tb_top"
    sources = run_cases.sources() + [MONITOR]
    command = ["verilator", "--binary", "--timing", "--top-module", "tb_top", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(folder), "-o", "tb_top",
               "-j", str(jobs), "-I" + str(ROOT / "rtl")]
    command += [str(path) for path in sources]

    # Skip the build when the command and every source are as last built
    digest = hashlib.sha256("\0".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = folder / "sources.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print("build: verilator with monitors, sources unchanged, using", binary, flush=True)
        return [str(binary)]
    print("build: verilator with monitors, log in", folder / "build.log", flush=True)
    stamp.unlink(missing_ok=True)
    run_cases.tool(command, folder / "build.log")
    stamp.write_text(digest.hexdigest())
    return [str(binary)]


def generate(name, out):
    """Write one case with the model, in its own process."""
    started = time.monotonic()
    result = subprocess.run([sys.executable, str(GENERATOR), "--out", str(out), name],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return name, False, (result.stdout + result.stderr).strip()[-2000:]
    return name, True, f"{result.stdout.strip()}\n  written in {time.monotonic() - started:.0f} s"


def offered_rate(ppm, frame_length):
    """Payload that all 16 links offer, in Gb/s."""
    return 16 * 4 * SYMBOL_RATE * (1 + ppm * 1e-6) * (frame_length - OVERHEAD) / frame_length / 1e9


def judge(name, ppm, frame_length, log_path):
    """Figures of one run and the reasons it fails, from the monitor lines of its log."""
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    problems = []
    figures = {"name": name, "ppm": ppm, "frame_length": frame_length}

    subcarriers = re.findall(r"full-length: subcarrier (\d), (\d+) frames, (\d+) beats from ([0-9.]+) to "
                             r"([0-9.]+) us, payload ([0-9.]+) Gb/s", text)
    total = re.search(r"full-length: bus payload ([0-9.]+) Gb/s", text)
    clock = re.search(r"full-length: out_clk_p ([0-9.]+) MHz over (\d+) edges, (\d+) valid beats", text)
    fill_lines = re.findall(r"skew buffer fill high-water (\d+) words, (\d+) overflow cycles", text)
    levels = re.findall(r"output FIFO level high-water (\d+) words, (\d+) writes refused", text)
    if len(subcarriers) != 4 or not total or not clock:
        problems.append("the rate monitor's lines are missing from the log")
        return figures, problems
    if len(fill_lines) != 16 or len(levels) != 4:
        problems.append(f"{len(fill_lines)} reader and {len(levels)} FIFO monitor lines, expected 16 and 4")
        return figures, problems

    frames = min(int(row[1]) for row in subcarriers)
    offered = offered_rate(ppm, frame_length)
    measured = float(total.group(1))
    figures.update(frames=frames, offered=offered, measured=measured,
                   error=measured / offered - 1, clock=float(clock.group(1)),
                   occupancy=measured * 1e9 / BUS_CAPACITY,
                   fill=max(int(row[0]) for row in fill_lines),
                   overflow_cycles=sum(int(row[1]) for row in fill_lines),
                   level=max(int(row[0]) for row in levels),
                   refused=sum(int(row[1]) for row in levels))
    if frames < LEAST_FRAMES:
        problems.append(f"only {frames} whole frames on a subcarrier, at least {LEAST_FRAMES} needed")

    # Check the beats between the measured frame starts against whole frames of the mode
    beats_per_frame = (frame_length - OVERHEAD) // 4
    for index, count, beats, *_ in subcarriers:
        if int(beats) != int(count) * beats_per_frame:
            problems.append(f"subcarrier {index} sent {beats} beats in {count} frames, "
                            f"{int(beats) - int(count) * beats_per_frame:+d} against {beats_per_frame} a frame")
    if abs(figures["error"]) > RATE_TOLERANCE:
        problems.append(f"payload rate {measured:.6f} Gb/s differs from the offered {offered:.6f} Gb/s "
                        f"by {figures['error'] * 1e6:.0f} ppm")
    if figures["refused"]:
        problems.append(f"{figures['refused']} output FIFO writes refused")
    if figures["overflow_cycles"] or figures["fill"] > OVERFLOW_FILL:
        problems.append(f"skew buffer fill reached {figures['fill']} words with "
                        f"{figures['overflow_cycles']} overflow cycles")
    if figures["level"] >= FIFO_DEPTH - 2:
        problems.append(f"output FIFO level reached {figures['level']} of {FIFO_DEPTH}")
    return figures, problems


def markdown(rows, wall):
    lines = ["# Full-length runs", "",
             "6,144-symbol and 4,096-symbol frames on all 16 lanes, every link at the same clock offset, "
             "`core_clk` and `out_clk` from their PLL models. Payload rates are measured over whole frames.", "",
             "| Run | Frame length (symbols) | Links (ppm) | Whole frames | Offered (Gb/s) | Measured (Gb/s) "
             "| Difference (ppm) | Bus occupancy | `out_clk_p` (MHz) | Skew buffer fill high-water "
             "| FIFO level high-water | FIFO writes refused | Result | Wall time (s) |",
             "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|---:|"]
    for figures, passed, seconds in rows:
        if "measured" in figures:
            lines.append(f"| `{figures['name']}` | {figures['frame_length']} | {figures['ppm']:+d} "
                         f"| {figures['frames']} "
                         f"| {figures['offered']:.4f} | {figures['measured']:.4f} | {figures['error'] * 1e6:.0f} "
                         f"| {figures['occupancy'] * 100:.2f}% | {figures['clock']:.3f} | {figures['fill']} "
                         f"| {figures['level']} | {figures['refused']} | {'pass' if passed else 'FAIL'} "
                         f"| {seconds:.0f} |")
        else:
            lines.append(f"| `{figures['name']}` | {figures['frame_length']} | {figures['ppm']:+d} "
                         f"| | | | | | | | | "
                         f"| FAIL | {seconds:.0f} |")
    lines += ["", f"Total wall time {wall:.0f} s."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="wall seconds per run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "full_length")
    args = parser.parse_args()
    started = time.monotonic()
    folder = args.build.resolve()
    run_cases.BUILD = folder
    jobs = max(1, min(args.jobs, len(CASES)))

    # Write the stimulus with the model and build the testbench meanwhile
    stimulus = folder / "stimulus"
    print(f"writing {len(CASES)} full-length cases into {stimulus}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        written = [pool.submit(generate, name, stimulus) for name in CASES]
        try:
            simulator = build(folder / "verilator", jobs)
        except SystemExit as error:
            print(error)
            print(f"0 passed, {len(CASES)} failed")
            return 1
        generated = [future.result() for future in written]
    for name, ok, message in generated:
        print(message, flush=True)
    if not all(ok for _, ok, _ in generated):
        print(f"0 passed, {len(CASES)} failed")
        return 1

    # Run the cases and judge their monitor figures
    print(f"running {len(CASES)} full-length cases, {jobs} at a time", flush=True)
    rows, failed = [], 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_cases.run_case, name, stimulus / name, simulator, [], args.timeout):
                   (name, time.monotonic()) for name in CASES}
        for future in concurrent.futures.as_completed(futures):
            name, passed, summary = future.result()
            seconds = time.monotonic() - futures[future][1]
            figures, problems = judge(name, *CASES[name], folder / "logs" / f"{name}.log")
            if passed and problems:
                passed, summary = False, "; ".join(problems)
            failed += not passed
            rows.append((figures, passed, seconds))
            print(f"{'PASS' if passed else 'FAIL'} {name}: {summary}", flush=True)
            if "measured" in figures:
                print(f"  payload {figures['measured']:.6f} Gb/s against {figures['offered']:.6f} offered "
                      f"({figures['error'] * 1e6:+.0f} ppm), {figures['frames']} whole frames, bus occupancy "
                      f"{figures['occupancy'] * 100:.2f}%, skew buffer fill up to {figures['fill']}, FIFO level "
                      f"up to {figures['level']}, {figures['refused']} FIFO writes refused", flush=True)

    summary = folder / "summary.md"
    rows.sort(key=lambda row: row[0]["name"])
    summary.write_text(markdown(rows, time.monotonic() - started))
    print("table in", summary)
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
