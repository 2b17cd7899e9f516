#!/usr/bin/env python3
# ============================================================================
# check_builder.py  Profile builder against its refusals and the model
# ============================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

import reference
from bus import Bridge, decode, window_writes
from wobbegong.device import Device

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
BASE = CASES / "host_rayleigh.txt"
TABLE = CASES / "host_refusals.txt"
PROFILE_LINES = CASES / "host_profile_lines.txt"
LOADED_WORDS = 0x1C0
DESCRIPTIONS = ["host_rayleigh.txt", "host_rician_k1.txt", "host_rician_k10.txt", "host_interface_example.txt"]

# Words of the Rician example, Wobbegong FCE Interface Specification, section 5.2
INTERFACE_EXAMPLE = {0x002: 0x00004000, 0x062: 0x075C28F6, 0x140: 0x6EDA, 0x141: 0x0, 0x148: 0x0, 0x149: 0x6EDA,
                     0x142: 0x0, 0x143: 0x39126, 0x150: 0x39126, 0x151: 0x0}


class Run:
    def __init__(self, cli, model, work, plant):
        self.cli = cli
        self.model = model
        self.work = work
        self.plant = plant
        self.passed = 0
        self.failed = 0

    def result(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL  {name}  {problems[0]}")
            for problem in problems[1:6]:
                print(f"      {problem}")
            if len(problems) > 6:
                print(f"      and {len(problems) - 6} more")
        else:
            self.passed += 1
            print(f"PASS  {name}  {detail}".rstrip())

    def build(self, description, name):
        profile = self.work / f"{name}.profile"
        words = self.work / f"{name}.words"
        for stale in (profile, words):
            stale.unlink(missing_ok=True)
        command = self.cli + ["build", str(description), "-o", str(profile), "--words", str(words)]
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
        return done.returncode, done.stdout + done.stderr, profile, words

    def plant_profile(self, profile):
        """A built profile with the amplitude of its first tap line moved by one"""
        lines = profile.read_text().splitlines()
        for n, line in enumerate(lines):
            fields = line.split()
            if fields and fields[0] == "tap":
                fields[2] = str(int(fields[2]) + 1)
                lines[n] = "    ".join(fields)
                break
        profile.write_text("\n".join(lines) + "\n")

    def model_words(self, profile):
        done = subprocess.run([str(self.model), "--words", str(profile)], capture_output=True, text=True, timeout=60)
        if done.returncode != 0:
            raise RuntimeError(f"model refused {profile.name}: {done.stdout.strip()} {done.stderr.strip()}")
        return read_words(done.stdout, "model output")

    def compare(self, expected, profile, words_file):
        """Model's reading of the profile text and the words file, word by word"""
        if self.plant == "profile":
            self.plant_profile(profile)
        problems = []
        for source, words in (("model", self.model_words(profile)),
                              ("words file", read_words(words_file.read_text(), words_file.name))):
            for address in range(512):
                if words[address] != expected[address]:
                    problems.append(f"{source}: word 0x{address:03x} ({reference.field_name(address)}) "
                                    f"0x{words[address]:08x}, description gives 0x{expected[address]:08x}")
        return problems


def read_words(text, title):
    words = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise RuntimeError(f"{title}:{number}: expected address and word")
        address, value = int(fields[0], 16), int(fields[1], 16)
        if not 0 <= address < 512 or address in words:
            raise RuntimeError(f"{title}:{number}: address {fields[0]} out of range or repeated")
        words[address] = value
    if len(words) != 512:
        raise RuntimeError(f"{title}: {len(words)} words, 512 expected")
    return [words[a] for a in range(512)]


def read_table(table):
    cases = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = re.split(r"\s{2,}", line)
        if len(fields) != 3:
            sys.exit(f"{table}:{number}: expected case, expectation and lines")
        cases.append((fields[0], fields[1], [part.strip() for part in fields[2].split(";")]))
    return cases


def names(field, message):
    """A field named as a whole word, so DOPPLER is not taken from LOS_DOPPLER"""
    return re.search(rf"(?<![A-Za-z_]){re.escape(field)}(?![A-Za-z_])", message) is not None


def refusal_cases(run, table, only):
    base = BASE.read_text()
    base_lines = len(base.splitlines())
    for name, expect, extra in read_table(table):
        if only and name not in only:
            continue
        description = run.work / f"{name}.txt"
        description.write_text(base + "\n".join(extra) + "\n")
        fields = expect.split("|")
        problems = []

        # The table must agree with the independent reading of the user guide
        try:
            expected_words = reference.words(reference.fields(reference.parse(description.read_text())))
            verdict = "accept"
        except reference.Refused as refused:
            verdict = refused.field
        if (expect == "accept") != (verdict == "accept") or (verdict != "accept" and verdict not in fields):
            problems.append(f"table says {expect}, the reference reading of the user guide {verdict}")

        code, output, profile, words = run.build(description, name)
        first = output.strip().splitlines()[-1] if output.strip() else "no message"
        if expect == "accept":
            if code != 0 or not profile.is_file() or not words.is_file():
                problems.append(f"refused: {first}")
            elif verdict == "accept":
                problems += run.compare(expected_words, profile, words)
        else:
            if code == 0:
                problems.append("accepted")
            if profile.exists() or words.exists():
                problems.append("a profile or words file was written")
            if not any(names(field, output) for field in fields if field != "line"):
                if fields != ["line"]:
                    problems.append(f"message names none of {', '.join(fields)}: {first}")
            where = f"{name}.txt:{base_lines + len(extra)}" if len(extra) == 1 else f"{name}.txt:"
            if where not in output:
                problems.append(f"message does not name {where}: {first}")
        run.result(f"build {name}", problems, f"refused: {first}" if expect != "accept" else "accepted, words equal")


def description_cases(run, only):
    for name in DESCRIPTIONS:
        stem = name[:-4]
        if only and stem not in only:
            continue
        text = (CASES / name).read_text()
        expected = reference.words(reference.fields(reference.parse(text)))
        problems = []
        if stem == "host_interface_example":
            problems += [f"reference word 0x{a:03x} 0x{expected[a]:08x}, interface specification 0x{v:08x}"
                         for a, v in INTERFACE_EXAMPLE.items() if expected[a] != v]
        code, output, profile, words = run.build(CASES / name, stem)
        if code != 0 or not profile.is_file() or not words.is_file():
            problems.append(f"build failed: {output.strip()}")
        else:
            problems += run.compare(expected, profile, words)
        run.result(f"fields {stem}", problems, "512 words equal in the model and the words file")


def load_words(run, path):
    """Words that the package sends to the shadow bank for a profile text"""
    bridge = Bridge()
    Device(bridge).load_profile_file(str(path))
    return window_writes(decode(bytes(bridge.sent)))


def load_problems(run, path):
    model_path = path
    if run.plant == "profile":
        model_path = run.work / f"{path.stem}_model.txt"
        model_path.write_text(path.read_text())
        run.plant_profile(model_path)
    model = run.model_words(model_path)
    sent = load_words(run, path)
    problems = []
    for w in range(512):
        if w < LOADED_WORDS and sent.get(w) != model[w]:
            shown = "nothing" if w not in sent else f"0x{sent[w]:08x}"
            problems.append(f"word 0x{w:03x} ({reference.field_name(w)}) loaded {shown}, model reads 0x{model[w]:08x}")
        elif w >= LOADED_WORDS and (model[w] or sent.get(w, 0)):
            problems.append(f"word 0x{w:03x} beyond the LOS memory: model 0x{model[w]:08x}, loaded {sent.get(w)}")
    return problems


def load_cases(run, lines_table, only):
    """Hand-written profile texts, loaded as the testbench reads them"""
    for path in sorted(CASES.glob("profile_*.txt")):
        if only and path.stem not in only:
            continue
        run.result(f"load {path.stem}", load_problems(run, path), "every word as the model reads it")

    base = (CASES / "profile_short.txt").read_text()
    number = len(base.splitlines()) + 1
    for name, expect, lines in read_table(lines_table):
        if only and name not in only:
            continue
        path = run.work / f"{name}.txt"
        path.write_text(base + lines[0] + "\n")
        if expect == "accept":
            run.result(f"load {name}", load_problems(run, path), "accepted, every word as the model reads it")
            continue
        problems = []
        done = subprocess.run([str(run.model), "--words", str(path)], capture_output=True, text=True, timeout=60)
        if done.returncode == 0:
            problems.append("the model reads the line, the table says refuse")
        try:
            load_words(run, path)
            problems.append("loaded")
            message = ""
        except Exception as error:
            message = str(error)
        if message and not re.search(rf"(?<![0-9]){number}(?![0-9])", message):
            problems.append(f"message does not name line {number}: {message}")
        run.result(f"load {name}", problems, f"refused: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cli", required=True, help="command that runs wobbegong")
    parser.add_argument("--model", required=True, help="profile_model binary")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", choices=("profile",), help="change every built profile before the model reads it")
    parser.add_argument("--table", default=str(TABLE), help="builder cases")
    parser.add_argument("--lines", default=str(PROFILE_LINES), help="profile text lines")
    parser.add_argument("--only", action="append", default=[], help="run only this case or description")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    run = Run(shlex.split(args.cli), pathlib.Path(args.model).resolve(), work.resolve(), args.plant)
    try:
        refusal_cases(run, pathlib.Path(args.table), args.only)
        description_cases(run, args.only)
        load_cases(run, pathlib.Path(args.lines), args.only)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        run.result("builder checks", [str(error)])
    if run.passed + run.failed == 0:
        run.result("builder checks", ["no case selected"])
    print(f"{run.passed} passed, {run.failed} failed")
    return 1 if run.failed else 0


if __name__ == "__main__":
    sys.exit(main())
