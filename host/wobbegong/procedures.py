# ============================================================================
# procedures.py  Bring-up, restore and pattern error test
# ============================================================================

from dataclasses import dataclass, field
from typing import Callable, Dict, List, Optional, Sequence, Tuple

from . import regmap
from .device import Device, DeviceError
from .transmitter import Transmitter, TransmitterError, default_for
from .transport import TransportError

PORTS = 4
CYCLES = 5
PORT_OFFSETS = (0, 0, 1, 1)
SPAN_LIMIT = 2
MARGINS = (3, 2)
MAX_STEPS = 31

US = 1e-6

# Anchor searches of core PLL A (transmit) and core PLL B (datapath)
ANCHORS = (
    dict(pll=0, name="A", fault="TX_ANCHOR_FAULT", reset=1 << 4, period=24, stride=1),
    dict(pll=1, name="B", fault="DP_ANCHOR_FAULT", reset=1 << 5, period=40, stride=2),
)

LANE_BITS_PER_SECOND = 400e6
COUNTER_SATURATED = 0xFFFFFFFF

# Word check after a ramp training, 0x1234 on data_i and 0x5678 on data_q
CHECK_WORD = 0x5678_1234


class ProcedureError(Exception):
    """A procedure step that failed, named by the procedure and the step"""


@dataclass
class Constants:
    board: str = ""
    image: str = ""
    phase_offset: int = 0
    release: List[Tuple[int, int]] = field(default_factory=lambda: [(0, 0)] * PORTS)
    skew: Optional[List[int]] = None

    def text(self) -> str:
        lines = ["# Wobbegong FCE board constants, written by wobbegong bringup",
                 f"board         {self.board or '-'}",
                 f"image         {self.image or '-'}",
                 f"phase_offset  0x{self.phase_offset:08X}"]
        lines += [f"release       {i}  {r}  {d}" for i, (r, d) in enumerate(self.release)]
        if self.skew is not None:
            lines += [f"skew          {i}  0x{value:08X}" for i, value in enumerate(self.skew)]
        return "\n".join(lines) + "\n"


def read_constants(text: str, title: str = "constants") -> Constants:
    constants = Constants()
    releases: Dict[int, Tuple[int, int]] = {}
    skews: Dict[int, int] = {}
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{title}:{number}"
        try:
            key = fields[0]
            if key in ("board", "image") and len(fields) == 2:
                setattr(constants, key, "" if fields[1] == "-" else fields[1])
            elif key == "phase_offset" and len(fields) == 2:
                constants.phase_offset = int(fields[1], 0) & 0xFFFFFFFF
            elif key == "release" and len(fields) == 4:
                port, release, age = (int(v, 0) for v in fields[1:])
                if not (0 <= port < PORTS and 0 <= release < CYCLES and age in (0, 1)):
                    raise ValueError
                releases[port] = (release, age)
            elif key == "skew" and len(fields) == 3:
                port, value = int(fields[1], 0), int(fields[2], 0)
                if not (0 <= port < PORTS and 0 <= value < 1 << 32):
                    raise ValueError
                skews[port] = value
            else:
                raise ValueError
        except ValueError:
            raise ProcedureError(f"{where}: line '{line.strip()}' not understood") from None
        seen.add(key)
    if "phase_offset" not in seen or sorted(releases) != list(range(PORTS)):
        raise ProcedureError(f"{title}: phase_offset and the release of ports 0 to 3 are required")
    if skews and sorted(skews) != list(range(PORTS)):
        raise ProcedureError(f"{title}: skew lines must name ports 0 to 3")
    constants.release = [releases[i] for i in range(PORTS)]
    constants.skew = [skews[i] for i in range(PORTS)] if skews else None
    return constants


def signed16(value: int) -> int:
    return value - (1 << 16) if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Release rule
# ----------------------------------------------------------------------------
def release_settings(readings: Sequence[Sequence[int]]) -> List[Tuple[int, int]]:
    """R and d of every port from its arrival readings (interface section 8.3)"""
    lows, borders = [], []
    for port, values in enumerate(readings):
        values = sorted(set(values))
        if len(values) == 1:
            lows.append(values[0])
            borders.append(0)
        elif len(values) == 2 and (values[0] + 1) % CYCLES == values[1]:
            lows.append(values[0])
            borders.append(1)
        elif len(values) == 2 and (values[1] + 1) % CYCLES == values[0]:
            lows.append(values[1])
            borders.append(1)
        else:
            raise ProcedureError(f"releases: port {port} readings {', '.join(map(str, values))}, "
                                 f"the input is not locked to the reference")

    referred = sorted({(low - offset + step) % CYCLES
                       for low, border, offset in zip(lows, borders, PORT_OFFSETS)
                       for step in range(border + 1)})
    gaps = [((referred[(k + 1) % len(referred)] - value - 1) % CYCLES) + 1 for k, value in enumerate(referred)]
    widest = max(gaps)
    span = CYCLES - widest if len(referred) > 1 else 0
    if span > SPAN_LIMIT:
        raise ProcedureError(f"releases: pin-referred arrivals {referred} span {span} cycles, "
                             f"beyond the accepted skew")
    first = referred[(gaps.index(widest) + 1) % len(referred)]

    earliest = [first + (low - offset - first) % CYCLES + offset for low, offset in zip(lows, PORT_OFFSETS)]
    latest = [position + border for position, border in zip(earliest, borders)]
    target = max((position + min(MARGINS)) // CYCLES for position in latest)

    settings = []
    for port, (low, high) in enumerate(zip(earliest, latest)):
        chosen = None
        for margin in MARGINS:
            release = low + margin if margin == max(MARGINS) else high + margin
            if release - high < min(MARGINS) or release - low > max(MARGINS):
                continue
            age = target - release // CYCLES
            if age in (0, 1):
                chosen = (release % CYCLES, age)
                break
        if chosen is None:
            raise ProcedureError(f"releases: port {port} has no release cycle and age for tick {target}")
        settings.append(chosen)
    return settings


# ----------------------------------------------------------------------------
# Steps shared by the procedures
# ----------------------------------------------------------------------------
class Steps:
    def __init__(self, device: Device, procedure: str, report: Callable[[str], None] = print):
        self.device = device
        self.procedure = procedure
        self.report = report
        self.step = ""

    def begin(self, step: str) -> None:
        self.step = step
        self.device.note(f"{self.procedure}: {step}")

    def fail(self, text: str) -> None:
        raise ProcedureError(f"{self.procedure}: {self.step}: {text}")

    def run(self, action: Callable[[], object]) -> object:
        try:
            return action()
        except DeviceError as error:
            self.fail(str(error))

    def status(self, name: str) -> int:
        return regmap.STATUS_FIELDS[name].extract(self.device.read("STATUS"))

    def wait_locks(self, limit: float = 2e-3) -> None:
        waited = 0.0
        while True:
            value = self.status("PLL_LOCK")
            if value == 0xF:
                return
            if waited >= limit:
                self.fail(f"PLL_LOCK reads 0x{value:X}")
            self.device.wait(10 * US)
            waited += 10 * US

    def wait_ready(self, limit: float = 2e-3, what: str = "ready") -> None:
        """RESTARTING clear and every port LOCKED and ENABLED"""
        waited = 0.0
        while True:
            status = self.device.read("STATUS")
            fields = regmap.STATUS_FIELDS
            locked, enabled = fields["LOCKED"].extract(status), fields["ENABLED"].extract(status)
            if locked == 0xF and enabled == 0xF and not fields["RESTARTING"].extract(status):
                return
            if waited >= limit:
                ports = [i for i in range(PORTS) if not (locked >> i) & (enabled >> i) & 1]
                if ports:
                    self.fail(f"port {ports[0]} not locked and enabled {limit * 1e6:g} us after {what} "
                              f"(STATUS 0x{status:08X})")
                self.fail(f"RESTARTING still set {limit * 1e6:g} us after {what}")
            self.device.wait(5 * US)
            waited += 5 * US

    def wait_phase_idle(self) -> None:
        waited = 0.0
        while self.status("PHASE_STEP_BUSY"):
            if waited >= 50 * US:
                self.fail("PHASE_STEP_BUSY still set 50 us after a request")
            self.device.wait(1 * US)
            waited += 1 * US

    def phase_step(self, pll: int, steps: int) -> None:
        """Net steps of one core PLL, positive later, in writes of at most 31"""
        left = abs(steps)
        while left > 0:
            count = min(left, MAX_STEPS)
            self.wait_phase_idle()
            self.device.write("PHASE_STEP", pll | (int(steps < 0) << 1) | (count << 8))
            if self.device.read("STICKY.PHASE_STEP_REFUSED"):
                self.fail("STICKY.PHASE_STEP_REFUSED set by a PHASE_STEP write")
            left -= count
        self.wait_phase_idle()

    def sticky(self, name: str) -> int:
        return self.device.read(f"STICKY.{name}")

    def clear_sticky(self, mask: int = 0xFFFFFFFF) -> None:
        self.device.write("STICKY", mask)


# ----------------------------------------------------------------------------
# Bring-up
# ----------------------------------------------------------------------------
def anchor_search(steps: Steps, anchor: dict, trial_wait: float = 4 * US) -> int:
    """Moves one anchor's sampling clock to the middle of its clear phases"""
    device = steps.device
    period, stride = anchor["period"], anchor["stride"]
    trials = period // stride
    fault_mask = regmap.STICKY_FIELDS[anchor["fault"]].mask
    good = []
    for trial in range(trials):
        device.write("SOFT_RESET", anchor["reset"])
        if trial > 0:
            steps.phase_step(anchor["pll"], stride)
        device.wait(1 * US)
        steps.clear_sticky(fault_mask)

        # The fault read must follow the release by the trial's wait alone,
        # so the release write is checked through the STICKY read after it
        device.write("SOFT_RESET", 0, check=False)
        device.wait(trial_wait)
        sticky = device.read("STICKY")
        device.check_protocol("WRITE 0x0002 (SOFT_RESET)", sticky)
        good.append(not regmap.STICKY_FIELDS[anchor["fault"]].extract(sticky))
    here = (trials - 1) * stride
    device.note(f"anchor search PLL {anchor['name']}: " + "".join("." if g else "x" for g in good))

    best_start, best_length = -1, 0
    for start in range(trials):
        if not good[start] or (good[(start - 1) % trials] and not all(good)):
            continue
        length = 0
        while length < trials and good[(start + length) % trials]:
            length += 1
        if length > best_length:
            best_start, best_length = start, length
    if best_length == 0:
        steps.fail(f"no phase of core PLL {anchor['name']} clears {anchor['fault']}")

    middle = ((2 * best_start + best_length - 1) * stride) // 2
    if middle > period // 2:
        middle -= period
    device.write("SOFT_RESET", (1 << 4) | (1 << 5))
    steps.phase_step(anchor["pll"], middle - here)
    return middle


def calibrate_anchors(steps: Steps, slip_window: float = 1.0, resets: int = 16) -> int:
    device = steps.device
    steps.begin("anchors")
    for anchor in ANCHORS:
        anchor_search(steps, anchor)

    # Both domains together, then repeated resets of each
    device.write("SOFT_RESET", (1 << 4) | (1 << 5))
    device.wait(2 * US)
    steps.clear_sticky()
    device.write("SOFT_RESET", 0)
    steps.wait_ready(what="the re-anchor")
    for _ in range(resets):
        device.write("SOFT_RESET", 1 << 5)
        device.write("SOFT_RESET", 0)
        steps.wait_ready(what="a datapath reset")
        device.write("SOFT_RESET", 1 << 4)
        device.write("SOFT_RESET", 0)
    for name in ("DP_ANCHOR_FAULT", "TX_ANCHOR_FAULT"):
        if steps.sticky(name):
            steps.fail(f"STICKY.{name} set after the resets of the datapath and transmit domains")

    steps.begin("transmit")
    if steps.status("TX_MARGIN_FAULT"):
        steps.fail("STATUS.TX_MARGIN_FAULT set")
    steps.wait_ready(what="the resets")
    before = device.read("TX_SLIPS")
    device.observe(slip_window, "TX_SLIPS watch")
    change = (device.read("TX_SLIPS") - before) & 0xFFFFFFFF
    if change:
        steps.fail(f"TX_SLIPS changed by {change}")
    for name in ("DP_ANCHOR_FAULT", "TX_ANCHOR_FAULT"):
        if steps.sticky(name):
            steps.fail(f"STICKY.{name} set during the TX_SLIPS watch")
    return device.read("PHASE_OFFSET")


def calibrate_releases(steps: Steps, relocks: int = 16) -> List[Tuple[int, int]]:
    device = steps.device
    steps.begin("releases")
    steps.wait_ready(what="connecting the inputs")
    readings: List[set] = [set() for _ in range(PORTS)]

    def read_arrivals() -> None:
        for port in range(PORTS):
            value = device.read(f"RX_RELEASE[{port}]")
            location = regmap.BY_NAME["RX_RELEASE"].fields
            if not location["MEASURED"].extract(value):
                steps.fail(f"port {port} arrival not measured (RX_RELEASE 0x{value:08X})")
            readings[port].add(location["ARRIVAL"].extract(value))

    read_arrivals()
    for _ in range(relocks):
        device.write("SOFT_RESET", 0xF)
        device.write("SOFT_RESET", 0)
        steps.wait_ready(what="a relock")
        read_arrivals()
    device.note("arrival readings " + " ".join(",".join(map(str, sorted(r))) for r in readings))

    try:
        settings = release_settings([sorted(r) for r in readings])
    except ProcedureError as error:
        raise ProcedureError(f"{steps.procedure}: {error}") from None
    for port, (release, age) in enumerate(settings):
        device.write(f"RX_RELEASE[{port}]", release | (age << 4))
    steps.wait_ready(what="the release write")
    check_releases(steps)
    steps.clear_sticky(regmap.STICKY_FIELDS["MUTE_EVENT"].mask)
    return settings


def check_releases(steps: Steps) -> None:
    fields = regmap.BY_NAME["RX_RELEASE"].fields
    for port in range(PORTS):
        value = steps.device.read(f"RX_RELEASE[{port}]")
        if fields["MARGIN_FAULT"].extract(value):
            steps.fail(f"port {port} margin fault after the write (RX_RELEASE 0x{value:08X})")
    if steps.status("MARGIN_FAULT"):
        steps.fail("STATUS.MARGIN_FAULT set after the write")


def transmitter_or_stop(steps: Steps, transmitter: Optional[Transmitter]) -> Transmitter:
    """The given transmitter control, else the transport's own, else a stop"""
    chosen = transmitter or default_for(steps.device.transport)
    if chosen is None:
        steps.fail("no way to set the transmitters to a test pattern, give a prompt or a transmitter command")
    return chosen


def set_transmitters(steps: Steps, transmitter: Transmitter, ports: Sequence[int], pattern: str,
                     word: int = 0) -> None:
    try:
        transmitter.set_all(list(ports), pattern, word)
    except TransmitterError as error:
        steps.fail(str(error))


def train_lanes(steps: Steps, transmitter: Transmitter, pattern: str = "ramp", word: int = 0,
                error_window: float = 10e-3, word_window: float = 1e-3, limit: float = 1e-3) -> List[int]:
    """Pattern training of every data lane (interface section 8.5), returns RX_SKEW of every port"""
    device = steps.device
    steps.begin("training")
    code = regmap.PATTERNS[pattern]
    fields = regmap.BY_NAME["RX_PATTERN"].fields
    ports = range(PORTS)
    try:
        set_transmitters(steps, transmitter, ports, pattern, word)
        for port in ports:
            if pattern == "fixed":
                device.write(f"RX_PATTERN_WORD[{port}]", word)
            device.write(f"RX_SKEW[{port}]", 0)
            device.write(f"RX_PATTERN[{port}]", code)
            taken = device.read(f"RX_PATTERN[{port}].PATTERN")
            if taken != code:
                steps.fail(f"port {port} RX_PATTERN reads pattern {taken} after writing {code}, "
                           f"the image has no pattern training")

        waited = 0.0
        pending = set(ports)
        while pending:
            for port in sorted(pending):
                value = device.read(f"RX_PATTERN[{port}]")
                if fields["REFUSED"].extract(value):
                    steps.fail(f"port {port} REFUSED")
                if fields["PLACE_FAILED"].extract(value):
                    steps.fail(f"port {port} PLACE_FAILED")
                if fields["TRAINED"].extract(value):
                    pending.discard(port)
            if pending and waited >= limit:
                steps.fail(f"port {min(pending)} not trained within {limit * 1e6:g} us")
            if pending:
                device.wait(10 * US)
                waited += 10 * US

        skews = []
        for port in ports:
            value = device.read(f"RX_SKEW[{port}]")
            if not regmap.BY_NAME["RX_SKEW"].fields["VALID"].extract(value):
                steps.fail(f"port {port} RX_SKEW 0x{value:08X} without VALID after training")
            skews.append(value)

        # PRBS-15 error test, the write of RX_PATTERN clearing both counters
        steps.begin("lane errors")
        set_transmitters(steps, transmitter, ports, "prbs")
        for port in ports:
            device.write(f"RX_PATTERN[{port}]", regmap.PATTERNS["prbs"])
        device.observe(error_window, "lane error check")
        errors = device.read_addresses([regmap.BY_NAME["RX_LANE_ERRORS"].address + k for k in range(2 * PORTS)])
        for port in ports:
            value = device.read(f"RX_PATTERN[{port}]")
            for lane, name in enumerate(("I_LOCKED", "Q_LOCKED")):
                if not fields[name].extract(value):
                    steps.fail(f"port {port} {name} clear on PRBS-15 (RX_PATTERN 0x{value:08X})")
                if errors[2 * port + lane]:
                    steps.fail(f"port {port} {('data_i', 'data_q')[lane]} {errors[2 * port + lane]} lane errors")

        # The PRBS-15 checker locks to the sequence at any bit offset, so a
        # lane taken a whole bit off counts nothing there. A word that differs
        # from each of its rotations shows it.
        steps.begin("word errors")
        check = word if pattern == "fixed" else CHECK_WORD
        state = regmap.BY_NAME["RX_STATE"].fields
        set_transmitters(steps, transmitter, ports, "fixed", check)
        locks = [state["LOCK_COUNT"].extract(device.read(f"RX_STATE[{port}]")) for port in ports]
        for port in ports:
            device.write(f"RX_PATTERN_WORD[{port}]", check)
            device.write(f"RX_PATTERN[{port}]", regmap.PATTERNS["fixed"])
        window = device.observe(word_window, "word error check")
        errors = device.read_addresses([regmap.BY_NAME["RX_LANE_ERRORS"].address + k for k in range(2 * PORTS)])
        for port in ports:
            value = device.read(f"RX_STATE[{port}]")
            if not state["LOCKED"].extract(value) or state["LOCK_COUNT"].extract(value) != locks[port]:
                steps.fail(f"port {port} lost its lock on the fixed word (RX_STATE 0x{value:08X})")
            for lane, name in enumerate(("data_i", "data_q")):
                if errors[2 * port + lane]:
                    steps.fail(f"port {port} {name} {errors[2 * port + lane]} bit errors on the fixed word "
                               f"0x{check:08X} over {window * 1e6:g} us, the lane is not on the bit that "
                               f"the frame marks")

        # The senders return to traffic first, so that no pattern sample is
        # taken as traffic once the port leaves pattern mode
        steps.begin("traffic")
        set_transmitters(steps, transmitter, ports, "traffic")
    finally:
        for port in ports:
            device.write(f"RX_PATTERN[{port}]", 0)
    return skews


def bringup(device: Device, board: str = "", image: str = "", pattern: str = "ramp", word: int = 0,
            training: bool = True, relocks: int = 16, transmitter: Optional[Transmitter] = None,
            report: Callable[[str], None] = print) -> Constants:
    """Board bring-up of the interface specification, section 8, and lane training"""
    steps = Steps(device, "bringup", report)
    if training:
        steps.begin("training")
        transmitter = transmitter_or_stop(steps, transmitter)
    steps.begin("locks")
    steps.run(device.connect)
    steps.wait_locks()

    phase_offset = steps.run(lambda: calibrate_anchors(steps))
    report(f"anchors: PHASE_OFFSET 0x{phase_offset:08X} (PLL A {signed16(phase_offset & 0xFFFF)}, "
           f"PLL B {signed16(phase_offset >> 16)} steps)")
    settings = steps.run(lambda: calibrate_releases(steps, relocks))
    report("releases: " + ", ".join(f"port {i} R {r} d {d}" for i, (r, d) in enumerate(settings)))

    skews = None
    if training:
        skews = steps.run(lambda: train_lanes(steps, transmitter, pattern, word))
        steps.run(lambda: steps.wait_ready(what="the end of training"))
        report("training: " + ", ".join(f"port {i} RX_SKEW 0x{v:08X}" for i, v in enumerate(skews)))

    return Constants(board, image, phase_offset, settings, skews)


# ----------------------------------------------------------------------------
# Restore
# ----------------------------------------------------------------------------
def restore(device: Device, constants: Constants, fault_window: float = 10 * US,
            report: Callable[[str], None] = print) -> None:
    """Restore of the interface specification, section 8.4, with RX_SKEW"""
    steps = Steps(device, "restore", report)

    def phases() -> None:
        steps.begin("locks")
        device.connect()
        steps.wait_locks()
        device.write("SOFT_RESET", (1 << 4) | (1 << 5))

        steps.begin("phases")
        present = device.read("PHASE_OFFSET")
        for pll, shift in ((0, 0), (1, 16)):
            stored = signed16((constants.phase_offset >> shift) & 0xFFFF)
            steps.phase_step(pll, stored - signed16((present >> shift) & 0xFFFF))
        offset = device.read("PHASE_OFFSET")
        if offset != constants.phase_offset:
            steps.fail(f"PHASE_OFFSET reads 0x{offset:08X}, 0x{constants.phase_offset:08X} stored")

        steps.begin("anchors")
        steps.clear_sticky()
        device.write("SOFT_RESET", 0)
        steps.wait_ready(what="the re-anchor")
        device.wait(fault_window)
        for name in ("DP_ANCHOR_FAULT", "TX_ANCHOR_FAULT"):
            if steps.sticky(name):
                steps.fail(f"STICKY.{name} set, the stored offsets do not suit this device and image")
        if steps.status("TX_MARGIN_FAULT"):
            steps.fail("STATUS.TX_MARGIN_FAULT set, the stored offsets do not suit this device and image")

        if constants.skew is not None:
            steps.begin("skews")
            failures = device.read_addresses([regmap.BY_NAME["RX_PLACE_FAILURES"].address + i
                                              for i in range(PORTS)])
            for port, value in enumerate(constants.skew):
                device.write(f"RX_SKEW[{port}]", value)
                taken = device.read(f"RX_SKEW[{port}]")
                if taken != value:
                    steps.fail(f"port {port} RX_SKEW reads 0x{taken:08X}, 0x{value:08X} stored")
            device.write("SOFT_RESET", 0xF)
            device.write("SOFT_RESET", 0)
            steps.wait_ready(what="the relock with the stored skews")
            after = device.read_addresses([regmap.BY_NAME["RX_PLACE_FAILURES"].address + i
                                           for i in range(PORTS)])
            for port in range(PORTS):
                if after[port] != failures[port]:
                    steps.fail(f"port {port} could not place a data lane from its stored skew")

        steps.begin("releases")
        for port, (release, age) in enumerate(constants.release):
            device.write(f"RX_RELEASE[{port}]", release | (age << 4))
        steps.wait_ready(what="the release write")
        check_releases(steps)
        steps.clear_sticky(regmap.STICKY_FIELDS["MUTE_EVENT"].mask)

    steps.run(phases)
    report(f"restore: PHASE_OFFSET 0x{constants.phase_offset:08X}, releases and "
           f"{'skews' if constants.skew is not None else 'no skews'} restored")


# ----------------------------------------------------------------------------
# Pattern error test
# ----------------------------------------------------------------------------
@dataclass
class PatternResult:
    port: int
    pattern: str
    seconds: float
    errors: Tuple[int, int]
    saturated: Tuple[bool, bool]
    injected: Optional[Tuple[str, int]] = None

    def text(self) -> str:
        lanes = ", ".join(f"{name} {'at least ' if saturated else ''}{errors} errors"
                          for name, errors, saturated in zip(("data_i", "data_q"), self.errors, self.saturated))
        mantissa, exponent = f"{LANE_BITS_PER_SECOND * self.seconds:.1e}".split("e")
        bits = f"{mantissa}e{int(exponent)}"
        text = f"port {self.port} {self.pattern} over {self.seconds:g} s: {lanes}, {bits} bits per lane"
        if self.injected:
            text += f"\n{self.injected[1]} bit errors injected on {self.injected[0]}"
        return text


# Injected errors are spaced by this many samples of 40 ns
INJECT_SPACING = 8
SAMPLE_SECONDS = 40e-9


def pattern_test(device: Device, port: int, pattern: str, seconds: float, word: int = 0,
                 limit: float = 1e-3, transmitter: Optional[Transmitter] = None,
                 inject: Optional[Tuple[str, int]] = None) -> PatternResult:
    """Bit errors of one port's data lanes over seconds of device time. inject
    (lane, count) sends that many PRBS bit errors on one lane in simulation,
    and the count must then equal it with none on the other lane."""
    steps = Steps(device, "pattern-test")
    if not 0 <= port < PORTS:
        raise ProcedureError(f"pattern-test: port {port} outside 0 to 3")
    if pattern not in ("ramp", "prbs", "fixed"):
        raise ProcedureError(f"pattern-test: unknown pattern {pattern}")
    fields = regmap.BY_NAME["RX_PATTERN"].fields
    place_failed = regmap.STICKY_FIELDS["PLACE_FAILED"]
    steps.begin("pattern")
    if inject is not None:
        if pattern != "prbs" or not hasattr(device.transport, "inject_errors"):
            steps.fail("error injection needs --sim and the prbs pattern")
        lane, count = inject
        if lane not in ("data_i", "data_q") or count <= 0:
            steps.fail(f"cannot inject {count} errors on {lane}")
    transmitter = transmitter_or_stop(steps, transmitter)

    def run() -> PatternResult:
        device.connect()
        code = regmap.PATTERNS[pattern]
        set_transmitters(steps, transmitter, [port], pattern, word)
        if pattern == "fixed":
            device.write(f"RX_PATTERN_WORD[{port}]", word)
        steps.clear_sticky(place_failed.mask | regmap.STICKY_FIELDS["PATTERN_REFUSED"].mask)
        device.write(f"RX_PATTERN[{port}]", code)
        taken = device.read(f"RX_PATTERN[{port}].PATTERN")
        if taken != code:
            steps.fail(f"port {port} RX_PATTERN reads pattern {taken} after writing {code}, "
                       f"the image has no pattern mode")

        steps.begin("lock")
        waited = 0.0
        while True:
            value = device.read(f"RX_PATTERN[{port}]")
            if pattern == "fixed" and fields["REFUSED"].extract(value):
                device.note(f"port {port}: fixed word 0x{word:08X} refused for training, errors counted only")
            if fields["PLACE_FAILED"].extract(value) or (place_failed.extract(device.read("STICKY")) >> port) & 1:
                steps.fail(f"port {port} PLACE_FAILED")
            trained = fields["TRAINED"].extract(value) or pattern == "prbs" or fields["REFUSED"].extract(value)
            if trained and device.read(f"RX_STATE[{port}].LOCKED"):
                break
            if waited >= limit:
                steps.fail(f"port {port} not locked within {limit * 1e6:g} us (RX_PATTERN 0x{value:08X})")
            device.wait(10 * US)
            waited += 10 * US

        steps.begin("count")
        address = regmap.BY_NAME["RX_LANE_ERRORS"].address + 2 * port
        before = device.read_addresses([address, address + 1])
        window = seconds
        if device.transport.window_limit is not None:
            window = min(seconds, device.transport.window_limit)
        if inject is not None:
            if inject[1] * INJECT_SPACING * SAMPLE_SECONDS > window / 2:
                steps.fail(f"{inject[1]} injected errors do not fit in the first half of {window:g} s")
            device.transport.inject_errors(port, inject[0], inject[1], INJECT_SPACING)
        window = device.observe(seconds, "pattern error test")
        after = device.read_addresses([address, address + 1])
        if (place_failed.extract(device.read("STICKY")) >> port) & 1:
            steps.fail(f"port {port} PLACE_FAILED during the count")
        errors = tuple((b - a) & 0xFFFFFFFF for a, b in zip(before, after))
        saturated = tuple(value == COUNTER_SATURATED for value in after)
        result = PatternResult(port, pattern, window, errors, saturated, inject)
        if inject is not None:
            wanted = tuple(inject[1] if name == inject[0] else 0 for name in ("data_i", "data_q"))
            if errors != wanted:
                steps.fail(f"{inject[1]} errors injected on {inject[0]}, counted data_i {errors[0]}, "
                           f"data_q {errors[1]}")
        return result

    try:
        return steps.run(run)
    finally:
        try:
            transmitter.set(port, "traffic")
        except (DeviceError, TransmitterError, TransportError):
            pass
        try:
            device.write(f"RX_PATTERN[{port}]", 0)
        except (DeviceError, TransmitterError, TransportError):
            pass
