#!/usr/bin/env python3
# ============================================================================
# check_device.py  Device, package and speed of every nextpnr call
# ============================================================================

import argparse
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Target device
DEVICE = "--85k"
PACKAGE = "CABGA756"
SPEED = "8"
# Options that let a run pass with a timing miss, an unconstrained pin or an
# untimed loop, so no sign-off figure could come from it
WAIVERS = {"--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk"}
DEVICE_FLAGS = {"--12k", "--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k",
                "--um5g-25k", "--um5g-45k", "--um5g-85k"}


def logical_lines(text):
    """Lines with continuations joined and comments dropped, with their first line number."""
    joined, first = "", None
    for number, line in enumerate(text.split("\n"), 1):
        line = re.sub(r"(?:^|(?<=\s))#.*$", "", line)
        if first is None:
            first = number
        if line.rstrip().endswith("\\"):
            joined += line.rstrip()[:-1] + " "
            continue
        yield first, joined + line
        joined, first = "", None
    if joined:
        yield first, joined


def calls(path):
    """Argument lists of the nextpnr-ecp5 calls in one script or makefile."""
    for number, line in logical_lines(path.read_text()):
        for command in re.split(r"&&|\|\||[;|&()]", line):
            try:
                words = shlex.split(command, posix=True)
            except ValueError as error:
                if "nextpnr-ecp5" in command:
                    yield number, None, f"cannot split the command: {error}"
                continue
            for index, word in enumerate(words):
                if word == "nextpnr-ecp5" or word.endswith("/nextpnr-ecp5"):
                    yield number, words[index + 1:], ""
                    break


def options(arguments):
    """Device options as (name, value) pairs, '--opt=value' split."""
    found = []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        name, equals, value = word.partition("=")
        if name in DEVICE_FLAGS:
            found.append((name, None))
        elif name in ("--package", "--speed"):
            if not equals:
                index += 1
                value = arguments[index] if index < len(arguments) else ""
            found.append((name, value))
        index += 1
    return found


def check(path, errors):
    count = 0
    for number, arguments, problem in calls(path):
        where = f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}:{number}"
        count += 1
        if arguments is None:
            errors.append(f"{where}: {problem}")
            continue
        found = options(arguments)
        devices = [name for name, _ in found if name in DEVICE_FLAGS]
        packages = [value for name, value in found if name == "--package"]
        speeds = [value for name, value in found if name == "--speed"]
        if devices != [DEVICE]:
            errors.append(f"{where}: device {' '.join(devices) or 'not given'}, must be {DEVICE} alone")
        if packages != [PACKAGE]:
            errors.append(f"{where}: package {' '.join(packages) or 'not given'}, must be {PACKAGE} once")
        if speeds != [SPEED]:
            errors.append(f"{where}: speed grade {' '.join(speeds) or 'not given'}, must be {SPEED} once")
        for waiver in sorted({word.partition("=")[0] for word in arguments} & WAIVERS):
            errors.append(f"{where}: {waiver} is not allowed")
    return count


def main():
    parser = argparse.ArgumentParser(description="Require LFE5U-85F, CABGA756, speed 8 and no waiver in every nextpnr call.")
    parser.add_argument("files", nargs="*",
                        help="scripts and makefiles (default flow/*.sh, the run scripts in runs/, "
                             "the unit benches' scripts and Makefile)")
    args = parser.parse_args()

    default = (sorted(ROOT.glob("flow/*.sh")) + sorted(ROOT.glob("runs/*/*.sh")) +
               sorted(ROOT.glob("tests/unit/*/*.sh")) + [ROOT / "Makefile"])
    files = [Path(name).resolve() for name in args.files] or default
    errors = []
    count = 0
    for path in files:
        if not path.is_file():
            errors.append(f"{path}: missing")
            continue
        count += check(path, errors)
    if count == 0:
        errors.append("no nextpnr-ecp5 call found")
    for error in errors:
        print(f"check_device: error: {error}")
    if errors:
        return 1
    print(f"check_device: {count} nextpnr-ecp5 calls in {len(files)} files, all LFE5U-85F-8 {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
