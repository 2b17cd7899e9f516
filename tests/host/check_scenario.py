#!/usr/bin/env python3
# ============================================================================
# check_scenario.py  Scenario playback against the simulated top level
# ============================================================================

import concurrent.futures
import multiprocessing
import pathlib
import re
import subprocess
import sys

from check_sim import comparison, parse_arguments, run_case

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

sys.path.insert(0, str(ROOT / "host"))
from wobbegong import regmap, scenario                      # noqa: E402
from wobbegong.device import Device                          # noqa: E402
from wobbegong.scenario import ScenarioError                 # noqa: E402
from wobbegong.transport import SimTransport                 # noqa: E402

COMPARE_SAMPLES = 2000
UPDATE_SECONDS = 10e-6

STAIRCASE = CASES / "scenario_staircase.txt"
REPLAY = CASES / "scenario_replay.txt"
REPLAY_SHIFTED = CASES / "scenario_replay_shifted.txt"

# Boundary that the wrap cases give UPDATE_COUNT before the scenario starts,
# 60 updates ahead of the wrap
WRAP_COUNT = (1 << 32) - 60


# ============================================================================
# Testbench log
# ============================================================================

def switches_seen(log):
    """(S, bank) of every bank change that the testbench saw in the RTL"""
    text = log.read_text(errors="replace")
    return [(int(start), int(bank)) for bank, start in
            re.findall(r"switch \d+: bank (\d) from boundary (\d+)", text)]


def agree(played, seen):
    """The package's steps against the testbench's bank changes"""
    problems = []
    if len(seen) != len(played):
        problems.append(f"testbench saw {len(seen)} switches, the package played {len(played)} steps")
    for (start, bank), (step_start, step_bank) in zip(seen, played):
        if (start, bank) != (step_start, step_bank):
            problems.append(f"testbench saw bank {bank} from {start}, the package reports bank {step_bank} "
                            f"from {step_start}")
            break
    return problems


def intervals(starts, durations):
    problems = []
    for k in range(1, len(starts)):
        gap = regmap.boundary_distance(starts[k], starts[k - 1])
        if gap != durations[k - 1]:
            problems.append(f"step {k + 1} lands {gap} updates after step {k}, {durations[k - 1]} planned")
    return problems


def read_dump(path, first):
    """Output samples leaving the datapath from boundary first on"""
    samples = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if regmap.boundary_at_or_after(int(fields[0]), first):
                samples.append((int(fields[0]), tuple(fields[1:])))
    return samples


# ============================================================================
# Runs
# ============================================================================

class LateRequest:
    """Holds back the timed request of one step until the decision of its
    boundary k has passed, the planted late arm"""

    def __init__(self, transport, device, index):
        self.transport, self.device, self.index = transport, device, index
        self.requests = 0
        self.send = transport.send
        transport.send = self.hold

    def hold(self, data):
        control = regmap.BY_NAME["CONTROL"]
        timed = control.fields["SWITCH"].mask | control.fields["TIMED"].mask
        if len(data) >= 7 and data[0] == 0xA1 and int.from_bytes(data[1:3], "big") == control.address \
                and int.from_bytes(data[3:7], "big") & timed == timed:
            self.requests += 1
            if self.requests == self.index + 1:
                self.transport.send = self.send
                keep = int.from_bytes(data[3:7], "big") & control.fields["KEEP"].mask
                start = self.device.read("SWITCH_AT")
                decision = regmap.boundary_add(start, -(scenario.KEEP_LEAD if keep else scenario.PLAIN_LEAD))
                while not regmap.boundary_after(self.device.read("UPDATE_COUNT"), decision):
                    self.device.wait(UPDATE_SECONDS / 2)
        self.send(data)


class OverrunAt:
    """A coefficient reset early in update k of one step, which the decision
    of boundary k finds as an overrun, so that the restart's profile start
    is k + 8"""

    def __init__(self, player, index, before=0):
        self.player, self.index, self.before = player, index, before
        self.arm = player.arm
        player.arm = self.armed

    def armed(self, index, start):
        self.arm(index, start)
        if index != self.index:
            return
        device = self.player.device
        _, step = self.player.sequence[index]
        decision = regmap.boundary_add(start, -step.lead)
        target = regmap.boundary_add(decision, -self.before)
        while not regmap.boundary_at_or_after(device.read("UPDATE_COUNT"), target):
            device.wait(UPDATE_SECONDS / 4)
        device.write("SOFT_RESET", 1 << 6)
        device.write("SOFT_RESET", 0)


def naive_follow(player):
    """The confirmation that R21 broke: PROFILE_START at S once SWITCH_BUSY
    clears, and no overrun check"""

    def follow(index, start, old_bank):
        while True:
            snapshot = player.poll()
            if not snapshot.field("SWITCH_BUSY") and snapshot.start == start:
                return snapshot
            if regmap.boundary_after(snapshot.count, regmap.boundary_add(start, 10)):
                return snapshot
            player.device.wait(UPDATE_SECONDS)

    def wait_until(index, start, boundary):
        while not regmap.boundary_at_or_after(player.poll().count, boundary):
            player.device.wait(UPDATE_SECONDS)

    player.follow = follow
    player.wait_until = wait_until


def linear_boundaries():
    """The planted compare that ignores the wrap"""
    regmap.boundary_after = lambda a, b: a > b
    regmap.boundary_at_or_after = lambda a, b: a >= b
    regmap.boundary_distance = lambda a, b: a - b
    regmap.boundary_add = lambda a, n: a + n
    scenario.regmap = regmap


# PROFILE_START, UPDATE_COUNT and STATUS read after a stop
state = {}


def play(binary, work, path, compare=False, latency=0.0, dump=False, count=None, plant=None, hook=None):
    """Plays a scenario through SimTransport, returns (outcome or None,
    stop text, problems, log)"""
    work.mkdir(parents=True, exist_ok=True)
    log = work / "sim.log"
    plusargs = [f"+link_dump={work / 'outputs.txt'}"] if dump else []
    transport = SimTransport(binary, plusargs=plusargs, log=log)
    problems, outcome, stopped = [], None, None
    try:
        device = Device(transport)
        state.clear()
        if latency:
            send = transport.send

            def delayed(data):
                transport.wait(latency)
                send(data)

            transport.send = delayed
        if count is not None:
            device.connect()
            device.poll("STATUS.PLL_LOCK", lambda v: v == 0xF, 2e-3, 10e-6, "waiting for the PLLs")
            transport._request(f"U {count}", "moving the update counter")
            device.wait(12 * UPDATE_SECONDS)
            device.poll("STATUS.RESTARTING", lambda v: v == 0, 2e-3, 10e-6, "waiting for the restart")
        player = scenario.Player(device, scenario.read_scenario(path))
        if plant:
            plant(player)
        if hook:
            hook(transport, device, player)
        try:
            outcome = player.run()
        except ScenarioError as error:
            stopped = str(error)
            state.update(start=device.read("PROFILE_START"), count=device.read("UPDATE_COUNT"),
                         status=device.read("STATUS"))
        transport.finish(compare_samples=COMPARE_SAMPLES if compare else None)
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")
        transport.close()
    return outcome, stopped, problems, log


# ============================================================================
# Cases
# ============================================================================

def case_cli(binary, work, path=STAIRCASE, planted=False):
    """wobbegong --compare scenario as a user runs it, every step at its S
    in the RTL and the outputs bit-exact. planted moves every boundary
    that the command printed by one update and takes the durations of the
    replay scenario, the bad input of the two checks."""
    work.mkdir(parents=True, exist_ok=True)
    log = work / "sim.log"
    done = subprocess.run(CLI + ["--sim", str(binary), "--sim-log", str(log), "--compare", "scenario", str(path)],
                          cwd=ROOT, capture_output=True, text=True, timeout=1800)
    output = (done.stdout + done.stderr).strip()
    problems = [] if done.returncode == 0 else [f"exit {done.returncode}: {output[-400:]}"]
    steps = [(int(start), int(bank)) for bank, start in
             re.findall(r"^step \d+ \(.*\): \d+ words, bank (\d) active from boundary (\d+)$", output, re.M)]
    parsed = scenario.read_scenario(REPLAY if planted else path)
    durations = [step.updates for _, step in parsed.sequence()]
    if planted:
        steps = [(regmap.boundary_add(start, 1), bank) for start, bank in steps]
    if len(steps) != len(durations):
        problems.append(f"{len(steps)} step lines printed, {len(durations)} steps in the scenario")
    problems += intervals([s for s, _ in steps], durations)
    problems += agree(steps, switches_seen(log))
    found, _ = comparison(log, COMPARE_SAMPLES)
    problems += found
    return problems, f"{len(steps)} steps from boundary {steps[0][0] if steps else None}, outputs bit-exact"


def case_replay(binary, work, shifted=False):
    """The replay scenario with no added host latency and with 5 us before
    every transfer: both land every step at the same boundaries and give the
    same output samples from the first S on"""
    runs = {}

    def one(name, path, latency):
        runs[name] = play(binary, work / name, path, compare=True, latency=latency, dump=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(lambda item: one(*item), [("fast", REPLAY, 0.0),
                                                ("slow", REPLAY_SHIFTED if shifted else REPLAY, 5e-6)]))
    problems, starts = [], {}
    for name, (outcome, stopped, found, log) in runs.items():
        problems += [f"{name}: {p}" for p in found]
        if stopped:
            problems.append(f"{name}: {stopped}")
        if outcome:
            starts[name] = [(item.start, item.bank) for item in outcome.played]
            problems += [f"{name}: {p}" for p in agree(starts[name], switches_seen(log))]
        problems += [f"{name}: {p}" for p in comparison(log, COMPARE_SAMPLES)[0]]
    if len(starts) == 2 and not shifted and starts["fast"] != starts["slow"]:
        problems.append(f"boundaries differ: {starts['fast']} and {starts['slow']}")
    if problems and not shifted:
        return problems, ""
    first = starts["fast"][0][0] if "fast" in starts else 0
    fast = read_dump(work / "fast" / "outputs.txt", first)
    slow = read_dump(work / "slow" / "outputs.txt", first)
    length = min(len(fast), len(slow))
    if length < 250 * 100:
        problems.append(f"{length} output samples from boundary {first} in both runs, 25,000 at least")
    for k in range(length):
        if fast[k] != slow[k]:
            problems.append(f"outputs differ from sample {k} after boundary {first} (update {fast[k][0]}): "
                            f"{' '.join(fast[k][1])} against {' '.join(slow[k][1])}")
            break
    return problems, f"{length} output samples of four outputs identical from boundary {first}"


def case_overrun(binary, work, naive=False):
    """An overrun at the boundary k of step 4, a plain switch, whose restart
    starts the active profile at S, the case of R21: the package must stop
    at step 4"""
    holder = {}

    def plant(player):
        holder["overrun"] = OverrunAt(player, 3)
        if naive:
            naive_follow(player)

    outcome, stopped, problems, log = play(binary, work, STAIRCASE, plant=plant)
    seen = switches_seen(log)
    planned = re.search(r"step 4 \(repeat 1, scenario_other\.txt\): planned S (\d+)", stopped or "")
    if stopped is None:
        problems.append(f"the scenario went on after the overrun at step 4's k, {len(seen)} switches seen")
    elif not planned:
        problems.append(f"stop does not name step 4: {stopped}")
    elif state.get("start") != int(planned.group(1)):
        problems.append(f"PROFILE_START {state.get('start')} after the stop, the restart of R21 starts at the "
                        f"planned S {planned.group(1)}")
    if len(seen) != 3:
        problems.append(f"testbench saw {len(seen)} switches, 3 wanted")
    return problems, (stopped or "").split(". Banks")[0] + f"; PROFILE_START {state.get('start')} after it, " \
        f"{len(seen)} switches"


def case_late(binary, work):
    """Step 3's timed request held back past the decision of its k, which
    the package must report as a refusal naming the step"""
    hook = lambda transport, device, player: LateRequest(transport, device, 2)
    outcome, stopped, problems, log = play(binary, work, STAIRCASE, hook=hook, compare=True)
    seen = switches_seen(log)
    if stopped is None:
        problems.append("the scenario went on after step 3's late request")
    elif not re.search(r"step 3 \(repeat 1, scenario_level_c\.txt\): planned S \d+.*SWITCH_LATE", stopped):
        problems.append(f"stop does not name step 3 and SWITCH_LATE: {stopped}")
    if len(seen) != 2:
        problems.append(f"testbench saw {len(seen)} switches, 2 wanted")
    problems += comparison(log, COMPARE_SAMPLES)[0]
    return problems, (stopped or "").split(". Banks")[0]


def case_wrap(binary, work, planted=False):
    """The staircase with UPDATE_COUNT moved 60 updates before the wrap"""
    outcome, stopped, problems, log = play(binary, work, STAIRCASE, count=WRAP_COUNT, compare=True,
                                           plant=(lambda player: linear_boundaries()) if planted else None)
    if stopped:
        problems.append(stopped)
    if outcome is None:
        return problems + ["no outcome"], ""
    played = [(item.start, item.bank) for item in outcome.played]
    starts = [s for s, _ in played]
    problems += agree(played, switches_seen(log))
    problems += intervals(starts, [item.step.updates for item in outcome.played])
    if not any(b < a for a, b in zip(starts, starts[1:])):
        problems.append(f"no step crosses the wrap: {starts}")
    problems += comparison(log, COMPARE_SAMPLES)[0]
    return problems, f"steps at {starts}, end {outcome.end}, outputs bit-exact"


# ============================================================================
# Runner
# ============================================================================

def cases(binary, work):
    return [
        ("ci", "cli_staircase", "pass", lambda: case_cli(binary, work / "cli_staircase")),
        ("release", "planted_cli_boundaries", "fail:the package reports bank",
         lambda: case_cli(binary, work / "planted_cli_boundaries", planted=True)),
        ("release", "replay", "pass", lambda: case_replay(binary, work / "replay")),
        ("release", "planted_replay_shifted", "fail:outputs differ from sample",
         lambda: case_replay(binary, work / "planted_replay_shifted", shifted=True)),
        ("release", "overrun_at_k", "pass", lambda: case_overrun(binary, work / "overrun_at_k")),
        ("release", "planted_overrun_naive", "fail:the scenario went on after the overrun",
         lambda: case_overrun(binary, work / "planted_overrun_naive", naive=True)),
        ("release", "late_arm_stops", "pass", lambda: case_late(binary, work / "late_arm_stops")),
        ("release", "wrap", "pass", lambda: case_wrap(binary, work / "wrap")),
        ("release", "planted_wrap_linear", "fail:", lambda: case_wrap(binary, work / "planted_wrap_linear",
                                                                     planted=True)),
    ]


def run_named(binary, work, name):
    """One case in a process of its own, so that a planted fault stays in it"""
    for _, row_name, expect, action in cases(binary, work):
        if row_name == name:
            return run_case(name, expect, action)
    return False


def main():
    global CLI
    args, CLI, binary, work = parse_arguments()
    selected = [row[1] for row in cases(binary, work) if row[0] in args.sets or row[1] in args.sets]
    if not binary.is_file():
        print(f"FAIL  testbench binary {binary} missing")
        return 1
    if not selected:
        print(f"FAIL  no cases in {', '.join(args.sets)}")
        return 1
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs, mp_context=context) as pool:
        futures = [pool.submit(run_named, binary, work, name) for name in selected]
        failed = sum(not f.result() for f in futures)
    print(f"{len(selected) - failed} passed, {failed} failed")
    return 1 if failed else 0


CLI = []

if __name__ == "__main__":
    sys.exit(main())
