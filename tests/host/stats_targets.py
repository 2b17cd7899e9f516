#!/usr/bin/env python3
# ============================================================================
# stats_targets.py  K-factor and power per tap of a description
# ============================================================================

import math
import pathlib
import sys

import reference


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stats_targets.py DESCRIPTION")
    description = reference.parse(pathlib.Path(sys.argv[1]).read_text())
    arguments = []
    for l in range(reference.TAPS):
        paths = [p for (j, i, tap), p in description.paths.items() if tap == l and p.enabled]
        if not paths:
            continue
        if any(p.k != paths[0].k or not math.isclose(p.power, paths[0].power) for p in paths):
            sys.exit(f"{sys.argv[1]}: tap {l} has more than one K or power, so one Rice law does not fit it")
        arguments += ["--tap", str(l), repr(paths[0].k), repr(paths[0].power)]
    if not arguments:
        sys.exit(f"{sys.argv[1]}: no enabled tap")
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
