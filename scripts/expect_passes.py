#!/usr/bin/env python3
"""Pass and fail count check for a test driver."""

import re
import sys


def main():
    verdicts = []
    for line in sys.stdin:
        sys.stdout.write(line)
        sys.stdout.flush()
        match = re.fullmatch(r"(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?", line.strip())
        if match:
            verdicts.append((int(match.group(1)), int(match.group(2))))

    # Judge the last closing line only
    if not verdicts:
        print("expect_passes: FAIL, the driver printed no 'N passed, N failed' line", file=sys.stderr)
        return 1
    passed, failed = verdicts[-1]
    if failed or not passed:
        print(f"expect_passes: FAIL, {passed} passed and {failed} failed", file=sys.stderr)
        return 1
    print(f"expect_passes: {passed} cases passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
