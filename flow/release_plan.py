#!/usr/bin/env python3
"""Release steps within the machine's cores and memory"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GRADES = (8, 7)
SEEDS = (1, 2, 3, 4)

# Machine and share of it. Other work on the machine takes about 12 GB, so
# the release plans for 32 of the 48 GB and leaves the rest as headroom.
CORES = int(os.environ.get("RELEASE_CORES", "15"))
MEMORY_GB = float(os.environ.get("RELEASE_MEMORY_GB", "32"))

# Free disk asked for at the start, as a multiple of the planned writes
DISK_MARGIN = 1.5


def training_cases():
    """Cases that run the eye training or a tap scan, as tb/run_cases.py finds them."""
    if not CASES.is_dir():
        return []
    return sorted(folder.name for folder in CASES.iterdir()
                  if (folder / "case.txt").is_file()
                  and re.search(r"^(train|scan)\s", (folder / "case.txt").read_text(), re.M))


def step(name, command, cores, memory, disk, minutes, basis, after=(), timeout=None, timing=False):
    """One row of the plan. Memory and disk in GB, minutes as the step takes alone.

    A place-and-route run exits non-zero when a clock misses, and still writes
    its routed design. The timing bars of the release judge those runs, so
    such a step is marked timing, its status is recorded, and the steps
    after it run all the same.
    """
    return {"name": name, "command": command, "cores": cores, "memory": memory, "disk": disk,
            "minutes": minutes, "basis": basis, "after": list(after), "timing": timing,
            "timeout": timeout or int(max(1800, minutes * 60 * 2))}


def release_steps(build, seeds):
    """The steps of a release in the order they are started when cores and memory allow."""
    make = [os.environ.get("MAKE", "make"), "--no-print-directory"]
    training = training_cases()
    training_jobs = max(1, min(len(training), CORES - 8))
    training_rounds = -(-len(training) // training_jobs) if training else 0
    steps = [
        # Long poles first: the eye training cases take about 70 minutes each
        step("sim-training", make + ["sim-training", f"TRAINING_JOBS={training_jobs}"],
             training_jobs, 1.0 + 0.05 * training_jobs, 0.4, 5 + 72 * training_rounds,
             "measured: build 0.65 GB, 13 MB a case, 68 to 72 min a case side by side",
             timeout=(10800 + 1800) * max(1, training_rounds)),
        step("synth", make + ["synth"], 1, 2.0, 0.15, 8, "measured: 1.49 to 1.61 GB, 383 to 413 s, 106 MB"),
    ]
    for grade in GRADES:
        for number in SEEDS:
            steps.append(step(f"pnr-g{grade}-s{number}", make + ["pnr-run", f"GRADE={grade}", f"SEED={number}"],
                              1, 2.5, 0.35, 35, "measured: 2.18 GB, 25 to 45 min, 337 MB",
                              after=["synth"], timeout=5400, timing=True))
    steps += [
        step("fold-equivalence", make + ["fold-equivalence"], 1, 3.0, 0.5, 30,
             "measured: 2.2 GB, 25 to 53 min, disk estimated", timeout=7200),
        step("synth-units", make + ["synth-units"], 1, 2.5, 0.2, 11, "measured: 372 to 648 s, memory and disk estimated"),
        step("model", make + ["model"], 2, 2.0, 0.05, 3, "measured: 148 s, 4 MB, memory estimated"),
        step("four-state", make + ["four-state"], 1, 1.5, 0.1, 6, "measured: 355 s, 41 MB, memory estimated"),
        step("netlist-smoke", make + ["netlist-smoke"], 4, 6.0, 0.6, 12,
             "measured: 3.93 GB largest, 5.0 GB in all with 3 jobs, 293 to 707 s, 560 MB",
             after=["synth"]),
        step("full-length", make + ["full-length"], 4, 3.0, 0.3, 6, "measured: 296 to 309 s, memory and disk estimated"),
    ]
    for grade in GRADES:
        for target in ("bit", "crossings", "io-budget", "reset-reach"):
            steps.append(step(f"{target}-g{grade}", make + [target, f"GRADE={grade}", f"SEED={seeds[grade]}"],
                              1, 1.5, 0.05, 1, "measured: 0.34 to 0.88 GB, 6 to 30 s",
                              after=[f"pnr-g{grade}-s{seeds[grade]}"]))
    steps += [
        step("pnr-summaries", make + ["pnr-summaries"] + [f"SEED_{grade}={seeds[grade]}" for grade in GRADES],
             1, 0.5, 0.01, 1, "estimated",
             after=[f"pnr-g{grade}-s{number}" for grade in GRADES for number in SEEDS], timing=True),
        step("mutants-release", make + ["mutants-release"], 6, 4.0, 1.0, 12,
             "measured: 0.65 GB a build, 190 MB a row, 832 s under load", timeout=7200),

        # CI runs its own chains side by side, so it runs alone on the
        # machine with fewer coverage jobs and planted rows at once
        step("ci", make + ["ci", "COVERAGE_JOBS=5", "MUTANT_JOBS=2"], CORES, 12.0, 4.0, 20,
             "time measured alone (827 s), memory estimated, disk measured", after=["synth"], timeout=3600),
    ]
    last = [entry["name"] for entry in steps]
    steps.append(step("clean", [sys.executable, str(ROOT / "flow" / "release_plan.py"), "clean",
                                "--build", str(build)], 1, 0.2, 0.0, 1, "estimated", after=last))
    return steps


def check_plan(steps):
    names = {entry["name"] for entry in steps}
    for entry in steps:
        missing = [name for name in entry["after"] if name not in names]
        if missing:
            raise SystemExit(f"release plan: {entry['name']} waits for unknown steps {', '.join(missing)}")
        if entry["cores"] > CORES or entry["memory"] > MEMORY_GB:
            raise SystemExit(f"release plan: {entry['name']} needs {entry['cores']} cores and "
                             f"{entry['memory']} GB, more than the {CORES} cores and {MEMORY_GB} GB of the plan")


def fits(entry, cores, memory):
    return cores + entry["cores"] <= CORES and memory + entry["memory"] <= MEMORY_GB


def simulate(steps):
    """Start times of the steps with their planned durations, as the run starts them."""
    done, running, start = {}, {}, {}
    now = 0.0
    peak_cores = peak_memory = 0.0
    while len(done) < len(steps):
        cores = sum(entry["cores"] for entry in running.values())
        memory = sum(entry["memory"] for entry in running.values())
        for entry in steps:
            name = entry["name"]
            if name in done or name in running or not all(other in done for other in entry["after"]):
                continue
            if fits(entry, cores, memory):
                running[name] = entry
                start[name] = now
                cores += entry["cores"]
                memory += entry["memory"]
        peak_cores, peak_memory = max(peak_cores, cores), max(peak_memory, memory)
        if not running:
            raise SystemExit("release plan: no step can start, the plan is stuck")
        name = min(running, key=lambda key: start[key] + running[key]["minutes"])
        now = start[name] + running.pop(name)["minutes"]
        done[name] = now
    return start, done, peak_cores, peak_memory


def show_plan(steps):
    start, end, peak_cores, peak_memory = simulate(steps)
    print("| Step | Cores | Memory (GB) | Disk (GB) | Start (min) | End (min) | Time-out (min) | Basis |")
    print("|---|---:|---:|---:|---:|---:|---:|---|")
    for entry in sorted(steps, key=lambda item: (start[item["name"]], item["name"])):
        name = entry["name"]
        print(f"| {name} | {entry['cores']} | {entry['memory']:.1f} | {entry['disk']:.2f} | {start[name]:.0f} | "
              f"{end[name]:.0f} | {entry['timeout'] // 60} | {entry['basis']} |")
    print(f"release plan: {len(steps)} steps, about {max(end.values()):.0f} minutes, at most {peak_cores:.0f} of "
          f"{CORES} cores and {peak_memory:.1f} of {MEMORY_GB:.0f} GB planned at once, "
          f"{sum(entry['disk'] for entry in steps):.1f} GB written", flush=True)


def check_disk(steps, build, required=None):
    written = sum(entry["disk"] for entry in steps)
    basis = f"{written:.1f} GB written by its steps with a margin of {DISK_MARGIN}"
    if required is None:
        required = written * DISK_MARGIN
    else:
        basis = f"as asked in place of the {written * DISK_MARGIN:.1f} GB of the plan"
    folder = Path(build)
    while not folder.exists():
        folder = folder.parent
    free = shutil.disk_usage(folder.resolve()).free / 1e9
    if free < required:
        print(f"release plan: STOP, {free:.1f} GB free on {folder.resolve()}, the release needs {required:.1f} GB "
              f"({basis})", flush=True)
        return False
    print(f"release plan: disk check passed, {free:.1f} GB free, {required:.1f} GB needed", flush=True)
    return True


# Measurement of running steps

def process_table():
    """Parent and resident memory in kB of every process."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as handle:
                fields = dict(line.split(":", 1) for line in handle if ":" in line)
        except OSError:
            continue
        rss = int(fields.get("VmRSS", "0 kB").split()[0])
        table[int(entry)] = (int(fields["PPid"]), rss)
    return table


def tree_memory(roots):
    """Resident memory in GB of each root's process tree."""
    table = process_table()
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    totals = {}
    for root in roots:
        stack, total = [root], 0
        while stack:
            pid = stack.pop()
            total += table.get(pid, (0, 0))[1]
            stack.extend(children.get(pid, []))
        totals[root] = total / 1e6
    return totals


def peak_single(time_file):
    """Largest resident memory of one process of the step in GB, from /usr/bin/time -v."""
    try:
        text = Path(time_file).read_text()
    except OSError:
        return None
    found = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    return int(found.group(1)) / 1e6 if found else None


def run(steps, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "time").mkdir(exist_ok=True)
    (folder / "logs").mkdir(exist_ok=True)
    if not shutil.which("time") and not Path("/usr/bin/time").is_file():
        raise SystemExit("release plan: /usr/bin/time is missing, the steps cannot be measured")
    results = {}
    running = {}
    lock = threading.Lock()
    stop = threading.Event()
    start_all = time.monotonic()

    def sample():
        while not stop.wait(2):
            with lock:
                roots = {entry["process"].pid: name for name, entry in running.items()}
            for pid, total in tree_memory(roots).items():
                with lock:
                    if roots[pid] in running:
                        entry = running[roots[pid]]
                        entry["tree"] = max(entry["tree"], total)

    sampler = threading.Thread(target=sample, daemon=True)
    sampler.start()
    try:
        while len(results) < len(steps):
            cores = sum(entry["step"]["cores"] for entry in running.values())
            memory = sum(entry["step"]["memory"] for entry in running.values())
            for entry in steps:
                name = entry["name"]
                if name in results or name in running:
                    continue
                failed = [other for other in entry["after"] if other in results
                          and results[other]["status"] != "passed" and not results[other]["step"]["timing"]]
                if failed and name != "clean":
                    results[name] = {"status": f"not run, {failed[0]} failed", "seconds": 0,
                                     "single": None, "tree": None, "step": entry}
                    print(f"=== release: {name} not run, because {failed[0]} failed", flush=True)
                    continue
                if not all(other in results for other in entry["after"]) or not fits(entry, cores, memory):
                    continue
                time_file = folder / "time" / f"{name}.txt"
                log = open(folder / "logs" / f"{name}.log", "w")
                command = ["/usr/bin/time", "-v", "-o", str(time_file)] + entry["command"]
                process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                           start_new_session=True)
                with lock:
                    running[name] = {"step": entry, "process": process, "log": log, "time": time_file,
                                     "start": time.monotonic(), "tree": 0.0}
                cores += entry["cores"]
                memory += entry["memory"]
                print(f"=== release: {name} started ({entry['cores']} of {CORES} cores, {entry['memory']:.1f} GB planned, "
                      f"{cores} cores and {memory:.1f} GB in use), log in {log.name}", flush=True)
            if not running:
                raise SystemExit("release plan: no step can start, the plan is stuck")
            time.sleep(1)
            for name in list(running):
                entry = running[name]
                seconds = time.monotonic() - entry["start"]
                status = entry["process"].poll()
                if status is None and seconds > entry["step"]["timeout"]:
                    os.killpg(entry["process"].pid, signal.SIGTERM)
                    try:
                        entry["process"].wait(timeout=30)
                    except subprocess.TimeoutExpired:
                        os.killpg(entry["process"].pid, signal.SIGKILL)
                        entry["process"].wait()
                    status = "timed out"
                if status is None:
                    continue
                entry["log"].close()
                with lock:
                    del running[name]
                verdict = "passed" if status == 0 else ("TIMED OUT" if status == "timed out" else "FAILED")
                if verdict != "passed" and entry["step"]["timing"]:
                    verdict += " (judged by the timing bar)"
                results[name] = {"status": verdict, "seconds": seconds, "single": peak_single(entry["time"]),
                                 "tree": entry["tree"], "step": entry["step"]}
                single = results[name]["single"]
                print(f"=== release: {name} {verdict} in {seconds:.0f} s, largest process "
                      f"{'-' if single is None else f'{single:.2f} GB'}, step {entry['tree']:.2f} GB sampled "
                      f"({time.monotonic() - start_all:.0f} s into the release)", flush=True)
    finally:
        stop.set()
        for entry in running.values():
            os.killpg(entry["process"].pid, signal.SIGTERM)
    write_record(steps, results, folder)
    return all(result["status"] == "passed" or result["step"]["timing"] for result in results.values())


def write_record(steps, results, folder):
    lines = ["| Step | Result | Wall time (s) | Largest process (GB) | Step sampled (GB) | Planned (GB) | Cores |",
             "|---|---|---:|---:|---:|---:|---:|"]
    for entry in steps:
        result = results.get(entry["name"], {"status": "not run", "seconds": 0, "single": None, "tree": None})
        single = "-" if result["single"] is None else f"{result['single']:.2f}"
        tree = "-" if not result["tree"] else f"{result['tree']:.2f}"
        lines.append(f"| {entry['name']} | {result['status']} | {result['seconds']:.0f} | {single} | {tree} | "
                     f"{entry['memory']:.1f} | {entry['cores']} |")
    (folder / "steps.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


# Removal of the bulky intermediate files

BULKY_FOLDERS = ("verilator", "ccache", "obj", "obj_dir", "unit")
BULKY_FILES = ("routed.json", "tineola.sdf", "tineola.config", "*.o", "*.a", "*.gch", "*.vvp")


def clean(build):
    build = Path(build).resolve()
    before = folder_size(build)
    for name in BULKY_FOLDERS:
        for path in sorted(build.rglob(name)):
            if path.is_dir() and "release" not in path.relative_to(build).parts:
                shutil.rmtree(path, ignore_errors=True)
    removed = [path for pattern in BULKY_FILES for path in build.rglob(pattern) if path.is_file()]
    removed += [path for path in (build / "synth" / "tineola.json", build / "synth-units" / "tineola.json")
                if path.is_file()]

    # Drop the stage stamp beside each removed file, so that the stage runs
    # again rather than skipping with its outputs gone
    for path in removed:
        path.unlink()
        (path.parent / "stamp.json").unlink(missing_ok=True)
    print(f"release plan: build folder cleaned from {before * 1000:.0f} MB to {folder_size(build) * 1000:.0f} MB",
          flush=True)
    return 0


def folder_size(folder):
    total = 0
    for path in Path(folder).rglob("*"):
        try:
            if path.is_file() and not path.is_symlink():
                total += path.stat().st_size
        except OSError:
            pass
    return total / 1e9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("plan", "check-disk", "run", "clean"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--seed-8", type=int, default=2, help="committed seed of grade 8")
    parser.add_argument("--seed-7", type=int, default=1, help="committed seed of grade 7")
    parser.add_argument("--steps", type=Path, help="JSON list of steps in place of the release's own")
    parser.add_argument("--disk-gb", type=float, help="free disk to ask for in place of the planned figure")
    args = parser.parse_args()
    if args.action == "clean":
        return clean(args.build)
    steps = json.loads(args.steps.read_text()) if args.steps else release_steps(args.build, {8: args.seed_8, 7: args.seed_7})
    for entry in steps:
        entry.setdefault("after", [])
        entry.setdefault("timing", False)
        entry.setdefault("timeout", 1800)
        entry.setdefault("basis", "test")
    check_plan(steps)
    if args.action == "plan":
        show_plan(steps)
        return 0
    if args.action == "check-disk":
        return 0 if check_disk(steps, args.build, args.disk_gb) else 2
    show_plan(steps)
    return 0 if run(steps, Path(args.build) / "release") else 1


if __name__ == "__main__":
    sys.exit(main())
