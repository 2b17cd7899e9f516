#!/usr/bin/env python3
# ============================================================================
# run_top.py  Runs top-level testbench cases and counts results
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

CASES = pathlib.Path(__file__).with_name("top_cases.txt")
ROOT = pathlib.Path(__file__).resolve().parents[2]


def read_cases(sets):
    cases = []
    for number, line in enumerate(CASES.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = re.split(r"\s{2,}", line)
        if len(fields) != 4:
            sys.exit(f"{CASES}:{number}: expected set, case, expectation and plusargs")
        if fields[0] in sets:
            cases.append((fields[1], fields[2], fields[3].split()))
    return cases


def run_case(binary, logs, name, expect, plusargs, limit):
    """Runs one case and prints its summary as one block."""
    log = logs / f"{name}.log"
    command = [str(binary.resolve()), f"+case={name}"] + plusargs
    start = time.monotonic()
    try:
        with log.open("w") as output:
            process = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                     timeout=limit)
        code = process.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")

    result = re.search(r"^RESULT \S+: (PASS|FAIL)", text, re.M)
    reason = ""
    if code is None:
        passed, reason = False, f"no result within {limit} s"
    elif result is None:
        passed, reason = False, f"no RESULT line, exit code {code}"
    elif expect == "pass":
        passed = code == 0 and result.group(1) == "PASS"
        if not passed:
            first = re.search(r"^FAIL: .*$", text, re.M)
            reason = first.group(0) if first else f"exit code {code}"
    else:
        pattern = expect.split(":", 1)[1]
        seen = re.search(r"^FAIL: .*" + re.escape(pattern), text, re.M)
        passed = code != 0 and result.group(1) == "FAIL" and seen is not None
        reason = f"reported as expected: {seen.group(0)}" if passed else f"'{pattern}' not reported"

    lines = [f"    {line}" for line in re.findall(
        r"^(?:(?:after the datapath reset )?input \d: offset.*|transmit pins:.*|latency spread.*|epoch \d output \d: \d+ samples.*"
        r"|\d+ ns: (?:arrivals \d.*|procedure: .*|sample ages.*))$",
        text, re.M)]
    lines.append(f"{'PASS' if passed else 'FAIL'}  {name}  {seconds:.0f} s  {reason}".rstrip())
    print("\n".join(lines), flush=True)
    latency = {int(port): float(ns) for port, ns in re.findall(r"^input (\d): offset -?\d+, latency ([\d.]+) ns", text, re.M)}
    return passed, latency


def same_latency(group, results, tolerance_ns):
    """Every run of a group must show the same latency on every input."""
    reference_name, reference = results[0]
    passed = len(reference) == 4
    for name, latency in results[1:]:
        for port in range(4):
            if port not in latency or port not in reference or abs(latency[port] - reference[port]) > tolerance_ns:
                passed = False
                print(f"    input {port}: {latency.get(port)} ns in {name}, {reference.get(port)} ns in {reference_name}")
    print(f"{'PASS' if passed else 'FAIL'}  latency group {group} over {len(results)} runs")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--set", action="append", required=True, dest="sets")
    parser.add_argument("--limit", type=int, default=1800, help="wall seconds per case")
    parser.add_argument("--jobs", type=int, default=1, help="cases run at once")
    args = parser.parse_args()

    binary = pathlib.Path(args.binary)
    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    cases = read_cases(args.sets)
    failed = 0
    if not binary.is_file():
        print(f"FAIL  testbench binary {binary} missing")
        failed += 1
    elif not cases:
        print(f"FAIL  no cases in sets {', '.join(args.sets)}")
        failed += 1
    else:
        groups = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_case, binary, logs, name, expect, plusargs, args.limit)
                       for name, expect, plusargs in cases]
            for (name, expect, plusargs), future in zip(cases, futures):
                passed, latency = future.result()
                failed += not passed
                group = next((a.split("=", 1)[1] for a in plusargs if a.startswith("+latency_group=")), None)
                if group:
                    groups.setdefault(group, []).append((name, latency))
        for group, results in groups.items():
            cases.append((f"latency group {group}", "pass", []))
            failed += not same_latency(group, results, 1.0)
    passed = len(cases) - failed if binary.is_file() and cases else 0
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
