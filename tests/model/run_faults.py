#!/usr/bin/env python3
# ============================================================================
# run_faults.py  Planted model faults against the model test suite
# ============================================================================

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODEL = Path("model/fce_model.cpp")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def read_table(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key = line[:8].strip()
        value = line[8:] if key in ("old", "new") else line[8:].strip()
        if key == "fault":
            faults.append({"name": value, "expect": [], "old": None, "new": None, "line": number})
        elif key in ("expect", "old", "new") and faults:
            if key == "expect":
                faults[-1]["expect"].append(value)
            else:
                faults[-1][key] = value
        else:
            raise SystemExit(f"{path}:{number}: cannot parse")
    for fault in faults:
        if not fault["name"] or not fault["expect"] or fault["old"] is None or fault["new"] is None:
            raise SystemExit(f"{path}:{fault['line']}: fault needs a name, expect, old and new")
    return faults


def plant(fault, source):
    lines = source.split("\n")
    hits = [i for i, line in enumerate(lines) if line == fault["old"]]
    if len(hits) != 1:
        raise RuntimeError(f"old line found {len(hits)} times in {MODEL}")
    if fault["new"]:
        lines[hits[0]] = fault["new"]
    else:
        del lines[hits[0]]
    return "\n".join(lines)


def run_fault(fault, args):
    work = Path(args.out) / fault["name"]
    work.mkdir(parents=True, exist_ok=True)
    (work / "fce_model.cpp").write_text(plant(fault, MODEL.read_text()))

    cxx = shlex.split(args.cxx)
    flags = shlex.split(args.flags)
    subprocess.run(cxx + flags + ["-Imodel", "-c", str(work / "fce_model.cpp"), "-o", str(work / "fce_model.o")],
                   check=True, capture_output=True, text=True)
    subprocess.run(cxx + flags + args.objects + [str(work / "fce_model.o"), "-o", str(work / "model_tests")],
                   check=True, capture_output=True, text=True)
    log = work / "model_tests.log"
    with open(log, "w") as out:
        result = subprocess.run([str(work / "model_tests"), "--tables", args.tables, "--work", str(work / "work")],
                                stdout=out, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    closing = CLOSING.findall(text)
    if not closing:
        return f"no closing line in {log}"
    failed_count = int(closing[-1][1])
    failed = re.findall(r"^FAIL (\w+)", text, re.MULTILINE)
    missing = [name for name in fault["expect"] if name not in failed]
    if result.returncode == 0 or failed_count == 0:
        return "suite passed"
    if missing:
        return "not failed in " + ", ".join(missing)
    print(f"model-faults: {fault['name']}: caught, {failed_count} tests failed: {', '.join(failed)}", flush=True)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tables", default="rtl/tables")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cxx", default="g++")
    parser.add_argument("--flags", default="-std=c++17 -O2")
    parser.add_argument("objects", nargs="+")
    args = parser.parse_args()

    faults = read_table(args.table)
    misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_fault, fault, args): fault for fault in faults}
        for future in concurrent.futures.as_completed(futures):
            fault = futures[future]
            try:
                problem = future.result()
            except Exception as error:
                problem = f"could not run: {error}"
            if problem:
                misses += 1
                print(f"model-faults: FAIL {fault['name']}: {problem}", flush=True)
    print(f"{len(faults) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
