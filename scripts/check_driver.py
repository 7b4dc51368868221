#!/usr/bin/env python3
"""Driver rules check: headers, no floating point, no allocation, no state outside the context."""

import re
import subprocess
import sys

FORBIDDEN_WORDS = ("float", "double", "malloc", "calloc", "realloc", "free")


def check(source, obj, allowed):
    problems = []
    text = open(source, encoding="utf-8").read()
    code = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

    print(f"check_driver: headers of {source}")
    for header in re.findall(r'#\s*include\s*[<"]([^>"]+)[>"]', code):
        if header not in allowed:
            problems.append(f"header {header} is not allowed")

    print(f"check_driver: floating point and allocation in {source}")
    for word in FORBIDDEN_WORDS:
        if re.search(rf"\b{word}\b", code):
            problems.append(f"'{word}' appears in the driver")

    print(f"check_driver: data and bss symbols of {obj}")
    listing = subprocess.run(["nm", obj], check=True, capture_output=True, text=True).stdout
    for line in listing.splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[-2] in "BbDdCcGgSsVv" and len(fields[-2]) == 1:
            problems.append(f"object holds state: {line.strip()}")
        if len(fields) >= 2 and fields[-2] == "U" and fields[-1] not in ("memset", "memcpy", "_GLOBAL_OFFSET_TABLE_"):
            problems.append(f"object calls {fields[-1]}")
    return problems


def main():
    if len(sys.argv) < 4:
        print("usage: check_driver.py SOURCE OBJECT ALLOWED_HEADER...")
        return 2
    problems = check(sys.argv[1], sys.argv[2], set(sys.argv[3:]))
    for problem in problems:
        print(f"check_driver: FAIL: {problem}")
    if problems:
        return 1
    print("check_driver: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
