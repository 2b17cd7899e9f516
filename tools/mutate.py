#!/usr/bin/env python3
# ============================================================================
# mutate.py  Draws planted faults and requires the checks to catch them
# ============================================================================

import argparse
import concurrent.futures
import importlib.util
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.txt"
OUT = ROOT / "build" / "mutants"
PYTHON = sys.executable or "python3"

KINDS = ("rtl", "constraints", "flow")
STATUSES = ("active", "equivalent")
DEFAULT_CHECK = {"rtl": "lint+tb", "constraints": "check-pins", "flow": "check-flow"}
COMMAND_CHECKS = {
    "check-pins": ["make", "--no-print-directory", "check-pins"],
    "lint":       ["make", "--no-print-directory", "lint"],
    "check-flow": [PYTHON, "flow/check_device.py"],
    "link-sim":   ["make", "--no-print-directory", "link-sim", "LINK_PHASES=0 1250", "LINK_JOBS=2"],
}
# Processes that a check takes from the job limit
COMMAND_JOBS = {"link-sim": 2}

# The fast case goes first, with one update after the switch instead of three,
# because most faults show before the tail. The CI cases follow unchanged.
FAST_CASE = "switch_short"
FAST_PLUSARGS = ["+tail_updates=1"]
CASE_LIMIT = 300


def uses_tb(check):
    return any(step.startswith("tb") for step in check.split("+"))


def valid_check(check):
    """Steps joined by '+', each a command check, tb or tb:<case>."""
    return all(step in COMMAND_CHECKS or re.fullmatch(r"tb(?::\w+)?", step) for step in check.split("+"))


def case_runs(cases, only=None):
    """(case, log label, plusargs) in the order tried, None if the case is unknown."""
    if only is not None:
        return [(only, only, cases[only][1])] if only in cases else None
    runs = []
    if FAST_CASE in cases:
        plusargs = cases[FAST_CASE][1]
        for extra in FAST_PLUSARGS:
            key = extra.split("=", 1)[0] + "="
            plusargs = [arg for arg in plusargs if not arg.startswith(key)] + [extra]
        runs.append((FAST_CASE, FAST_CASE + ".fast", plusargs))
    return runs + [(name, name, plusargs) for name, (_, plusargs) in cases.items()]


# ============================================================================
# Candidate lines
# ============================================================================

def repository_files(root=ROOT):
    """Tracked files and untracked ones that git does not ignore."""
    try:
        listing = subprocess.run(["git", "-C", str(root), "ls-files", "-z", "--cached", "--others",
                                  "--exclude-standard"], check=True, capture_output=True, text=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"mutate: cannot list the repository's files: {error}")
    return sorted({name for name in listing.stdout.split("\0") if name and (root / name).is_file()})


def candidate_files(kind, files):
    if kind == "rtl":
        return [name for name in files if name.startswith("rtl/") and name.endswith(".sv")
                and not name.endswith("_pkg.sv")]
    if kind == "constraints":
        return [name for name in files if name.startswith("constraints/") and name.endswith(".lpf")]
    return [name for name in files if re.fullmatch(r"flow/[^/]+\.sh", name) or name == "Makefile"]


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def mask_sv(text):
    """Comments and strings blanked, line breaks and columns kept."""
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', blank, text, flags=re.S)


def mask_hash_comments(text):
    return re.sub(r"(?m)(?:^|(?<=\s))#[^\n]*|//[^\n]*", blank, text)


# Lines that only simulation or elaboration sees
SKIP_SV = re.compile(r"^\s*`|\$(?:display|error|fatal|warning|info|write|finish|stop|readmem\w*)\b|\bassert\b")


# ============================================================================
# Operators
# ============================================================================
# Each operator returns (start, end, replacement) for every site on a line,
# found on the masked line. depth[i] is the parenthesis depth at column i.

def op_eq_ne(code, depth):
    return [(m.start(), m.end(), "!=" if m.group() == "==" else "==")
            for m in re.finditer(r"(?<![=!<>])(?:==|!=)(?![=?])", code)]


def op_lt_le(code, depth):
    # Only inside parentheses, where <= cannot be a nonblocking assignment
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    return [(m.start(), m.end(), swap[m.group()])
            for m in re.finditer(r"(?<![<>=!\-])(?:<=|>=|<(?![<>=])|>(?![<>=]))", code)
            if depth[m.start()] > 0]


KEYWORDS = {"return", "begin", "else", "if", "case", "default", "assign", "and", "or", "not", "inside"}


def op_add_sub(code, depth):
    sites = []
    for m in re.finditer(r"(?<![+\-])[+\-](?![+\-=:>])", code):
        before = code[:m.start()].rstrip()
        if not before or not re.search(r"[\w)\]}]$", before):
            continue
        word = re.search(r"[\w']+$", before)
        if word and (word.group() in KEYWORDS or re.fullmatch(r"\d+(?:\.\d+)?[eE]", word.group())):
            continue
        sites.append((m.start(), m.end(), "-" if m.group() == "+" else "+"))
    return sites


def op_and_or(code, depth):
    return [(m.start(), m.end(), "||" if m.group() == "&&" else "&&")
            for m in re.finditer(r"(?<![&|])(?:&&|\|\|)(?![&|])", code)]


def op_bit_flip(code, depth):
    return [(m.start(), m.end(), "1'b1" if m.group() == "1'b0" else "1'b0")
            for m in re.finditer(r"(?<![\w'])1'b[01](?!\w)", code)]


def op_const_plus_one(code, depth):
    return [(m.start(), m.end(), str(int(m.group().replace("_", "")) + 1))
            for m in re.finditer(r"(?<![\w'.$#`])\d[\d_]*(?![\w'.])", code)]


def op_site_next_ball(code, depth):
    return [(m.start(2), m.end(2), str(int(m.group(2)) + 1))
            for m in re.finditer(r'\bSITE\s+"([A-Z]+)(\d+)"', code)]


def op_lvds_to_lvcmos25(code, depth):
    return [(m.start(), m.end(), "IO_TYPE=LVCMOS25") for m in re.finditer(r"\bIO_TYPE\s*=\s*LVDS\b", code)]


def op_frequency_half(code, depth):
    return [(m.start(1), m.end(1), f"{float(m.group(1)) / 2:g}")
            for m in re.finditer(r'\bFREQUENCY\s+PORT\s+"[^"]+"\s+(\d+(?:\.\d+)?)', code)]


def op_speed_8_to_6(code, depth):
    return [(m.start(1), m.end(1), "6") for m in re.finditer(r"--speed(?:\s+|=)(8)\b", code)]


def op_drop_package(code, depth):
    return [(m.start(), m.end(), "") for m in re.finditer(r"\s--package(?:\s+|=)CABGA756\b", code)]


def op_package_381(code, depth):
    return [(m.start(1), m.end(1), "CABGA381")
            for m in re.finditer(r"--package(?:\s+|=)(CABGA756)\b", code)]


def op_device_45k(code, depth):
    return [(m.start(), m.end(), "--45k") for m in re.finditer(r"(?<![\w-])--85k\b", code)]


OPERATORS = {
    "rtl": {
        "eq_ne":            op_eq_ne,
        "lt_le":            op_lt_le,
        "add_sub":          op_add_sub,
        "and_or":           op_and_or,
        "bit_flip":         op_bit_flip,
        "const_plus_one":   op_const_plus_one,
    },
    "constraints": {
        "site_next_ball":   op_site_next_ball,
        "lvds_to_lvcmos25": op_lvds_to_lvcmos25,
        "frequency_half":   op_frequency_half,
    },
    "flow": {
        "speed_8_to_6":     op_speed_8_to_6,
        "drop_package":     op_drop_package,
        "package_381":      op_package_381,
        "device_45k":       op_device_45k,
    },
}


def line_sites(kind, path):
    """Yields (line number, line, {operator: sites}) for lines with a site."""
    text = path.read_text()
    masked = mask_sv(text) if kind == "rtl" else mask_hash_comments(text)
    depth_of, level = [], 0
    for char in masked:
        depth_of.append(level)
        level += (char == "(") - (char == ")")
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        code = masked[start:start + len(line)]
        depth = depth_of[start:start + len(line)]
        start += len(line) + 1
        if not code.strip() or (kind == "rtl" and SKIP_SV.search(code)):
            continue
        found = {name: sites for name, operator in OPERATORS[kind].items() if (sites := operator(code, depth))}
        if found:
            yield number, line, found


# ============================================================================
# Table
# ============================================================================

class Row:
    def __init__(self, ident, kind, file, line, operator, check, status, original, mutated, anchor=None):
        self.ident, self.kind, self.file, self.line = ident, kind, file, line
        self.operator, self.check, self.status = operator, check, status
        self.original, self.mutated, self.anchor = original, mutated, anchor

    def text(self):
        head = (f"{self.ident:<6}{self.kind:<13}{self.file:<30}{self.line:>5}  {self.operator:<18}"
                f"{self.check:<11} {self.status}")
        anchor = f"  @ {self.anchor}\n" if self.anchor else ""
        return f"{head}\n  - {self.original}\n  + {self.mutated}\n{anchor}"

    def where(self):
        return f"{self.file}:{self.line}"


TABLE_HEAD = """\
# ============================================================================
# table.txt  Planted faults, rows appended by tools/mutate.py draw or add
# ============================================================================
#
# Each row names the line and operator, the check that must catch the fault
# and its status, followed by the line before (-) and after (+) the change,
# indentation dropped, and for a line whose text occurs more than once, the
# line (@) after which its occurrence comes first. Rows are never rewritten
# or reordered by the script.
#
"""

COLUMNS = (f"# {'id':<4}{'kind':<13}{'file':<30}{'line':>5}  {'operator':<18}{'check':<12}status\n")
HEADER = re.compile(r"^(m\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_table(path):
    """Rows, every id named anywhere in the table, and format errors."""
    rows, named, used, errors = [], set(), set(), []
    lines = path.read_text().split("\n") if path.is_file() else []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.strip() or line.lstrip().startswith("#"):
            named.update(int(n) for n in re.findall(r"\bm(\d+)\b", line))
            continue
        match = HEADER.match(line)
        before = lines[index] if index < len(lines) else ""
        after = lines[index + 1] if index + 1 < len(lines) else ""
        if not match or not before.startswith("  - ") or not after.startswith("  + "):
            errors.append(f"{path}:{index}: not a row: {line}")
            continue
        index += 2
        anchor = None
        if index < len(lines) and lines[index].startswith("  @ "):
            anchor = lines[index][4:]
            index += 1
        ident, kind, file, number, operator, check, status = match.groups()
        row = Row(ident, kind, file, int(number), operator, check, status, before[4:], after[4:], anchor)
        if kind not in KINDS or operator not in OPERATORS[kind]:
            errors.append(f"{path}:{index - 2}: {ident}: unknown kind or operator")
        if status not in STATUSES:
            errors.append(f"{path}:{index - 2}: {ident}: status must be one of {', '.join(STATUSES)}")
        if not valid_check(check):
            errors.append(f"{path}:{index - 2}: {ident}: unknown check {check}")
        if int(ident[1:]) in used:
            errors.append(f"{path}:{index - 2}: {ident}: id used twice")
        used.add(int(ident[1:]))
        rows.append(row)
    return rows, named | used, errors


# ============================================================================
# Draw
# ============================================================================

def changed_lines(revision, name):
    """Line numbers of the file that differ from the given revision, None on an error."""
    try:
        listing = subprocess.run(["git", "-C", str(ROOT), "diff", "-U0", revision, "--", name],
                                 check=True, capture_output=True, text=True)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"mutate: cannot compare {name} with {revision}: {error}")
        return None
    lines = set()
    for start, count in re.findall(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", listing.stdout, re.M):
        lines.update(range(int(start), int(start) + (1 if count == "" else int(count))))
    return lines


def draw(args):
    path = Path(args.table)
    rows, used, errors = read_table(path)
    if errors:
        print("\n".join(errors))
        return 1

    taken = {(row.file, row.line) for row in rows} | {(row.file, row.original) for row in rows}
    candidates = []
    names = candidate_files(args.kind, repository_files())
    if args.file:
        missing = sorted(set(args.file) - set(names))
        if missing:
            print(f"mutate: not a {args.kind} candidate file: {', '.join(missing)}")
            return 1
        names = [name for name in names if name in args.file]
    for name in names:
        changed = changed_lines(args.changed_since, name) if args.changed_since else None
        if changed is None and args.changed_since:
            return 1
        for number, line, found in line_sites(args.kind, ROOT / name):
            if changed is not None and number not in changed:
                continue
            if (name, number) not in taken and (name, line.strip()) not in taken:
                candidates.append((name, number, line, found))
    if len(candidates) < args.count:
        print(f"mutate: only {len(candidates)} {args.kind} candidate lines left, {args.count} asked for")
        return 1

    random_source = random.Random(f"wobbegong-mutants:{args.kind}:{args.seed}")
    picked = random_source.sample(candidates, args.count)
    next_id = max(used, default=0) + 1
    drawn = []
    for name, number, line, found in picked:
        operator = random_source.choice(sorted(found))
        start, end, replacement = random_source.choice(found[operator])
        indent = len(line) - len(line.lstrip())
        mutated = (line[:start] + replacement + line[end:])[indent:].rstrip()
        drawn.append(Row(f"m{next_id:03d}", args.kind, name, number, operator,
                         args.check or DEFAULT_CHECK[args.kind], "active", line.strip(), mutated))
        next_id += 1

    text = "" if path.is_file() else TABLE_HEAD + COLUMNS
    if path.is_file() and not path.read_text().endswith("\n"):
        text += "\n"
    files = "".join(f" --file {name}" for name in args.file or [])
    if args.changed_since:
        files += f" --changed-since {args.changed_since}"
    text += f"\n# draw --seed {args.seed} --count {args.count} --kind {args.kind}{files}: "
    text += " ".join(row.ident for row in drawn) + "\n"
    text += "".join(row.text() for row in drawn)
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("a") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


# ============================================================================
# Add
# ============================================================================

def occurrences(lines, original, anchor=None):
    """Indexes of the lines equal to original, or with an anchor, of the first
    such line after each line equal to the anchor."""
    matches = [index for index, line in enumerate(lines) if line.strip() == original]
    if anchor is None:
        return matches
    found = set()
    for start, line in enumerate(lines):
        if line.strip() == anchor:
            following = next((index for index in matches if index > start), None)
            if following is not None:
                found.add(following)
    return sorted(found)


def add(args):
    """Appends one row for a fault named by its line, operator and site."""
    path = Path(args.table)
    rows, used, errors = read_table(path)
    if errors:
        print("\n".join(errors))
        return 1
    if args.file not in candidate_files(args.kind, repository_files()):
        print(f"mutate: not a {args.kind} candidate file: {args.file}")
        return 1
    found = next((item for item in line_sites(args.kind, ROOT / args.file) if item[0] == args.line), None)
    if found is None or args.operator not in found[2]:
        print(f"mutate: {args.operator} has no site on {args.file}:{args.line}")
        return 1
    number, line, sites = found
    lines = (ROOT / args.file).read_text().split("\n")
    if args.anchor is not None and number - 1 not in occurrences(lines, line.strip(), args.anchor):
        print(f"mutate: {args.file}:{number} is not the first '{line.strip()}' after a line '{args.anchor}'")
        return 1
    if args.anchor is None and len(occurrences(lines, line.strip())) > 1:
        print(f"mutate: '{line.strip()}' occurs more than once in {args.file}; name an --anchor")
        return 1
    if args.site >= len(sites[args.operator]):
        print(f"mutate: {args.file}:{args.line} has {len(sites[args.operator])} sites of {args.operator}")
        return 1
    if any(row.where() == f"{args.file}:{number}" or (row.file, row.original) == (args.file, line.strip())
           for row in rows):
        print(f"mutate: {args.file}:{number} is already in the table")
        return 1

    start, end, replacement = sites[args.operator][args.site]
    indent = len(line) - len(line.lstrip())
    mutated = (line[:start] + replacement + line[end:])[indent:].rstrip()
    row = Row(f"m{max(used, default=0) + 1:03d}", args.kind, args.file, number, args.operator,
              args.check or DEFAULT_CHECK[args.kind], "active", line.strip(), mutated, args.anchor)

    text = "" if path.read_text().endswith("\n") else "\n"
    anchor = f" --anchor '{args.anchor}'" if args.anchor else ""
    text += (f"\n# add --kind {args.kind} --file {args.file} --line {number} --operator {args.operator}"
             f" --site {args.site}{anchor}: {row.ident}\n")
    text += row.text() + f"  # named: {args.reason}\n"
    with path.open("a") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


# ============================================================================
# Run
# ============================================================================

class Slots:
    """Counts processes so that builds and cases share one job limit."""

    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    def take(self, count):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


class Runner:
    def __init__(self, args, files):
        self.args = args
        self.files = files
        self.slots = Slots(args.jobs)
        self.build_jobs = min(args.build_jobs, args.jobs)
        self.out = Path(args.out).resolve()
        self.base = self.out / "base"
        self.cache = {}
        self.locks = {}
        self.lock = threading.Lock()
        self.environment = dict(os.environ, TMPDIR="/tmp")

    # Shared steps

    def once(self, key, work):
        with self.lock:
            lock = self.locks.setdefault(key, threading.Lock())
        with lock:
            if key not in self.cache:
                self.cache[key] = work()
            return self.cache[key]

    def command(self, command, cwd, log, jobs=1, limit=None):
        self.slots.take(jobs)
        try:
            with open(log, "w") as output:
                return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                      env=self.environment, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            Path(log).write_text(f"cannot run {command[0]}: {error}\n")
            return -1
        finally:
            self.slots.give(jobs)

    def copy(self, destination):
        if destination.exists():
            shutil.rmtree(destination)
        for name in self.files:
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)

    def build(self, tree):
        """Testbench binary of one tree, None and a reason if it fails."""
        code = self.command(["make", "--no-print-directory", "top-build", "TOP_BUILD=build/tb",
                             f"TOP_JOBS={self.build_jobs}"], tree, tree / "build.log", jobs=self.build_jobs)
        binary = tree / "build" / "tb" / "obj" / "tb_top"
        if code == 0 and binary.is_file():
            return binary, ""
        log = tree / "build" / "tb" / "verilator.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        error = re.search(r"^%Error(?!: Exiting)[^\n]*", text, re.M)
        return None, error.group(0) if error else f"build exit code {code}, see {tree / 'build.log'}"

    def ci_cases(self, tree):
        spec = importlib.util.spec_from_file_location(f"run_top_{tree.name}", tree / "tests/top/run_top.py")
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        return {name: (expect, plusargs) for name, expect, plusargs in module.read_cases({"ci"})}

    def run_case(self, binary, tree, name, plusargs, log):
        log.parent.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        code = self.command([str(binary), f"+case={name}"] + plusargs, tree, log, limit=CASE_LIMIT)
        seconds = time.monotonic() - start
        text = log.read_text(errors="replace")
        result = re.search(r"^RESULT \S+: (PASS|FAIL)", text, re.M)
        if code is None:
            return False, f"no result within {CASE_LIMIT} s", seconds
        if code == 0 and result and result.group(1) == "PASS":
            return True, "", seconds
        first = re.search(r"^FAIL: .*$", text, re.M)
        return False, first.group(0) if first else f"exit code {code}, no FAIL line", seconds

    # Baseline

    def base_tree(self):
        self.copy(self.base)
        return self.base

    def base_binary(self):
        if self.args.baseline_binary:
            # CI builds the unchanged testbench beside the planted faults
            binary = Path(self.args.baseline_binary).resolve()
            deadline = time.monotonic() + self.args.baseline_wait
            while not binary.is_file() and time.monotonic() < deadline:
                time.sleep(5)
            return (binary, "") if binary.is_file() else (None, f"{binary} missing")
        return self.build(self.once("tree", self.base_tree))

    def base_case(self, name, label, plusargs):
        def work():
            self.once("tree", self.base_tree)
            binary, reason = self.once("binary", self.base_binary)
            if binary is None:
                return False, f"baseline testbench does not build: {reason}"
            passed, reason, _ = self.run_case(binary, self.base, name, plusargs, self.base / "logs" / f"{label}.log")
            return passed, reason
        return self.once(("case", label), work)

    def base_command(self, check):
        def work():
            tree = self.once("tree", self.base_tree)
            return self.command(COMMAND_CHECKS[check], tree, tree / f"{check}.log",
                                jobs=COMMAND_JOBS.get(check, 1)) == 0
        return self.once(("command", check), work)

    # One row

    def apply(self, row, tree):
        path = tree / row.file
        if not path.is_file():
            return None
        lines = path.read_text().split("\n")
        matches = occurrences(lines, row.original, row.anchor)
        if not matches:
            return None
        index = min(matches, key=lambda index: (abs(index + 1 - row.line), index))
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row.mutated
        path.write_text("\n".join(lines))
        return index + 1

    def command_step(self, tree, check):
        if not self.base_command(check):
            return "error", f"{check} fails on the unchanged tree, see {self.base / (check + '.log')}"
        log = tree / f"{check}.log"
        code = self.command(COMMAND_CHECKS[check], tree, log, jobs=COMMAND_JOBS.get(check, 1))
        text = log.read_text(errors="replace")
        if check == "lint" and re.search(r"^%Error(?!: Exiting due to \d+ warning)", text, re.M):
            return "no build", "lint reports an error, not only warnings"
        build_log = tree / "build" / "link" / "sim" / "build.log"
        if check == "link-sim" and code != 0 and build_log.is_file() and \
                re.search(r"^%Error", build_log.read_text(errors="replace"), re.M):
            return "no build", "the link unit bench does not compile"
        if code == 0:
            return None
        first = next((line for line in text.splitlines()
                      if re.search(r"error|%Warning|[1-9]\d* failed", line, re.I)), "")
        return "killed", f"{check}: {first.strip()[:120]}"

    def tb_step(self, tree, check):
        binary, reason = self.build(tree)
        if binary is None:
            return ("no build", reason[:140]) if reason.startswith("%Error") else ("error", reason)
        cases = self.ci_cases(tree)
        runs = case_runs(cases, check.split(":", 1)[1] if ":" in check else None)
        if runs is None:
            return "error", f"no case {check.split(':', 1)[1]} in the ci set"
        # Cases run in batches of case_jobs, in list order, after the short
        # case alone. The first failing case of the first batch with a
        # failure catches the fault, so the outcome does not depend on which
        # case of a batch ends first.
        step = max(1, self.args.case_jobs)
        lead = 1 if runs[0][1] == FAST_CASE + ".fast" else 0
        batches = [runs[:lead]] if lead else []
        batches += [runs[first:first + step] for first in range(lead, len(runs), step)]
        for batch in batches:
            with concurrent.futures.ThreadPoolExecutor(max_workers=len(batch)) as pool:
                results = list(pool.map(
                    lambda run: self.run_case(binary, tree, run[0], run[2], tree / "logs" / f"{run[1]}.log"),
                    batch))
            for (name, label, plusargs), (passed, reason, seconds) in zip(batch, results):
                if passed:
                    continue
                base_passed, base_reason = self.base_case(name, label, plusargs)
                if not base_passed:
                    return "error", f"{label} fails on the unchanged design too: {base_reason}"
                return "killed", f"tb case {label} after {seconds:.0f} s: {reason[:120]}"
        return None

    def run_row(self, row):
        """Returns the outcome (killed, survived, no build, line gone, error) and a note."""
        tree = self.out / row.ident
        self.copy(tree)
        number = self.apply(row, tree)
        if number is None:
            return "line gone", f"'{row.original}' not found in {row.file}"
        moved = f", line now {number}" if number != row.line else ""

        # Steps in order, the first to fail catches the fault
        for step in row.check.split("+"):
            result = self.command_step(tree, step) if step in COMMAND_CHECKS else self.tb_step(tree, step)
            if result is not None:
                return result[0], result[1] + moved
        return "survived", f"{row.check} passes" + moved


def require_committed(path):
    if not path.resolve().is_relative_to(ROOT):
        return f"{path} is not in the repository"
    relative = path.resolve().relative_to(ROOT)
    tracked = subprocess.run(["git", "-C", str(ROOT), "ls-files", "--error-unmatch", str(relative)],
                             capture_output=True)
    changed = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", "HEAD", "--", str(relative)],
                             capture_output=True)
    if tracked.returncode != 0:
        return f"{relative} is not committed"
    if changed.returncode != 0:
        return f"{relative} differs from the committed table"
    return ""


def run(args):
    start = time.monotonic()
    path = Path(args.table).resolve()
    rows, _, errors = read_table(path)
    if not args.allow_uncommitted:
        problem = require_committed(path) if path.is_file() else f"{path} missing"
        if problem:
            errors.append(f"{problem}; the table must be committed before a run")
    if errors:
        print("\n".join(f"FAIL  {error}" for error in errors))
        print(f"0 passed, {len(errors)} failed")
        return 1
    if args.only:
        rows = [row for row in rows if row.ident in args.only]

    Path(args.out).mkdir(parents=True, exist_ok=True)
    runner = Runner(args, repository_files())
    active = [row for row in rows if row.status == "active"]
    # Quick checks first, so that they do not wait behind the builds
    active.sort(key=lambda row: (uses_tb(row.check), row.ident))
    first = case_runs(runner.ci_cases(ROOT))[:1]
    warm = threading.Thread(target=runner.base_case, args=first[0] if first else ())
    if first and any(uses_tb(row.check) for row in active):
        warm.start()

    passed = failed = 0
    ignored = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(active))) as pool:
        futures = {pool.submit(runner.run_row, row): row for row in active}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                outcome, note = future.result()
            except Exception as error:
                outcome, note = "error", f"{type(error).__name__}: {error}"
            label = {"killed": "PASS", "survived": "FAIL", "error": "FAIL"}.get(outcome, "SKIP")
            print(f"{label}  {row.ident}  {row.where()}  {row.operator}  {row.check}  {outcome}, {note}",
                  flush=True)
            if outcome == "killed":
                passed += 1
            elif outcome in ("survived", "error"):
                failed += 1
            else:
                ignored.append(row)
    if warm.is_alive():
        warm.join()
    for row in rows:
        if row.status == "equivalent":
            print(f"SKIP  {row.ident}  {row.where()}  {row.operator}  equivalent, not counted")

    counted = [row for row in active if row not in ignored]
    if not args.only:
        if len(counted) < 3:
            print(f"FAIL  {len(counted)} rows count, at least 3 are required; draw more rows")
            failed += 1
        if not any(row.kind in ("constraints", "flow") for row in counted):
            print("FAIL  no counted row in constraints or flow settings; draw one")
            failed += 1
    print(f"mutants: {time.monotonic() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw planted faults and check that CI catches each.")
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="append rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--kind", choices=KINDS, required=True)
    drawing.add_argument("--check", help="check named in the rows (default by kind)")
    drawing.add_argument("--file", action="append", help="draw from this candidate file only (repeatable)")
    drawing.add_argument("--changed-since", help="draw only lines that differ from this git revision")
    drawing.add_argument("--table", default=str(TABLE))

    adding = commands.add_parser("add", help="append a row for a fault named by its line and operator")
    adding.add_argument("--kind", choices=KINDS, required=True)
    adding.add_argument("--file", required=True)
    adding.add_argument("--line", type=int, required=True)
    adding.add_argument("--operator", required=True)
    adding.add_argument("--site", type=int, default=0, help="site of the operator on the line, from 0")
    adding.add_argument("--check", help="check named in the row (default by kind)")
    adding.add_argument("--anchor", help="text of a line before it, for a line whose text occurs more than once")
    adding.add_argument("--reason", required=True, help="why this fault is named rather than drawn")
    adding.add_argument("--table", default=str(TABLE))

    running = commands.add_parser("run", help="run every active row and require its check to fail")
    running.add_argument("--table", default=str(TABLE))
    running.add_argument("--out", default=str(OUT), help="folder for the copies")
    running.add_argument("--jobs", type=int, default=6, help="processes at once")
    running.add_argument("--build-jobs", type=int, default=3, help="compile jobs per testbench build")
    running.add_argument("--case-jobs", type=int, default=1,
                         help="testbench cases of one fault run at once, in batches in list order")
    running.add_argument("--baseline-binary", help="testbench binary of the unchanged tree")
    running.add_argument("--baseline-wait", type=int, default=0,
                         help="seconds to wait for the baseline binary to appear")
    running.add_argument("--only", action="append", help="run this row only (repeatable)")
    running.add_argument("--allow-uncommitted", action="store_true",
                         help="trial run on a table that is not committed")
    args = parser.parse_args()

    if args.command in ("draw", "add") and args.check and not valid_check(args.check):
        parser.error(f"unknown check {args.check}")
    if args.command == "draw":
        return draw(args)
    if args.command == "add":
        return add(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
