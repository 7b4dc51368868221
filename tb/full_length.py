#!/usr/bin/env python3
"""Full-length runs at the stated rates in Verilator."""

import argparse
import concurrent.futures
import hashlib
import math
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import run_cases

ROOT = run_cases.ROOT
sys.path.insert(0, str(ROOT / "model"))
from tineola_model import registers  # noqa: E402

MONITOR = ROOT / "tb" / "full_length_monitor.sv"
GENERATOR = ROOT / "tb" / "release_cases.py"
# ppm of every link, frame length and bit error ratio of each case
CASES = {"full_length_plus200": (200, 6144, 0.0), "full_length_minus200": (-200, 6144, 0.0),
         "full_length_4096_plus200": (200, 4096, 0.0), "full_length_4096_minus200": (-200, 4096, 0.0),
         "full_length_ber_plus200": (200, 6144, 3e-2), "full_length_ber_minus200": (-200, 6144, 3e-2),
         "full_length_4096_ber_plus200": (200, 4096, 3e-2),
         "full_length_4096_ber_minus200": (-200, 4096, 3e-2)}

SYMBOL_RATE = 125.0e6
OVERHEAD = 48
BUS_CAPACITY = 64 * 140.0e6
OVERFLOW_FILL = 1536
FIFO_DEPTH = 512
LEAST_FRAMES = 10
RATE_TOLERANCE = 1.0e-4
SYNC_LENGTH = 32
COUNTER = registers.REG_COUNTER
LANE_STRIDE = registers.COUNTER_LANE_STRIDE
FRAMES, SYNC_ERRORS, MISSES = registers.COUNTER_FRAMES, registers.COUNTER_SYNC_ERRORS, registers.COUNTER_MISSES
COMMITS = registers.COUNTER_COMMITS
# Binomial standard deviations allowed between the sync word error ratio and the case's
BER_SIGMAS = 5.0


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


def generate(name, out, slots):
    """Write one case with the model, in its own process, once a core is free."""
    with slots:
        started = time.monotonic()
        result = subprocess.run([sys.executable, str(GENERATOR), "--out", str(out), name],
                                capture_output=True, text=True)
    if result.returncode != 0:
        return name, False, (result.stdout + result.stderr).strip()[-2000:]
    return name, True, f"{result.stdout.strip()}\n  written in {time.monotonic() - started:.0f} s"


def timed_run(name, folder, simulator, timeout):
    """Run one case and add its own wall time, without the wait for a free slot."""
    started = time.monotonic()
    return (*run_cases.run_case(name, folder, simulator, [], timeout), time.monotonic() - started)


def offered_rate(ppm, frame_length):
    """Payload that all 16 links offer, in Gb/s."""
    return 16 * 4 * SYMBOL_RATE * (1 + ppm * 1e-6) * (frame_length - OVERHEAD) / frame_length / 1e9


def end_reads(text):
    """Values of the reads after the drain, by address."""
    _, found, tail = text.partition("drain complete")
    if not found:
        return {}
    return {int(address, 16): int(value, 16)
            for address, value in re.findall(r"\] read 0x([0-9a-fA-F]{4}) = 0x([0-9a-fA-F]{8})", tail)}


def judge_commits(text, figures, problems):
    """Exactly one commit and no squelch per subcarrier, from the monitor and the commit counters."""
    lines = re.findall(r"full-length: (\d+) commits and (\d+) squelches while the link clocks ran, "
                       r"(\d+) squelches after, (\S+)", text)
    if len(lines) != 4:
        problems.append(f"{len(lines)} commit monitor lines, expected 4")
        return
    figures.update(commits=sum(int(row[0]) for row in lines), squelches=sum(int(row[1]) for row in lines))
    for commits, squelches, _, where in lines:
        if int(commits) != 1 or int(squelches) != 0:
            problems.append(f"{where} made {commits} commits and {squelches} squelches, expected 1 and 0")
    reads = end_reads(text)
    for sc in range(4):
        address = COUNTER + LANE_STRIDE * 4 * sc + COMMITS
        if address not in reads:
            problems.append(f"the end read of the commit counter of subcarrier {sc} is missing")
        elif reads[address] != 1:
            problems.append(f"the commit counter of subcarrier {sc} reads {reads[address]}, expected 1")


def judge_line_errors(text, ber, figures, problems):
    """Sync word error ratio of all 16 lanes from their counters, against the case's bit error ratio."""
    reads = end_reads(text)
    wanted = [COUNTER + LANE_STRIDE * lane + index for lane in range(16) for index in (FRAMES, SYNC_ERRORS, MISSES)]
    missing = [address for address in wanted if address not in reads]
    if missing:
        problems.append(f"{len(missing)} counter end reads missing, first 0x{missing[0]:04X}")
        return
    frames = sum(reads[COUNTER + LANE_STRIDE * lane + FRAMES] for lane in range(16))
    errors = sum(reads[COUNTER + LANE_STRIDE * lane + SYNC_ERRORS] for lane in range(16))
    misses = sum(reads[COUNTER + LANE_STRIDE * lane + MISSES] for lane in range(16))
    if frames == 0:
        problems.append("the frame counters read 0, so no sync word error ratio")
        return
    bits = SYNC_LENGTH * frames
    ratio = errors / bits
    bound = BER_SIGMAS * math.sqrt(ber * (1 - ber) / bits)
    figures.update(lane_frames=frames, sync_errors=errors, sync_ratio=ratio, misses=misses)
    if abs(ratio - ber) > bound:
        problems.append(f"sync word error ratio {ratio:.4f} over {bits} bits differs from {ber:g} "
                        f"by more than {bound:.4f}")


def judge(name, ppm, frame_length, log_path, ber=0.0):
    """Figures of one run and the reasons it fails, from the monitor lines and end reads of its log."""
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    problems = []
    figures = {"name": name, "ppm": ppm, "frame_length": frame_length, "ber": ber}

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
    judge_commits(text, figures, problems)
    if ber:
        judge_line_errors(text, ber, figures, problems)
    return figures, problems


def markdown(rows, wall):
    lines = ["# Full-length runs", "",
             "6,144-symbol and 4,096-symbol frames on all 16 lanes, every link at the same clock offset and "
             "bit error ratio, `core_clk` and `out_clk` from their PLL models. Payload rates are measured over "
             "whole frames.", "",
             "| Run | Frame length (symbols) | Links (ppm) | Bit error ratio | Whole frames | Offered (Gb/s) "
             "| Measured (Gb/s) | Difference (ppm) | Bus occupancy | `out_clk_p` (MHz) "
             "| Skew buffer fill high-water | FIFO level high-water | FIFO writes refused | Commits | Squelches "
             "| Result | Wall time (s) |",
             "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|---:|"]
    for figures, passed, seconds in rows:
        head = f"| `{figures['name']}` | {figures['frame_length']} | {figures['ppm']:+d} | {figures['ber']:g} "
        if "measured" in figures:
            lines.append(head + f"| {figures['frames']} "
                         f"| {figures['offered']:.4f} | {figures['measured']:.4f} | {figures['error'] * 1e6:.0f} "
                         f"| {figures['occupancy'] * 100:.2f}% | {figures['clock']:.3f} | {figures['fill']} "
                         f"| {figures['level']} | {figures['refused']} | {figures.get('commits', '')} "
                         f"| {figures.get('squelches', '')} | {'pass' if passed else 'FAIL'} | {seconds:.0f} |")
        else:
            lines.append(head + f"| | | | | | | | | | | | FAIL | {seconds:.0f} |")

    # sync word errors of the runs with line errors
    errored = [figures for figures, _, _ in rows if figures["ber"]]
    if errored:
        lines += ["", "Sync word errors at the marker position, summed over the 16 lanes from their counters "
                  "as latched at the last tick before the link clocks stopped.", "",
                  "| Run | Bit error ratio | Lane-frames in lock | Sync word errors | Error ratio | Misses |",
                  "|---|---:|---:|---:|---:|---:|"]
        for figures in errored:
            if "sync_ratio" in figures:
                lines.append(f"| `{figures['name']}` | {figures['ber']:g} | {figures['lane_frames']} "
                             f"| {figures['sync_errors']} | {figures['sync_ratio']:.4f} | {figures['misses']} |")
            else:
                lines.append(f"| `{figures['name']}` | {figures['ber']:g} | | | | |")
    lines += ["", f"Total wall time {wall:.0f} s."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", metavar="case", help="cases to run (default: all eight)")
    parser.add_argument("--jobs", type=int, default=4, help="cores to use, one per run or model process")
    parser.add_argument("--timeout", type=int, default=3600, help="wall seconds per run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "full_length")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {unknown[0]}, choose from {', '.join(CASES)}")
    started = time.monotonic()
    folder = args.build.resolve()
    run_cases.BUILD = folder
    names = args.names or list(CASES)
    jobs = max(1, min(args.jobs, len(names)))

    # Write the stimulus with the model and build the testbench meanwhile.
    # The build takes half of the cores until it ends, so that no more than
    # the given number of processes run at once.
    stimulus = folder / "stimulus"
    print(f"writing {len(names)} full-length cases into {stimulus}", flush=True)
    slots = threading.Semaphore(jobs)
    build_jobs = max(1, jobs // 2)
    for _ in range(build_jobs):
        slots.acquire()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        written = [pool.submit(generate, name, stimulus, slots) for name in names]
        try:
            simulator = build(folder / "verilator", build_jobs)
        except SystemExit as error:
            print(error)
            print(f"0 passed, {len(names)} failed")
            for future in written:
                future.cancel()
            return 1
        finally:
            for _ in range(build_jobs):
                slots.release()
        generated = [future.result() for future in written]
    for name, ok, message in generated:
        print(message, flush=True)
    if not all(ok for _, ok, _ in generated):
        print(f"0 passed, {len(names)} failed")
        return 1

    # Run the cases and judge their monitor figures and end reads
    print(f"running {len(names)} full-length cases, {jobs} at a time", flush=True)
    rows, failed = [], 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(timed_run, name, stimulus / name, simulator, args.timeout) for name in names]
        for future in concurrent.futures.as_completed(futures):
            name, passed, summary, seconds = future.result()
            ppm, frame_length, ber = CASES[name]
            figures, problems = judge(name, ppm, frame_length, folder / "logs" / f"{name}.log", ber)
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
            if "commits" in figures:
                print(f"  {figures['commits']} commits and {figures['squelches']} squelches on the four "
                      "subcarriers", flush=True)
            if "sync_ratio" in figures:
                print(f"  sync word error ratio {figures['sync_ratio']:.4f} over {figures['lane_frames']} "
                      f"lane-frames, {figures['misses']} misses", flush=True)

    summary = folder / "summary.md"
    rows.sort(key=lambda row: row[0]["name"])
    summary.write_text(markdown(rows, time.monotonic() - started))
    print("table in", summary)
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
