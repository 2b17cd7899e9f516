#!/usr/bin/env python3
# ============================================================================
# run_guide.py  Runs every command shown in the user guide
# ============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import sysconfig
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
GUIDE = ROOT / "doc" / "user_guide.rst"
BOARD = re.compile(r"--ftdi \S+")

# Commands that need a trained link, run by the release target only
RELEASE_ONLY = ("bringup", "restore", "pattern-test")


def release_only(text):
    """A trained link's command, or a scenario played on a device, which
    make host-scenario plays with the model comparison in CI"""
    words = f" {text} "
    return any(f" {word} " in words for word in RELEASE_ONLY) or (" scenario " in words and "--check" not in words)


def blocks(text):
    """Code blocks of the guide as (language, first line number, lines)"""
    lines = text.splitlines()
    found = []
    k = 0
    while k < len(lines):
        match = re.match(r"^\.\. code-block:: (\w+)\s*$", lines[k])
        if not match:
            k += 1
            continue
        start = k + 2
        body = []
        k = start
        while k < len(lines) and (not lines[k].strip() or lines[k].startswith("   ")):
            body.append(lines[k][3:])
            k += 1
        while body and not body[-1].strip():
            body.pop()
        found.append((match.group(1), start + 1, body))
    return found


def steps_of(text):
    """Shell commands with the output lines shown after them, and Python blocks"""
    steps = []
    for language, number, body in blocks(text):
        if language == "python":
            steps.append(("python", number, "\n".join(body), []))
            continue
        for offset, line in enumerate(body):
            if line.startswith("$ "):
                steps.append(("shell", number + offset, line[2:], []))
            elif line.strip() and steps and steps[-1][0] == "shell" and steps[-1][1] >= number:
                steps[-1][3].append(line)
    return steps


def shape(line):
    return re.sub(r"\d+(\.\d+)?(e[+-]?\d+)?", "#", re.sub(r"0x[0-9A-Fa-f]+", "#", line)).split()


def run(step, work, binary, limit):
    kind, number, text, shown = step
    start = time.monotonic()
    if kind == "python":
        command = [sys.executable, "-c", text.replace('"build/tb/obj/tb_top"', repr(str(binary)))]
        label = f"python block at line {number}"
    else:
        name = f"line{number}"
        text = BOARD.sub(f"--sim {shlex.quote(str(binary))} --sim-log {name}.log", text)
        text = text.replace("--sim build/tb/obj/tb_top", f"--sim {shlex.quote(str(binary))} --sim-log {name}.log")
        command = ["bash", "-c", text]
        label = f"line {number}: {text}"
    # The installed command sits beside the interpreter that runs this script
    scripts = [sysconfig.get_path("scripts"), sysconfig.get_path("scripts", f"{os.name}_user")]
    environment = dict(os.environ, PATH=os.pathsep.join(scripts + [os.environ.get("PATH", "")]))
    try:
        process = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=limit,
                                 env=environment)
        code, output = process.returncode, process.stdout + process.stderr
    except subprocess.TimeoutExpired:
        code, output = None, f"no end within {limit} s"
    seconds = time.monotonic() - start

    problems = []
    if code != 0:
        problems.append(f"exit code {code}")
    lines = [line for line in output.splitlines() if line.strip()]
    for expected in shown:
        if not any(shape(line) == shape(expected) for line in lines):
            problems.append(f"no output line like '{expected}'")
    passed = not problems
    report = f"{'PASS' if passed else 'FAIL'}  {label}  {seconds:.0f} s"
    if not passed:
        report += "\n" + "\n".join(f"    {p}" for p in problems)
        report += "\n" + "\n".join(f"    | {line}" for line in output.splitlines()[-15:])
    return passed, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, help="top-level testbench binary")
    parser.add_argument("--work", required=True, help="scratch folder for the commands")
    parser.add_argument("--set", choices=("ci", "release"), default="ci")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=int, default=1800, help="wall seconds per command")
    parser.add_argument("--guide", default=str(GUIDE), help="document whose commands are run")
    args = parser.parse_args()

    binary = pathlib.Path(os.path.abspath(args.binary))
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    for name in ("tests", "host"):
        link = work / name
        if not link.exists():
            link.symlink_to(ROOT / name)

    guide = pathlib.Path(args.guide)
    steps = steps_of(guide.read_text())
    if args.set == "ci":
        steps = [s for s in steps if not release_only(s[2])]
    if not binary.is_file():
        print(f"FAIL  testbench binary {binary} missing")
        return 1
    if not steps:
        print(f"FAIL  no commands found in {guide}")
        return 1

    # Files that later commands read are made first, in the guide's order
    first = [s for s in steps if s[0] == "shell" and re.search(r"\b(build|install)\b", s[2]) and "--sim" not in s[2]
             and "--ftdi" not in s[2]]
    rest = [s for s in steps if s not in first]
    chained = [s for s in rest if any(f" {word} " in f" {s[2]} " for word in RELEASE_ONLY)]
    rest = [s for s in rest if s not in chained]

    failed = 0
    for step in first:
        passed, report = run(step, work, binary, args.limit)
        print(report, flush=True)
        failed += not passed
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for passed, report in pool.map(lambda s: run(s, work, binary, args.limit), rest):
            print(report, flush=True)
            failed += not passed
    for step in chained:
        passed, report = run(step, work, binary, args.limit)
        print(report, flush=True)
        failed += not passed

    total = len(first) + len(rest) + len(chained)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
