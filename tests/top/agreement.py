#!/usr/bin/env python3
# ============================================================================
# agreement.py  Receive link state of two testbench builds compared
# ============================================================================
"""Usage: agreement.py PLAIN_LOG COVERAGE_LOG

Takes from each log of one case the receive lines of the testbench (trained
delay, bit slip and arrival of every port after power-up and after every
relock, and the sampling points) with their simulation times, and fails on
any difference, on a log without a passing result and on a log without a
power-up line for each of the four ports.
"""

import re
import sys
from pathlib import Path

LINK_LINE = re.compile(r"^\d+ ns: rx\d(: release | enabled again | after | sampling point ).*$", re.M)
POWER_UP = re.compile(r"^\d+ ns: rx(\d): release \d+, (?:age \d+, )?arrival \d+, delay \d+, slip \d+", re.M)
RESULT = re.compile(r"^RESULT \S+: PASS", re.M)


def read_log(path):
    """Link lines of one log, and the reasons it cannot be compared."""
    problems = []
    if not path.is_file():
        return [], [f"{path}: missing"]
    text = path.read_text(errors="replace")
    if not RESULT.search(text):
        problems.append(f"{path}: no passing RESULT line")
    ports = sorted({int(port) for port in POWER_UP.findall(text)})
    if ports != [0, 1, 2, 3]:
        problems.append(f"{path}: power-up link state for ports {ports}, expected 0 to 3")
    return [match.group(0) for match in LINK_LINE.finditer(text)], problems


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    plain_path, coverage_path = Path(sys.argv[1]), Path(sys.argv[2])
    plain, problems = read_log(plain_path)
    coverage, more = read_log(coverage_path)
    problems += more

    differences = 0
    for index in range(max(len(plain), len(coverage))):
        left = plain[index] if index < len(plain) else "(none)"
        right = coverage[index] if index < len(coverage) else "(none)"
        if left == right:
            print(f"    {left}")
        else:
            differences += 1
            print(f"  plain     {left}")
            print(f"  coverage  {right}")

    for problem in problems:
        print(f"FAIL  {problem}")
    if differences:
        print(f"FAIL  {differences} of {max(len(plain), len(coverage))} link lines differ between the builds")
    if problems or differences:
        return 1
    print(f"PASS  {len(plain)} link lines agree between the builds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
