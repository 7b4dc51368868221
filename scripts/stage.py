#!/usr/bin/env python3
"""Content-stamped flow stage runner."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time


def tool_version(program):
    path = shutil.which(program)
    if path is None:
        raise SystemExit(f"stage: tool not found on PATH: {program}")
    for flag in ("--version", "-V"):
        result = subprocess.run([path, flag], capture_output=True, text=True)
        text = (result.stdout + result.stderr).strip()
        if result.returncode == 0 and text:
            return f"{path} {text}"
    raise SystemExit(f"stage: cannot read the version of {program}")


def digest(inputs, command, tools):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for name in sorted(set(inputs)):
        if not os.path.isfile(name):
            raise SystemExit(f"stage: input file missing: {name}")
        hasher.update(b"\0file\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    for program in sorted(set(tools)):
        hasher.update(b"\0tool\0" + tool_version(program).encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage unless its inputs are unchanged.")
    parser.add_argument("stage", help="stage folder under the build folder, e.g. synth or pnr/g8_s1")
    parser.add_argument("--build", default="build")
    parser.add_argument("--input", action="append", default=[], nargs="+", metavar="FILE")
    parser.add_argument("--output", action="append", default=[], metavar="FILE")
    parser.add_argument("--tool", action="append", default=[], metavar="PROGRAM")
    parser.add_argument("--command", required=True, help="bash command of the stage")
    args = parser.parse_args()

    inputs = [name for group in args.input for name in group]
    folder = os.path.join(args.build, args.stage)
    stamp_path = os.path.join(folder, "stamp.json")
    os.makedirs(folder, exist_ok=True)

    # Compare the stamp with the current inputs
    key = digest(inputs, args.command, args.tool)
    outputs_present = all(os.path.isfile(name) for name in args.output)
    if os.path.isfile(stamp_path) and outputs_present:
        with open(stamp_path) as handle:
            stamp = json.load(handle)
        if stamp.get("key") == key:
            print(f"[stage] {args.stage}: inputs unchanged, skipped", flush=True)
            return 0

    # Run the stage with no stamp left behind until it succeeds
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    print(f"[stage] {args.stage}: running", flush=True)
    start = time.monotonic()
    status = subprocess.run(["bash", "-eu", "-o", "pipefail", "-c", args.command]).returncode
    elapsed = time.monotonic() - start
    if status != 0:
        print(f"[stage] {args.stage}: FAILED with status {status} after {elapsed:.0f} s", flush=True)
        return status
    missing = [name for name in args.output if not os.path.isfile(name)]
    if missing:
        print(f"[stage] {args.stage}: FAILED, outputs missing: {' '.join(missing)}", flush=True)
        return 1

    # Record the stamp
    with open(stamp_path, "w") as handle:
        json.dump({"key": key, "inputs": sorted(set(inputs)), "command": args.command,
                   "seconds": round(elapsed, 1)}, handle, indent=1)
    print(f"[stage] {args.stage}: done in {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
