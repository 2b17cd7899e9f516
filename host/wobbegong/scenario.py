# ============================================================================
# scenario.py  Scenario files and timed scenario playback
# ============================================================================

import math
import pathlib
from dataclasses import dataclass, field
from typing import Callable, Dict, List, Optional, Sequence, Tuple

from . import regmap
from .device import READS_PER_TRANSFER, Device, DeviceError
from .procedures import ProcedureError
from .profile import DescriptionError, ProfileTextError, build, read_profile_text
from .transport import TransportError

UPDATE_SECONDS = 10e-6
PLAIN_LEAD = 8
KEEP_LEAD = 3

LOADED_WORDS = regmap.LOS_FIRST + regmap.LOS_WORDS
LOS_MASK = 0x3FFFF
TAPS = 6

# The measured link time of a step is doubled to leave room for the host's
# own jitter, and one update more covers the deadline before a boundary's
# decision and the age of a snapshot
TIMING_MARGIN = 2.0
GUARD_UPDATES = 1

# Words of a continuing step that the datapath does not read
DOPPLER_WORD = 0x08
LOS_INCREMENT_WORD = 0x60
SEED_WORDS = (0x58, 0x59)
DOPPLER_MASK = 0x3FFFFFF
LOS_INCREMENT_MASK = 0x7FFFFFF


class ScenarioError(ProcedureError):
    """A scenario refused before its start, or stopped during its run"""

    def __init__(self, text: str, banks: Optional["Banks"] = None):
        super().__init__(text)
        self.banks = banks


# ----------------------------------------------------------------------------
# Scenario file
# ----------------------------------------------------------------------------
@dataclass
class Step:
    number: int
    line: int
    kind: str
    path: str
    updates: int
    keep: bool
    words: List[int] = field(default_factory=list)
    copied: List[str] = field(default_factory=list)

    @property
    def name(self) -> str:
        return pathlib.Path(self.path).name

    @property
    def lead(self) -> int:
        return KEEP_LEAD if self.keep else PLAIN_LEAD


@dataclass
class Scenario:
    title: str
    steps: List[Step]
    repeat: int = 1
    start: Optional[int] = None

    def sequence(self) -> List[Tuple[int, Step]]:
        """(repeat, step) of every step in playing order"""
        return [(r + 1, step) for r in range(self.repeat) for step in self.steps]

    def updates(self) -> int:
        return self.repeat * sum(step.updates for step in self.steps)


def duration_of(unit: str, value: str, fail: Callable[[str], None]) -> int:
    if unit == "updates":
        try:
            updates = int(value, 0)
        except ValueError:
            fail(f"updates '{value}' is not an integer")
    elif unit == "ms":
        try:
            milliseconds = float(value)
        except ValueError:
            fail(f"ms '{value}' is not a number")
        if not math.isfinite(milliseconds):
            fail(f"ms '{value}' is not finite")
        updates = round(milliseconds * 1e-3 / UPDATE_SECONDS)
        if abs(updates * UPDATE_SECONDS * 1e3 - milliseconds) > 1e-9 * max(1.0, abs(milliseconds)):
            fail(f"ms {value} is not a whole number of 10 us updates")
    else:
        fail(f"unit '{unit}' is neither updates nor ms")
    if not 1 <= updates < regmap.HALF_RANGE:
        fail(f"{unit} {value} gives {updates} updates, 1 to 2^31 - 1 allowed")
    return updates


def profile_words(kind: str, path: pathlib.Path, fail: Callable[[str], None]) -> List[int]:
    """The loaded words of a step, LOS words in their 18 bits"""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{kind} {path}: {error.strerror}")
    try:
        if kind == "channel":
            words = build(text, str(path)).words()
        else:
            words = read_profile_text(text, str(path))
    except (DescriptionError, ProfileTextError) as error:
        fail(f"{kind}: {error}")
    return [w & LOS_MASK if a >= regmap.LOS_FIRST else w for a, w in enumerate(words[:LOADED_WORDS])]


def tap_carries_power(words: Sequence[int], tap: int) -> bool:
    los = regmap.LOS_FIRST + 32 * tap
    return bool(words[tap] & LOS_MASK) or any(words[los:los + 32])


def continue_fields(step: Step, previous: Step, fail: Callable[[str], None]) -> None:
    """Refuses a continuing step whose unread fields differ from the step it
    continues. A tap without power in the step takes them from that step."""
    words = step.words
    for tap in range(TAPS):
        for name, address, mask in ((f"D_{tap}", DOPPLER_WORD + tap, DOPPLER_MASK),
                                    (f"Phi_{tap}", LOS_INCREMENT_WORD + tap, LOS_INCREMENT_MASK)):
            if (words[address] ^ previous.words[address]) & mask == 0:
                continue
            if not tap_carries_power(words, tap):
                words[address] = previous.words[address]
                step.copied.append(name)
                continue
            fail(f"keep: {name} 0x{words[address] & mask:X} differs from 0x{previous.words[address] & mask:X} "
                 f"of step {previous.number}, and a continuing switch does not read it")
    seed = words[SEED_WORDS[1]] << 32 | words[SEED_WORDS[0]]
    running = previous.words[SEED_WORDS[1]] << 32 | previous.words[SEED_WORDS[0]]
    if seed != running:
        fail(f"keep: seed 0x{seed:016X} differs from 0x{running:016X} of step {previous.number}, and a "
             f"continuing switch reads neither the seed nor the LOS phases psi_l drawn from it")


def parse_scenario(text: str, title: str = "scenario", folder: Optional[pathlib.Path] = None) -> Scenario:
    """Scenario of the user guide's scenario file, or ScenarioError naming
    the line and the field"""
    folder = pathlib.Path(folder) if folder is not None else pathlib.Path(".")
    scenario = Scenario(title, [])
    seen: Dict[str, int] = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        label = f"step {len(scenario.steps) + 1}" if key == "step" else key

        def fail(message: str) -> None:
            raise ScenarioError(f"{title}:{number}: {label}: {message}")

        if key in ("start", "repeat"):
            if key in seen:
                fail(f"given again, first on line {seen[key]}")
            seen[key] = number
        if key == "start":
            if values == ["now"]:
                scenario.start = None
            elif len(values) == 2 and values[0] == "at":
                try:
                    scenario.start = int(values[1], 0)
                except ValueError:
                    fail(f"boundary '{values[1]}' is not an integer")
                if not 0 <= scenario.start < regmap.BOUNDARY_MODULUS:
                    fail(f"boundary {values[1]} outside 0 to 2^32 - 1")
            else:
                fail("'now' or 'at BOUNDARY' expected")
        elif key == "repeat":
            if len(values) != 1:
                fail(f"1 field expected, {len(values)} given")
            try:
                scenario.repeat = int(values[0], 0)
            except ValueError:
                fail(f"count '{values[0]}' is not an integer")
            if scenario.repeat < 1:
                fail(f"count {scenario.repeat} below 1")
        elif key == "step":
            if len(values) not in (4, 5) or (len(values) == 5 and values[4] != "keep"):
                fail("KIND FILE UNIT VALUE and an optional 'keep' expected")
            kind, path, unit, value = values[:4]
            if kind not in ("channel", "profile"):
                fail(f"kind '{kind}' is neither channel nor profile")
            updates = duration_of(unit, value, fail)
            step = Step(len(scenario.steps) + 1, number, kind, str(folder / path), updates, len(values) == 5)
            step.words = profile_words(kind, folder / path, fail)
            if step.keep and step.number == 1:
                fail("keep: the first step begins every repeat and must be a plain switch, because a "
                     "continuing first step would carry on the fading of whatever ran before it")
            if step.keep:
                continue_fields(step, scenario.steps[-1], fail)
            scenario.steps.append(step)
        else:
            raise ScenarioError(f"{title}:{number}: unknown line kind '{key}'")
    if not scenario.steps:
        raise ScenarioError(f"{title}: no step line")
    return scenario


def read_scenario(path) -> Scenario:
    path = pathlib.Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise ScenarioError(f"{path}: {error.strerror}") from None
    return parse_scenario(text, str(path), path.parent)


# ----------------------------------------------------------------------------
# Bank copies
# ----------------------------------------------------------------------------
@dataclass
class Banks:
    """The package's copy of both profile banks, None where not known.
    The profile window reaches only the shadow bank, so the active bank's
    copy is the one read back before it went live."""

    words: List[Optional[List[int]]] = field(default_factory=lambda: [None, None])
    active: int = 0
    holds: List[str] = field(default_factory=lambda: ["contents before the scenario"] * 2)

    def differing(self, bank: int, words: Sequence[int]) -> List[int]:
        known = self.words[bank]
        if known is None:
            return list(range(LOADED_WORDS))
        return [w for w in range(LOADED_WORDS) if known[w] != words[w]]

    def text(self) -> str:
        return ", ".join(f"bank {b} {'active' if b == self.active else 'shadow'} "
                         f"({self.holds[b] if self.words[b] is not None else 'not known'})" for b in (0, 1))


def runs_of(addresses: Sequence[int]) -> List[Tuple[int, int]]:
    """(first, count) of every run of consecutive addresses, at most 256 long"""
    result: List[Tuple[int, int]] = []
    for address in addresses:
        if result and result[-1][0] + result[-1][1] == address and result[-1][1] < 256:
            result[-1] = (result[-1][0], result[-1][1] + 1)
        else:
            result.append((address, 1))
    return result


# ----------------------------------------------------------------------------
# Link timing
# ----------------------------------------------------------------------------
POLL_BYTES = 7 + 5 * 3 + 5 * 4
ARM_BYTES = 7 + 2 * 3 + 2 * 4 + 7 + 3 + 4


@dataclass
class LinkTiming:
    round_trip: float
    byte: float

    def seconds(self, round_trips: int, count: int) -> float:
        return round_trips * self.round_trip + count * self.byte

    def load_cost(self, addresses: Sequence[int]) -> Tuple[int, int]:
        """Round trips and bytes of a load, its read-back and the arm"""
        runs = runs_of(addresses)
        groups = -(-len(addresses) // READS_PER_TRANSFER)
        count = 7 + sum(4 + 4 * n for _, n in runs) + 7 + 7 * len(addresses) + ARM_BYTES
        return 1 + groups + 2, count

    def updates(self, seconds: float) -> int:
        return math.ceil(TIMING_MARGIN * seconds / UPDATE_SECONDS - 1e-9)


def measure_link(device: Device, trials: int = 3) -> LinkTiming:
    """Round trip and byte time of the transport, the worst of a few trials"""
    clock = device.transport.now
    identity = regmap.BY_NAME["ID"].address
    single, group = 0.0, 0.0
    for _ in range(trials):
        begin = clock()
        device.read_address(identity)
        middle = clock()
        device.read_addresses([identity] * 16)
        end = clock()
        single, group = max(single, middle - begin), max(group, end - middle)
    byte = max(0.0, (group - single) / (16 * 7 - 7))
    return LinkTiming(max(0.0, single - 7 * byte), byte)


# ----------------------------------------------------------------------------
# Playback
# ----------------------------------------------------------------------------
@dataclass
class Played:
    index: int
    repeat: int
    step: Step
    start: int
    bank: int
    written: int


@dataclass
class Outcome:
    scenario: Scenario
    played: List[Played]
    end: int
    banks: Banks
    timing: LinkTiming
    minimum: List[int]

    def lines(self) -> List[str]:
        first = self.played[0].start
        lines = [f"scenario {self.scenario.title}: {len(self.played)} steps from boundary {first} "
                 f"to {self.end}"]
        for item in self.played:
            kind = "continuing" if item.step.keep else "plain"
            lines.append(f"step {item.index} (repeat {item.repeat}, {kind}, {item.step.name}): "
                         f"{item.written} words, bank {item.bank} active from boundary {item.start}")
        lines.append(f"scenario ended at boundary {self.end}, the last step still running")
        return lines


def planned_loads(sequence: Sequence[Tuple[int, Step]], banks: Banks) -> List[List[int]]:
    """Addresses that each step writes, if every step before it lands"""
    words = list(banks.words)
    shadow = 1 - banks.active
    loads = []
    for _, step in sequence:
        known = words[shadow]
        loads.append(list(range(LOADED_WORDS)) if known is None
                     else [w for w in range(LOADED_WORDS) if known[w] != step.words[w]])
        words[shadow] = step.words
        shadow = 1 - shadow
    return loads


def minimum_updates(sequence: Sequence[Tuple[int, Step]], loads: Sequence[Sequence[int]],
                    timing: LinkTiming) -> List[int]:
    """Updates from the boundary of the step before to each step's own. The
    first step's load comes before the start, so its figure holds the arm alone."""
    poll = timing.seconds(1, POLL_BYTES)
    minimum = []
    for index, ((_, step), addresses) in enumerate(zip(sequence, loads)):
        round_trips, count = timing.load_cost(addresses if index > 0 else [])
        minimum.append(1 + step.lead + GUARD_UPDATES + timing.updates(poll + timing.seconds(round_trips, count)))
    return minimum


@dataclass
class Snapshot:
    status: int
    count: int
    start: int
    sticky: int
    overruns: int

    def field(self, name: str) -> int:
        return regmap.STATUS_FIELDS[name].extract(self.status)

    def sticky_bit(self, name: str) -> int:
        return regmap.STICKY_FIELDS[name].extract(self.sticky)


@dataclass
class Following:
    start: int
    old_bank: int
    decision: int
    accepted: bool = False
    done: bool = False
    refusal: Optional[int] = None


SNAPSHOT_NAMES = ("SNAP_STATUS", "SNAP_UPDATE_COUNT", "SNAP_PROFILE_START", "STICKY", "COEF_OVERRUNS")


def snapshot_bytes(device: Device) -> bytes:
    control = regmap.BY_NAME["CONTROL"]
    return device.write_bytes(control.address, control.fields["SNAPSHOT"].mask) + \
        b"".join(device.read_bytes(regmap.BY_NAME[name].address) for name in SNAPSHOT_NAMES)


class SnapshotStream:
    """Snapshots back to back. A train of them is always queued behind the
    one being read, so the bridge takes the next snapshot without waiting
    for the host, and the gap between two is one snapshot's bytes."""

    def __init__(self, device: Device, timing: LinkTiming):
        self.device = device
        each = max(timing.seconds(0, POLL_BYTES), 1e-9)
        self.length = min(4096, max(4, math.ceil(timing.round_trip / each) + 2))
        self.train = snapshot_bytes(device) * self.length
        self.queued = 0
        self.pending: List[Snapshot] = []

    def receive(self) -> List[Snapshot]:
        count = 4 * len(SNAPSHOT_NAMES)
        try:
            reply = self.device.transport.receive(count * self.length, f"{self.length} snapshots")
        except TransportError as error:
            raise DeviceError(str(error)) from None
        self.queued -= 1
        values = [int.from_bytes(reply[4 * k:4 * k + 4], "big") for k in range(len(reply) // 4)]
        snapshots = [Snapshot(*values[k:k + len(SNAPSHOT_NAMES)]) for k in range(0, len(values), len(SNAPSHOT_NAMES))]
        for snapshot in snapshots:
            self.device.check_protocol("snapshot", snapshot.sticky)
        return snapshots

    def next(self) -> Snapshot:
        if not self.pending:
            while self.queued < 2:
                self.device.transport.send(self.train)
                self.queued += 1
            self.pending = self.receive()
        return self.pending.pop(0)

    def close(self) -> None:
        while self.queued:
            self.receive()


STICKY_SWITCH = sum(regmap.STICKY_FIELDS[name].mask for name in
                    ("WRITE_REFUSED", "SWITCH_REFUSED", "SWITCH_CANCELLED", "SWITCH_LATE"))


class Player:
    """Plays a scenario through timed switches, each step confirmed by the
    rules of the interface specification, section 6.3"""

    def __init__(self, device: Device, scenario: Scenario, banks: Optional[Banks] = None):
        self.device = device
        self.scenario = scenario
        self.banks = banks or Banks()
        self.sequence = scenario.sequence()
        self.overruns = 0
        self.last: Optional[Snapshot] = None
        self.timing = LinkTiming(0.0, 0.0)

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    def poll(self) -> Snapshot:
        """One snapshot with STICKY and COEF_OVERRUNS in one transfer"""
        values = self.device.exchange([(regmap.BY_NAME["CONTROL"].address,
                                        regmap.BY_NAME["CONTROL"].fields["SNAPSHOT"].mask)],
                                      [regmap.BY_NAME[name].address for name in SNAPSHOT_NAMES])
        self.device.check_protocol("snapshot", values[3])
        self.last = Snapshot(*values)
        return self.last

    def seen(self) -> str:
        return f"UPDATE_COUNT {self.last.count}" if self.last else "no snapshot taken"

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------
    def check_timing(self, loads: List[List[int]]) -> List[int]:
        minimum = minimum_updates(self.sequence, loads, self.timing)
        each = self.timing.seconds(0, POLL_BYTES)
        for (_, step) in self.sequence:
            if self.timing.updates(each) >= step.lead:
                kind = "continuing" if step.keep else "plain"
                raise ScenarioError(
                    f"{self.scenario.title}:{step.line}: step {step.number}: a snapshot takes "
                    f"{each * 1e6:.1f} us on this transport, and a {kind} switch is seen accepted only "
                    f"for {step.lead} updates ({step.lead * UPDATE_SECONDS * 1e6:g} us), so its acceptance "
                    f"cannot be confirmed")
        for k in range(1, len(self.sequence)):
            (_, before), (_, after) = self.sequence[k - 1], self.sequence[k]
            if before.updates < minimum[k]:
                raise ScenarioError(
                    f"{self.scenario.title}:{before.line}: step {before.number}: {before.updates} updates are "
                    f"shorter than the load and arm of step {after.number} ({len(loads[k])} words) on this "
                    f"transport, which need {minimum[k]} updates")
        return minimum

    # ------------------------------------------------------------------------
    # Steps
    # ------------------------------------------------------------------------
    def stop(self, index: int, start: Optional[int], text: str) -> None:
        repeat, step = self.sequence[index]
        planned = "not yet chosen" if start is None else str(start)
        message = (f"scenario: step {index + 1} (repeat {repeat}, {step.name}): planned S {planned}, "
                   f"{self.seen()}: {text}")
        try:
            self.withdraw()
            self.read_back()
            message += f". Banks read back: {self.banks.text()}"
        except (DeviceError, TransportError, ScenarioError) as error:
            message += f". Banks not read back: {error}"
        raise ScenarioError(message, self.banks)

    def withdraw(self, limit: float = 2e-3) -> None:
        """Cancels a timed switch not yet accepted and waits for SWITCH_BUSY
        to clear, so that no step of the stopped scenario lands later"""
        device = self.device
        if not device.read("STATUS.SWITCH_BUSY"):
            return
        device.write("CONTROL.CANCEL", 1)
        waited = 0.0
        while device.read("STATUS.SWITCH_BUSY"):
            if waited >= limit:
                raise ScenarioError(f"SWITCH_BUSY still set {limit * 1e6:g} us after CONTROL.CANCEL")
            device.wait(10 * UPDATE_SECONDS)
            waited += 10 * UPDATE_SECONDS

    def read_back(self) -> None:
        self.banks.active = self.device.read("STATUS.ACTIVE_BANK")
        shadow = 1 - self.banks.active
        self.banks.words[shadow] = self.device.read_addresses(
            [regmap.PROFILE_BASE + w for w in range(LOADED_WORDS)])
        self.banks.holds[shadow] = "read back after the stop"

    def load(self, index: int, start: Optional[int]) -> int:
        """Writes the words in which the step differs from the shadow bank's copy"""
        repeat, step = self.sequence[index]
        device = self.device
        shadow = 1 - self.banks.active
        addresses = self.banks.differing(shadow, step.words)
        sticky = regmap.BY_NAME["STICKY"].address
        commands = device.write_bytes(sticky, STICKY_SWITCH)
        for first, count in runs_of(addresses):
            commands += device.burst_bytes(regmap.PROFILE_BASE + first, step.words[first:first + count])
        device.transport.send(commands)
        value = device.read_address(sticky)
        device.check_protocol(f"load of step {index + 1}", value)
        if regmap.STICKY_FIELDS["WRITE_REFUSED"].extract(value):
            self.stop(index, start, "STICKY.WRITE_REFUSED set, the shadow bank refused the step's words")

        values = device.read_addresses([regmap.PROFILE_BASE + w for w in addresses])
        for address, value in zip(addresses, values):
            if value != step.words[address]:
                self.stop(index, start, f"profile word 0x{address:03X} reads 0x{value:08X}, "
                                       f"0x{step.words[address]:08X} written")
        self.banks.words[shadow] = list(step.words)
        self.banks.holds[shadow] = f"step {index + 1}"
        return len(addresses)

    def arm(self, index: int, start: int) -> None:
        """SWITCH_AT, then the timed request in a later command"""
        _, step = self.sequence[index]
        device = self.device
        names = regmap.BY_NAME
        values = device.exchange([(names["SWITCH_AT"].address, start)],
                                 [names["SWITCH_AT"].address, names["STICKY"].address])
        device.check_protocol("SWITCH_AT write", values[1])
        if regmap.STICKY_FIELDS["WRITE_REFUSED"].extract(values[1]):
            self.stop(index, start, "STICKY.WRITE_REFUSED set by the SWITCH_AT write, a switch was outstanding")
        if values[0] != start:
            self.stop(index, start, f"SWITCH_AT reads {values[0]} after writing {start}")

        fields = names["CONTROL"].fields
        request = fields["SWITCH"].mask | fields["TIMED"].mask | (fields["KEEP"].mask if step.keep else 0)
        values = device.exchange([(names["CONTROL"].address, request)], [names["STICKY"].address])
        device.check_protocol("CONTROL write", values[0])
        if regmap.STICKY_FIELDS["SWITCH_REFUSED"].extract(values[0]):
            self.stop(index, start, "STICKY.SWITCH_REFUSED set, the request was refused")

    def judge(self, state: "Following", snapshot: Snapshot) -> Optional[str]:
        """The failure that a snapshot shows, if any. Sets state.done at the
        completion."""
        busy = snapshot.field("SWITCH_BUSY")
        start = state.start
        if snapshot.overruns != self.overruns:
            return (f"COEF_OVERRUNS changed from {self.overruns} to {snapshot.overruns}, an overrun restarted "
                    f"the active profile")
        if snapshot.sticky_bit("SWITCH_LATE"):
            return "STICKY.SWITCH_LATE set, the timed switch was refused without a bank change"
        if snapshot.sticky_bit("SWITCH_CANCELLED"):
            return "STICKY.SWITCH_CANCELLED set, the switch was cancelled"
        if busy and not snapshot.field("RESTARTING") and snapshot.start == start:
            state.accepted = True
        if not busy:
            if not state.accepted:
                return f"SWITCH_BUSY clear without a snapshot of the acceptance (SNAP_PROFILE_START {snapshot.start})"
            if snapshot.field("ACTIVE_BANK") == state.old_bank:
                return f"ACTIVE_BANK still {state.old_bank} after the acknowledge"
            if snapshot.start != start:
                return f"SNAP_PROFILE_START {snapshot.start} after the acknowledge"
            state.done = True
            return None

        # A late request is refused at the first decision that it meets,
        # so the refusal is awaited for two updates before the stop
        if state.refusal is None:
            late = regmap.boundary_after(snapshot.count, state.decision)
            state.refusal = snapshot.count if late else state.decision
        if not state.accepted and regmap.boundary_after(snapshot.count, regmap.boundary_add(state.refusal, 2)):
            return f"not accepted at boundary {state.decision} and not refused either"
        if state.accepted and regmap.boundary_after(snapshot.count, regmap.boundary_add(start, 2)):
            return "SWITCH_BUSY still set two updates after S"
        return None

    def follow(self, index: int, start: int, old_bank: int) -> Snapshot:
        """Acceptance and completion, interface specification section 6.3"""
        _, step = self.sequence[index]
        state = Following(start, old_bank, regmap.boundary_add(start, -step.lead))
        margin = 2 + self.timing.updates(self.timing.seconds(1, POLL_BYTES) + self.timing.round_trip)

        # Round trips until the decision is near
        while True:
            snapshot = self.poll()
            failure = self.judge(state, snapshot)
            if failure:
                self.stop(index, start, failure)
            if state.done:
                return snapshot
            ahead = regmap.boundary_distance(state.decision, snapshot.count)
            if not regmap.boundary_after(state.decision, snapshot.count) or ahead <= margin:
                break
            self.device.wait((ahead - margin) * UPDATE_SECONDS)

        # Then snapshots back to back, so that the acceptance is seen
        # however short it is against a round trip
        stream = SnapshotStream(self.device, self.timing)
        try:
            while not (failure or state.done):
                snapshot = stream.next()
                self.last = snapshot
                failure = self.judge(state, snapshot)
        finally:
            stream.close()
        if failure:
            self.stop(index, start, failure)
        return snapshot

    def wait_until(self, index: int, start: int, boundary: int) -> Snapshot:
        while True:
            snapshot = self.poll()
            if snapshot.overruns != self.overruns:
                self.stop(index, start, f"COEF_OVERRUNS changed from {self.overruns} to {snapshot.overruns} "
                                       f"while the last step ran")
            if regmap.boundary_at_or_after(snapshot.count, boundary):
                return snapshot
            ahead = regmap.boundary_distance(boundary, snapshot.count)
            self.device.wait(max(1, ahead - 1) * UPDATE_SECONDS)

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def prepare(self) -> Snapshot:
        device = self.device
        device.connect()
        device.poll("STATUS.PLL_LOCK", lambda v: v == 0xF, 2e-3, 10e-6, "scenario: waiting for the PLLs")
        device.wait_switch_idle()
        snapshot = self.poll()
        self.banks.active = snapshot.field("ACTIVE_BANK")
        shadow = 1 - self.banks.active
        self.timing = measure_link(device)
        self.banks.words[shadow] = device.read_addresses([regmap.PROFILE_BASE + w for w in range(LOADED_WORDS)])
        self.banks.holds[shadow] = "read before the scenario"
        return snapshot

    def run(self) -> Outcome:
        device = self.device
        self.prepare()
        loads = planned_loads(self.sequence, self.banks)
        minimum = self.check_timing(loads)

        written = self.load(0, self.scenario.start)
        snapshot = self.poll()
        self.overruns = snapshot.overruns
        lead = minimum[0]
        if self.scenario.start is None:
            start = regmap.boundary_add(snapshot.count, lead)
        else:
            start = self.scenario.start
            ahead = regmap.boundary_distance(start, snapshot.count)
            if not regmap.boundary_after(start, snapshot.count) or ahead < lead:
                raise ScenarioError(f"{self.scenario.title}: start at {start}: UPDATE_COUNT reads "
                                    f"{snapshot.count}, and the arm of step 1 needs the start {lead} updates "
                                    f"or more ahead (at most 2^31 - 1)", self.banks)

        played = []
        for index, (repeat, step) in enumerate(self.sequence):
            if index > 0:
                written = self.load(index, start)
            old_bank = self.banks.active
            self.arm(index, start)
            self.follow(index, start, old_bank)
            self.banks.active = 1 - old_bank
            played.append(Played(index + 1, repeat, step, start, self.banks.active, written))
            device.note(f"scenario: step {index + 1} active from boundary {start}")
            start = regmap.boundary_add(start, step.updates)
        self.wait_until(len(self.sequence) - 1, played[-1].start, start)
        return Outcome(self.scenario, played, start, self.banks, self.timing, minimum)


def play(device: Device, scenario: Scenario, banks: Optional[Banks] = None,
         report: Callable[[str], None] = print) -> Outcome:
    """Plays a scenario on the emulator, or stops with ScenarioError"""
    outcome = Player(device, scenario, banks).run()
    for line in outcome.lines():
        report(line)
    return outcome


def plan_lines(scenario: Scenario) -> List[str]:
    """The plan of a scenario without a device, both banks taken as unknown"""
    sequence = scenario.sequence()
    loads = planned_loads(sequence, Banks())
    start = "now" if scenario.start is None else f"at {scenario.start}"
    lines = [f"scenario {scenario.title}: {len(sequence)} steps, {scenario.updates()} updates, start {start}"]
    offset = 0
    for index, ((repeat, step), addresses) in enumerate(zip(sequence, loads)):
        kind = "continuing" if step.keep else "plain"
        copied = f", {' '.join(step.copied)} copied from step {step.number - 1}" if step.copied else ""
        lines.append(f"step {index + 1} (repeat {repeat}, {kind}, {step.name}): S + {offset}, "
                     f"{step.updates} updates, {len(addresses)} words at most{copied}")
        offset += step.updates
    return lines
