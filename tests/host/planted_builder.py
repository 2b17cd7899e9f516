#!/usr/bin/env python3
# ============================================================================
# planted_builder.py  Faulty builders around wobbegong build
# ============================================================================

import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FALLBACK = ROOT / "tests" / "cases" / "host_rayleigh.txt"


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("silent", "unnamed"):
        sys.exit("usage: planted_builder.py silent|unnamed CLI build DESCRIPTION -o PROFILE [--words FILE]")
    mode, cli, args = sys.argv[1], shlex.split(sys.argv[2]), sys.argv[3:]
    done = subprocess.run(cli + args, capture_output=True, text=True)
    if done.returncode == 0 or args[0] != "build":
        sys.stdout.write(done.stdout)
        sys.stderr.write(done.stderr)
        return done.returncode

    # A builder that clamps in silence hands back some valid profile instead
    if mode == "silent":
        return subprocess.run(cli + ["build", str(FALLBACK)] + args[2:], capture_output=True).returncode

    # A builder whose refusal names neither the line nor the field
    message = re.sub(r"\S+\.txt:\d+", "the description", done.stdout + done.stderr)
    message = re.sub(r"\b(?:[A-Z][A-Z_0-9]*|seed|crest|rxcorr|txcorr|path|output|delay)\b", "a field", message)
    sys.stderr.write(message)
    return done.returncode


if __name__ == "__main__":
    sys.exit(main())
