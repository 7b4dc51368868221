#!/usr/bin/env python3
"""RTL file list check."""

import glob
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: check_file_list.py FILE_LIST RTL_FOLDER", file=sys.stderr)
        return 2
    list_path, folder = sys.argv[1], sys.argv[2]
    with open(list_path) as handle:
        listed = [line.split("#")[0].strip() for line in handle]
    listed = [name for name in listed if name]
    problems = []

    # Listed files must exist once each
    for name in sorted(set(listed)):
        if listed.count(name) > 1:
            problems.append(f"{name} is listed {listed.count(name)} times")
        if not os.path.isfile(name):
            problems.append(f"{name} is listed but missing")

    # Every RTL source must be listed, the package first
    for name in sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.v"))):
        if name not in listed:
            problems.append(f"{name} is not in {list_path}")
    packages = [name for name in listed if name.endswith("_pkg.sv")]
    if packages and listed[:len(packages)] != packages:
        problems.append("packages must come first in the list")

    for problem in problems:
        print(f"check_file_list: {problem}", file=sys.stderr)
    print(f"check_file_list: {len(listed)} files listed, {len(problems)} problems", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
