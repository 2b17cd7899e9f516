#!/usr/bin/env python3
# ============================================================================
# check_sim.py  Host package procedures against the simulated top level
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time
import traceback

import reference
from bus import decode

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
TOP_CASES = ROOT / "tests" / "top" / "top_cases.txt"

sys.path.insert(0, str(ROOT / "host"))
sys.path.insert(0, str(ROOT / "tools"))
import release_rule                                       # noqa: E402
from wobbegong import procedures, regmap                  # noqa: E402
from wobbegong.device import Device                       # noqa: E402
from wobbegong.transmitter import SimTransmitter          # noqa: E402
from wobbegong.transport import SimTransport              # noqa: E402

PROFILE_WINDOW = 0x1000
LOADED_WORDS = 0x1C0
COMPARE_SAMPLES = 2000

# Tolerance of the latency groups in run_top.py, far below a sample of 40 ns
LATENCY_TOLERANCE_NS = 1.0

# The arrival set's power-up at 35 ns, whose calibration the restore case
# stores, and the anchor routes of the anchor calibration set
ARRIVAL_35 = ["+arrival0=35000", "+arrival1=35000", "+arrival2=35000", "+arrival3=35000"]
KEEPOUT = ["+anchor_keepout_ps=1000", "+tx_anchor_route_ps=2250"]
RESTORE_PLUSARGS = ARRIVAL_35 + KEEPOUT + ["+tx_insertion_ps=2100", "+source_delay_ns=1237"]
ARRIVAL_REFERENCE = "power_up_arrival_35_1237"

# Bring-up cases: insertion delay of both anchors (ps), arrivals of the four
# inputs (ps, spread to the accepted 7 ns) and data-lane skews against the
# frame lane (ps)
BRINGUP = [
    ("bringup_0000", 0, (35000, 35000, 42000, 42000),
     "+skew_i0=-1300 +skew_q0=600 +skew_i1=1500 +skew_q1=-400 +skew_i2=2600 +skew_q2=0 +skew_i3=-900 +skew_q3=2000"),
    ("bringup_2100", 2100, (12000, 12000, 5000, 5000),
     "+skew_i0=2600 +skew_q0=-1300 +skew_i1=0 +skew_q1=1800 +skew_i2=-700 +skew_q2=800 +skew_i3=1300 +skew_q3=-2000"),
    ("bringup_4000", 4000, (30000, 37000, 30000, 37000),
     "+skew_i0=800 +skew_q0=2300 +skew_i1=-1600 +skew_q1=600 +skew_i2=1900 +skew_q2=-1000 +skew_i3=0 +skew_q3=2600"),
]

# Untrained bring-up cases: the insertion delays and arrivals of the trained
# cases, with lane skews inside the tolerance without pattern training
# (functional specification section 15.4, -100 to +800 ps), both ends on
# every case
UNTRAINED_SKEWS = {
    "bringup_0000": "+skew_i0=-100 +skew_q0=800 +skew_i1=350 +skew_q1=0 +skew_i2=600 +skew_q2=-50 "
                    "+skew_i3=200 +skew_q3=700",
    "bringup_2100": "+skew_i0=800 +skew_q0=-100 +skew_i1=100 +skew_q1=500 +skew_i2=-100 +skew_q2=800 "
                    "+skew_i3=450 +skew_q3=250",
    "bringup_4000": "+skew_i0=0 +skew_q0=400 +skew_i1=800 +skew_q1=-100 +skew_i2=300 +skew_q2=650 "
                    "+skew_i3=-100 +skew_q3=800",
}

# Trained skew against the stimulus, in half delay steps of 12.5 ps. A scan
# step is unclean while a transition lies in the capture window of the
# input register models (50 ps either side of the clock edge, 4 steps). The
# frame lane's region is seen whole, so its middle lies within half a step
# (1 half step) of the transition. The ramp's clean test can pass a step
# inside the window, which restarts or ends the data lane's region, so its
# middle lies from half a step before the window's first step to its last
# step, -5 to +4 half steps. The centre rule's 100 half steps cancel against
# the bit offset. Jitter of J ps peak to peak widens the window by J / 2 on
# each side (J / 25 half steps on the data lane) and can shift the frame
# lane's middle by J / 4 (J / 50 half steps).
HALF_STEP_PS = 12.5
BIT_HALF_STEPS = 200


def skew_figure(jitter_ps):
    """Open interval of the trained skew error, in half steps"""
    spread = 3 * jitter_ps / 50
    return -6 - spread, 5 + spread


# Harness word check after a trained bring-up (interface example words)
CHECK_WORD = 0x5678_1234
CHECK_WINDOW = 20e-6

# Transmit anchor best at -1 step and datapath anchor best at 0 steps
# (anchor calibration results of the top-level test plan), so that a search
# that sees no fault at all steps to the middle of the period, where the
# datapath anchor's keep-out lies
PLANTED_HOST_TIME = KEEPOUT + ["+tx_insertion_ps=500", "+dp_insertion_ps=1000"]


# ============================================================================
# Byte stream of the host, interface specification section 3.2
# ============================================================================

class Recorder:
    """Every byte the package sends, optionally with one profile word changed"""

    def __init__(self, transport, plant_word=None):
        self.sent = bytearray()
        self.plant_word = plant_word
        self._send = transport.send
        transport.send = self.send

    def send(self, data):
        data = bytes(data)
        if self.plant_word is not None:
            data = self.plant(data)
        self.sent += data
        self._send(data)

    def plant(self, data):
        """Flips bit 0 of the first BURST word that carries the planted address"""
        if len(data) >= 4 and data[0] == 0xA3:
            address = int.from_bytes(data[1:3], "big")
            count = data[3] or 256
            offset = self.plant_word + PROFILE_WINDOW - address
            if 0 <= offset < count and len(data) >= 4 + 4 * count:
                position = 4 + 4 * offset + 3
                data = data[:position] + bytes([data[position] ^ 1]) + data[position + 1:]
                self.plant_word = None
        return data


def profile_writes(commands, expected):
    """The shadow bank as written, against the expected words, and the switch after it"""
    problems, bank, last_profile, switch_at = [], {}, -1, None
    control = regmap.BY_NAME["CONTROL"].address
    for index, (kind, address, value) in enumerate(commands):
        if kind != "WRITE":
            continue
        if PROFILE_WINDOW <= address < PROFILE_WINDOW + 512:
            bank[address - PROFILE_WINDOW] = value
            last_profile = index
        elif address == control and value & 1 and switch_at is None and last_profile >= 0:
            switch_at = index
    for w in range(LOADED_WORDS):
        if w not in bank:
            problems.append(f"profile word 0x{w:03x} ({reference.field_name(w)}) never written")
        elif bank[w] != expected[w]:
            problems.append(f"profile word 0x{w:03x} ({reference.field_name(w)}) written 0x{bank[w]:08x}, "
                            f"description gives 0x{expected[w]:08x}")
    for w in range(LOADED_WORDS, 512):
        if bank.get(w, 0) != 0:
            problems.append(f"unused profile word 0x{w:03x} written 0x{bank[w]:08x}")
    if switch_at is None or switch_at < last_profile:
        problems.append("no CONTROL.SWITCH after the last profile write")
    return problems, len(bank)


# ============================================================================
# Testbench log
# ============================================================================

def comparison(log, samples=COMPARE_SAMPLES):
    """The model comparison of the testbench: every output compared, bit-exact"""
    text = log.read_text(errors="replace")
    problems = []
    if not re.search(r"^RESULT host_link: PASS", text, re.M):
        failure = re.search(r"^FAIL: .*$", text, re.M)
        return [f"testbench: {failure.group(0) if failure else 'no RESULT host_link: PASS'}"], latencies(text)
    compared = {}
    for output, count, misses in re.findall(r"^epoch \d+ output (\d): (\d+) samples compared .*, (\d+) mismatches$",
                                            text, re.M):
        compared[int(output)] = compared.get(int(output), 0) + int(count)
        if int(misses):
            problems.append(f"output {output}: {misses} mismatches")
    for output in range(4):
        if compared.get(output, 0) < samples // 2:
            problems.append(f"output {output}: {compared.get(output, 0)} samples compared, {samples // 2} at least")
    return problems, latencies(text)


def latencies(text):
    return {int(port): float(ns) for port, ns in
            re.findall(r"^input (\d): offset -?\d+, latency ([\d.]+) ns", text, re.M)}


def reference_latency(binary, work, name=ARRIVAL_REFERENCE):
    """Latency of a case of the testbench's own sets, run as listed"""
    work.mkdir(parents=True, exist_ok=True)
    for line in TOP_CASES.read_text().splitlines():
        fields = re.split(r"\s{2,}", line.split("#", 1)[0].strip())
        if len(fields) == 4 and fields[1] == name:
            log = work / f"{name}.log"
            with log.open("w") as output:
                subprocess.run([str(binary), f"+case={name}"] + fields[3].split(), cwd=ROOT, stdout=output,
                               stderr=subprocess.STDOUT, timeout=1800)
            text = log.read_text(errors="replace")
            if not re.search(r"^RESULT \S+: PASS", text, re.M):
                raise RuntimeError(f"reference case {name} did not pass, log {log}")
            found = re.search(r"procedure: readings ([01]{5}) ([01]{5}) ([01]{5}) ([01]{5})", text)
            if not found:
                raise RuntimeError(f"reference case {name} printed no arrival readings, log {log}")
            readings = [{x for x in range(5) if int(mask, 2) >> x & 1} for mask in found.groups()]
            return latencies(text), readings
    raise RuntimeError(f"reference case {name} not in {TOP_CASES}")


def same_arrivals(device, readings):
    """Each port's measured arrival among the arrival set's readings of it"""
    problems = []
    for port in range(4):
        value = device.read(f"RX_RELEASE[{port}]")
        arrival, measured = value >> 8 & 7, value >> 17 & 1
        if not measured or arrival not in readings[port]:
            problems.append(f"port {port}: arrival {arrival if measured else 'not measured'}, arrival set "
                            f"{sorted(readings[port])}")
    return problems


def same_latency(measured, wanted, tolerance=LATENCY_TOLERANCE_NS):
    problems = []
    for port in range(4):
        if port not in measured or port not in wanted:
            problems.append(f"input {port}: no latency measured")
        elif abs(measured[port] - wanted[port]) > tolerance:
            problems.append(f"input {port}: latency {measured[port]:.3f} ns, arrival set "
                            f"{wanted[port]:.3f} ns")
    return problems


# ============================================================================
# Cases
# ============================================================================

def build(work, name):
    work.mkdir(parents=True, exist_ok=True)
    profile = work / f"{name}.profile"
    done = subprocess.run(CLI + ["build", str(CASES / f"{name}.txt"), "-o", str(profile)], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)
    if done.returncode != 0:
        raise RuntimeError(f"build of {name} failed: {done.stdout}{done.stderr}")
    return profile, reference.words(reference.fields(reference.parse((CASES / f"{name}.txt").read_text())))


def case_cli_load_switch(binary, work, plusargs=()):
    """wobbegong load --switch as a user runs it, compared with the model"""
    profile, _ = build(work, "host_rician_k1")
    log = work / "sim.log"
    command = CLI + ["--sim", str(binary), "--sim-log", str(log), "--compare"]
    for argument in plusargs:
        command += ["--plusargs", argument]
    done = subprocess.run(command + ["load", str(profile), "--switch"], cwd=ROOT, capture_output=True, text=True,
                          timeout=1800)
    problems = [] if done.returncode == 0 else [f"exit {done.returncode}: {(done.stdout + done.stderr).strip()}"]
    found, _ = comparison(log)
    return problems + found, f"{profile.name} loaded and switched, outputs bit-exact"


def case_api_load_switch(binary, work, description="host_rician_k1", plant_word=None):
    """Bytes on the bus against the description's words, then the model comparison"""
    profile, expected = build(work, description)
    log = work / "sim.log"
    transport = SimTransport(binary, log=log)
    recorder = Recorder(transport, plant_word)
    problems = []
    try:
        device = Device(transport)
        device.load_profile_file(str(profile))
        start = device.switch()
        transport.finish(compare_samples=COMPARE_SAMPLES)
    except Exception as error:                        # the package's own stops
        problems.append(f"{type(error).__name__}: {error}")
        transport.close()
        start = None
    written, count = profile_writes(decode(recorder.sent), expected)
    problems = written + problems
    found, _ = comparison(log)
    problems += found
    seen = re.findall(r"switch 1: bank (\d) from boundary (\d+)", log.read_text(errors="replace"))
    if start is not None and (not seen or int(seen[0][1]) != start):
        problems.append(f"package reports start {start}, testbench {seen[0][1] if seen else 'no switch'}")
    return problems, f"{count} profile words on the bus equal the description, start {start}, outputs bit-exact"


def case_restore(binary, work, constants_name="host_constants_arrival_35.txt", plusargs=RESTORE_PLUSARGS,
                 wanted=None, skip_restore=False, late_port=None):
    """Stored constants after a power-up, then the arrival set's latency.
    With late_port that port's constants carry sample age 1 in place of 0."""
    text = (CASES / constants_name).read_text()
    if late_port is not None:
        text, changed = re.subn(rf"^(release\s+{late_port}\s+\d+\s+)0\b", r"\g<1>1", text, flags=re.M)
        if changed != 1:
            raise RuntimeError(f"{constants_name} stores no sample age 0 for port {late_port}")
    stored = stored_constants(text)
    profile, _ = build(work, "host_rician_k1")
    log = work / "sim.log"
    transport = SimTransport(binary, plusargs=plusargs, log=log)
    problems = []
    try:
        device = Device(transport)
        audit = WaitAudit(transport)
        if not skip_restore:
            procedures.restore(device, procedures.read_constants(text, constants_name), report=lambda line: None)
        problems += audit.problems()
        problems += settled(device, stored)
        if wanted is not None:
            problems += same_arrivals(device, wanted.result()[1])
        device.load_profile_file(str(profile))
        device.switch()
        transport.finish(compare_samples=COMPARE_SAMPLES)
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")
        transport.close()
    found, measured = comparison(log)
    problems += found
    if wanted is not None:
        problems += same_latency(measured, wanted.result()[0])
    spread = (max(measured.values()) - min(measured.values())) if len(measured) == 4 else None
    return problems, f"latency {measured.get(0, 0):.3f} ns, spread {spread if spread is None else round(spread, 3)} ns"


def case_cli_restore(binary, work, constants_name="host_constants_arrival_35.txt"):
    """wobbegong restore as a user runs it after a power-up"""
    work.mkdir(parents=True, exist_ok=True)
    command = CLI + ["--sim", str(binary), "--sim-log", str(work / "sim.log")]
    for argument in RESTORE_PLUSARGS:
        command += ["--plusargs", argument]
    done = subprocess.run(command + ["restore", str(CASES / constants_name)], cwd=ROOT, capture_output=True,
                          text=True, timeout=1800)
    output = (done.stdout + done.stderr).strip()
    problems = [] if done.returncode == 0 else [f"exit {done.returncode}: {output}"]
    return problems, output.splitlines()[-1] if output else "no output"


def stored_constants(text):
    phase, release = None, {}
    for line in text.splitlines():
        fields = line.split("#", 1)[0].split()
        if fields and fields[0] == "phase_offset":
            phase = int(fields[1], 0)
        elif fields and fields[0] == "release":
            release[int(fields[1])] = (int(fields[2]), int(fields[3]))
    return {"phase": phase, "release": release}


def settled(device, stored, window=20e-6):
    """Independent checks after a restore or bring-up, over a window of device time"""
    problems = []
    device.write("STICKY", 0xFFFFFFFF)
    slips = device.read("TX_SLIPS")
    device.wait(window)
    sticky, status = device.read("STICKY"), device.read("STATUS")
    for name in ("DP_ANCHOR_FAULT", "TX_ANCHOR_FAULT", "MUTE_EVENT", "PLACE_FAILED", "LANE_ERROR"):
        if regmap.STICKY_FIELDS[name].extract(sticky):
            problems.append(f"STICKY.{name} set over {window * 1e6:g} us")
    for name, wanted in (("TX_MARGIN_FAULT", 0), ("MARGIN_FAULT", 0), ("LOCKED", 0xF), ("ENABLED", 0xF),
                         ("PLL_LOCK", 0xF)):
        value = regmap.STATUS_FIELDS[name].extract(status)
        if value != wanted:
            problems.append(f"STATUS.{name} reads 0x{value:x}, 0x{wanted:x} wanted")
    if device.read("TX_SLIPS") != slips:
        problems.append(f"TX_SLIPS changed over {window * 1e6:g} us")
    offset = device.read("PHASE_OFFSET")
    if stored.get("phase") is not None and offset != stored["phase"]:
        problems.append(f"PHASE_OFFSET 0x{offset:08x}, stored 0x{stored['phase']:08x}")
    for port, (r, d) in sorted(stored.get("release", {}).items()):
        value = device.read(f"RX_RELEASE[{port}]")
        if (value & 7, value >> 4 & 1) != (r, d) or value >> 16 & 1:
            problems.append(f"RX_RELEASE[{port}] 0x{value:08x}, stored R {r} d {d}")
    return problems


def case_registers(binary, work, host_time=False):
    """Registers by name through the command and the Python interface, and a
    wait that must cover its time on the device's update counter"""
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    commands = [
        (["read", "ID"], 0, r"^ID = 0x46434531$"),
        (["status"], 0, r"^\s*PLL_LOCK\s+0xf$"),
        (["write", "COMMAND_IDLE_LIMIT", "0x40"], 0, None),
        (["write", "ID", "1"], 1, r"ID.*read-only"),
        (["read", "NO_SUCH_REGISTER"], 1, r"NO_SUCH_REGISTER"),
    ]
    for number, (arguments, code, pattern) in enumerate(commands):
        done = subprocess.run(CLI + ["--sim", str(binary), "--sim-log", str(work / f"command_{number}.log")] +
                              arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = done.stdout + done.stderr
        if done.returncode != code or (pattern and not re.search(pattern, output, re.M | re.I)):
            problems.append(f"wobbegong {' '.join(arguments)}: exit {done.returncode}, {code} wanted, "
                            f"{output.strip()[-200:]}")

    transport = SimTransport(binary, log=work / "sim.log")
    if host_time:
        transport.wait = time.sleep
    try:
        device = Device(transport)
        if device.read("ID") != 0x46434531:
            problems.append("ID does not read 0x46434531")
        device.write("COMMAND_IDLE_LIMIT", 0x12345)
        if device.read("COMMAND_IDLE_LIMIT") != 0x12345:
            problems.append("COMMAND_IDLE_LIMIT does not read back")
        device.write("RX_RELEASE[2].R", 3)
        if device.read("RX_RELEASE[2]") & 7 != 3:
            problems.append("RX_RELEASE[2].R does not read back")
        device.write("RX_RELEASE[2].R", 1)
        for _ in range(100):
            if device.read("STATUS.PLL_LOCK") == 0xF and device.read("UPDATE_COUNT") > 0:
                break
            device.wait(10e-6)
        first = device.read("UPDATE_COUNT")
        device.wait(100e-6)
        advanced = device.read("UPDATE_COUNT") - first
        if not 10 <= advanced <= 11:
            problems.append(f"UPDATE_COUNT advanced {advanced} over a wait of 100 us, 10 updates wanted")
        transport.finish()
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")
        transport.close()
    return problems, "read ID, status, fields written and read back, 100 us wait is 10 updates"


class WaitAudit:
    """Device time that each wait of a procedure covers, up to the reply of
    the next command, against the time it asked for"""

    def __init__(self, transport):
        self.transport = transport
        self.waits = 0
        self.short = []
        self.pending = None
        self._wait, self._receive = transport.wait, transport.receive
        transport.wait, transport.receive = self.wait, self.receive

    def settle(self):
        if self.pending:
            start, wanted = self.pending
            covered = self.transport.device_time_ns - start
            if covered + 40 < wanted:
                self.short.append((wanted, covered))
            self.pending = None

    def wait(self, seconds):
        self.settle()
        self.waits += 1
        before = self.transport.device_time_ns
        self.pending = (before, seconds * 1e9)
        self._wait(seconds)
        if self.transport.device_time_ns != before:
            self.settle()

    def receive(self, count, what):
        data = self._receive(count, what)
        self.settle()
        return data

    def problems(self):
        self.settle()
        if not self.short:
            return []
        wanted, covered = max(self.short, key=lambda pair: pair[0] - pair[1])
        return [f"waits in device time: {len(self.short)} of {self.waits} waits covered less than they asked, "
                f"a wait of {wanted / 1000:g} us covered {covered / 1000:g} us"]


def relock_readings(device, relocks=16, limit=2e-3):
    """Arrival readings of every port over relocks, interface specification
    section 8.3, step 3, taken again by the harness"""
    readings = [set() for _ in range(4)]
    for port in range(4):
        for _ in range(relocks):
            device.write("SOFT_RESET", 1 << port)
            device.write("SOFT_RESET", 0)
            waited = 0.0
            while True:
                status = device.read("STATUS")
                if status >> (4 + port) & 1 and status >> (8 + port) & 1:
                    break
                if waited >= limit:
                    raise RuntimeError(f"port {port} not locked and enabled {limit * 1e6:g} us after a relock")
                device.wait(10e-6)
                waited += 10e-6
            value = device.read(f"RX_RELEASE[{port}]")
            if value >> 17 & 1:
                readings[port].add(value >> 8 & 7)
    return readings


class SilentTransmitter(procedures.Transmitter):
    """A transmitter control that accepts every request and changes nothing"""

    def set(self, port, pattern, word=0):
        pass


class BitOffTransmitter(SimTransmitter):
    """The link sources, with one lane's stored skew moved a bit later than
    trained before the bring-up's PRBS-15 request, so that the port places
    that lane one bit off for the bring-up's own error tests"""

    def __init__(self, transport, device, port, lane, limit=400e-6):
        super().__init__(transport)
        self.device, self.port, self.lane, self.limit = device, port, lane, limit
        self.planted = False

    def set_all(self, ports, pattern, word=0):
        if pattern == "prbs" and not self.planted:
            self.planted = True
            self.plant()
        super().set_all(ports, pattern, word)

    def plant(self):
        device, port = self.device, self.port
        state = regmap.BY_NAME["RX_STATE"].fields
        locks = state["LOCK_COUNT"].extract(device.read(f"RX_STATE[{port}]"))
        word = device.read(f"RX_SKEW[{port}]")
        shift = 0 if self.lane == "data_i" else 16
        moved = (signed14(word >> shift & 0x3FFF) - BIT_HALF_STEPS) & 0x3FFF
        device.write(f"RX_SKEW[{port}]", word & ~(0x3FFF << shift) | moved << shift)
        device.note(f"planted: RX_SKEW[{port}] {self.lane} moved by a bit before the lane error test")

        # The port retrains in pattern mode and places its lanes from the skews
        waited = 0.0
        while True:
            value = device.read(f"RX_STATE[{port}]")
            trained = device.read(f"RX_PATTERN[{port}].TRAINED")
            if trained and state["LOCKED"].extract(value) and state["LOCK_COUNT"].extract(value) != locks:
                return
            if waited >= self.limit:
                raise RuntimeError(f"port {port} not relocked {self.limit * 1e6:g} us after the planted "
                                   f"RX_SKEW write (RX_STATE 0x{value:08x})")
            device.wait(10e-6)
            waited += 10e-6


def case_pattern(binary, work, inject=None, planted_extra=0):
    """pattern-test on PRBS-15 as a user runs it, or through the Python
    interface with the injection changed by planted_extra errors"""
    work.mkdir(parents=True, exist_ok=True)
    log = work / "sim.log"
    port, seconds = 2, 20e-6
    plusargs = ["+arrival2=12000"]
    if planted_extra:
        transport = SimTransport(binary, plusargs=plusargs, log=log)
        real_inject = transport.inject_errors
        transport.inject_errors = lambda p, lane, count, spacing: real_inject(p, lane, count + planted_extra, spacing)
        try:
            output = procedures.pattern_test(Device(transport), port, "prbs", seconds, inject=inject).text()
            transport.finish()
            code = 0
        except Exception as error:
            transport.close()
            output, code = f"{type(error).__name__}: {error}", 1
    else:
        command = CLI + ["--sim", str(binary), "--sim-log", str(log), "--plusargs", " ".join(plusargs),
                         "pattern-test", "--port", str(port), "--pattern", "prbs", "--seconds", f"{seconds:g}"]
        if inject:
            command += ["--inject-lane", inject[0], "--inject-errors", str(inject[1])]
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
        output, code = (done.stdout + done.stderr).strip(), done.returncode
    problems = [] if code == 0 else [f"exit {code}: {output}"]
    found = re.search(r"^port 2 prbs over ([\d.e-]+) s: data_i (\d+) errors, data_q (\d+) errors", output, re.M)
    if not found:
        return problems + [f"no result line in '{output}'"], ""
    counted = (int(found.group(2)), int(found.group(3)))
    wanted = (0, 0) if not inject else tuple(inject[1] if lane == inject[0] else 0 for lane in ("data_i", "data_q"))
    if counted != wanted:
        problems.append(f"counted data_i {counted[0]}, data_q {counted[1]}, {wanted[0]} and {wanted[1]} wanted")
    text = log.read_text(errors="replace")
    sent = re.findall(r"link source 2: (\d+) errors of 1 bits on (data_[iq])", text)
    if inject and [(str(inject[1] + planted_extra), inject[0])] != sent:
        problems.append(f"testbench log shows injections {sent}")
    return problems, found.group(0)


# ============================================================================
# Trained skews and the harness's word check
# ============================================================================

def stimulus(plusargs):
    """Lane skews (ps) and jitter (ps peak to peak) of every port's link source"""
    values = {}
    for argument in plusargs:
        found = re.fullmatch(r"\+(skew_[iq]|jitter)(\d)=(-?\d+)", argument)
        if found:
            values[(found.group(1), int(found.group(2)))] = int(found.group(3))
    skews = {(port, lane): values.get((f"skew_{lane[-1]}", port), 0)
             for port in range(4) for lane in ("data_i", "data_q")}
    return skews, {port: values.get(("jitter", port), 0) for port in range(4)}


def signed14(value):
    return value - (1 << 14) if value & 1 << 13 else value


def skew_problems(words, plusargs):
    """RX_SKEW as read back by the bring-up against -skew / 12.5 ps of the stimulus"""
    skews, jitter = stimulus(plusargs)
    problems, errors = [], []
    for port, word in enumerate(words):
        for lane, shift in (("data_i", 0), ("data_q", 16)):
            measured = signed14(word >> shift & 0x3FFF)
            wanted = -skews[(port, lane)] / HALF_STEP_PS
            low, high = skew_figure(jitter[port])
            errors.append(measured - wanted)
            if not low < measured - wanted < high:
                problems.append(f"port {port} {lane} trained skew {measured} half steps, {wanted:g} from "
                                f"{skews[(port, lane)]} ps at the pins, {measured - wanted:+g} outside "
                                f"{low:+g} to {high:+g}")
    return problems, " ".join(f"{e:+g}" for e in errors)


def word_check(device, transport, word=CHECK_WORD, window=CHECK_WINDOW):
    """Every port on a fixed word with its trained skews, through the side
    channel and the registers alone. Unlike PRBS-15, a fixed word shows a
    lane placed a whole bit off."""
    problems = []
    fields = regmap.BY_NAME["RX_PATTERN"].fields
    for port in range(4):
        transport.set_pattern(port, "fixed", word)
    for port in range(4):
        device.write(f"RX_PATTERN_WORD[{port}]", word)
        device.write(f"RX_PATTERN[{port}]", regmap.PATTERNS["fixed"])
    device.wait(window)
    errors = device.read_addresses([regmap.BY_NAME["RX_LANE_ERRORS"].address + k for k in range(8)])
    for port in range(4):
        value = device.read(f"RX_PATTERN[{port}]")
        for name in ("TRAINING", "REFUSED", "PLACE_FAILED"):
            if fields[name].extract(value):
                problems.append(f"word check: port {port} RX_PATTERN 0x{value:08x} with {name}")
        if not device.read(f"RX_STATE[{port}].LOCKED"):
            problems.append(f"word check: port {port} not locked")
        for lane, count in zip(("data_i", "data_q"), errors[2 * port:2 * port + 2]):
            if count:
                problems.append(f"word check: port {port} {lane} {count} bit errors over {window * 1e6:g} us")
    for port in range(4):
        transport.set_pattern(port, "traffic")
    for port in range(4):
        device.write(f"RX_PATTERN[{port}]", regmap.PATTERNS["traffic"])
    return problems + ready(device, "the word check")


def ready(device, what, limit=400e-6):
    waited = 0.0
    while True:
        status = device.read("STATUS")
        if regmap.STATUS_FIELDS["LOCKED"].extract(status) == 0xF and \
                regmap.STATUS_FIELDS["ENABLED"].extract(status) == 0xF:
            return []
        if waited >= limit:
            return [f"STATUS 0x{status:08x}, not every port locked and enabled {limit * 1e6:g} us after {what}"]
        device.wait(5e-6)
        waited += 5e-6


def bit_off(device, port, lane):
    """Planted fault: one lane's stored skew a bit later than trained, so
    that the port places that lane one bit off at its next training"""
    word = device.read(f"RX_SKEW[{port}]")
    shift = 0 if lane == "data_i" else 16
    moved = (signed14(word >> shift & 0x3FFF) - BIT_HALF_STEPS) & 0x3FFF
    device.write(f"RX_SKEW[{port}]", word & ~(0x3FFF << shift) | moved << shift)
    device.note(f"planted: RX_SKEW[{port}] {lane} moved by a bit")
    return ready(device, "the planted RX_SKEW write")


def injected_lane_errors(device, transport, port, lane, count, lead=5e-6):
    """Planted fault: bit errors from the link source inside the bring-up's
    lane error window, after the checkers have locked"""
    real_observe = device.observe

    def observe(seconds, what):
        if what == "lane error check":
            transport.wait(lead)
            transport.inject_errors(port, lane, count, procedures.INJECT_SPACING)
        return real_observe(seconds, what)

    device.observe = observe


def case_bringup(binary, work, plusargs, host_time=False, training=True, transmitter=None, inject=None,
                 plant_bit_off=None, plant_early_bit_off=None, trained=None, pattern="ramp", word=0):
    """Full bring-up, then the independent checks and a profile compared
    with the model at equal latency. With host_time every wait of the package
    is a sleep of the host, the planted fault of a transport that does not
    wait in device time. inject (port, lane, count) sends bit errors in the
    bring-up's lane error window, plant_bit_off (port, lane) moves one stored
    skew by a bit before the word check, plant_early_bit_off (port, lane) the
    same before the bring-up's own lane error tests, trained, a future,
    receives the RX_SKEW words that the bring-up read, and pattern and word
    choose the training pattern."""
    work.mkdir(parents=True, exist_ok=True)
    log = work / "sim.log"
    profile, _ = build(work, "host_rician_k1")
    transport = SimTransport(binary, plusargs=list(plusargs) + ["+equal_latency"], log=log)
    device = Device(transport)
    real_wait, real_receive = transport.wait, transport.receive
    if host_time:
        transport.wait = time.sleep
    if inject:
        injected_lane_errors(device, transport, *inject)
    if plant_early_bit_off:
        transmitter = BitOffTransmitter(transport, device, *plant_early_bit_off)
    audit = WaitAudit(transport)
    problems, constants, readings, offsets = [], None, None, None
    try:
        try:
            constants = procedures.bringup(device, board="testbench", image="1.2", pattern=pattern, word=word,
                                           training=training, transmitter=transmitter, report=lambda line: None)
        finally:
            problems += audit.problems()
            transport.wait, transport.receive = real_wait, real_receive
            if trained is not None:
                trained.set_result(constants.skew if constants else None)
        (work / "constants.txt").write_text(constants.text())
        if constants.skew is not None:
            found, offsets = skew_problems(constants.skew, plusargs)
            problems += found
        problems += settled(device, stored_constants(constants.text()))
        if plant_bit_off:
            problems += bit_off(device, *plant_bit_off)
        if training:
            problems += word_check(device, transport)

        # Equal latency by the specification's rule on readings taken afresh
        readings = relock_readings(device)
        rule = release_rule.choose([sorted(r) for r in readings])
        if [tuple(x) for x in rule] != [tuple(x) for x in constants.release]:
            problems.append(f"releases {constants.release}, the rule gives {rule} for readings {readings}")
        problems += settled(device, stored_constants(constants.text()))

        # Outputs bit-exact and every input at the same tick
        device.load_profile_file(str(profile))
        device.switch()
        transport.finish(compare_samples=COMPARE_SAMPLES)
        found, _ = comparison(log)
        problems += found
        if not found and not re.search(r"^latency spread between inputs", log.read_text(errors="replace"), re.M):
            problems.append("testbench printed no latency spread between inputs")
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")
        transport.close()
    offset = constants.phase_offset if constants else 0
    skews = "" if offsets is None else f", trained skews off by {offsets} half steps"
    return problems, (f"PLL A {procedures.signed16(offset & 0xFFFF)}, PLL B {procedures.signed16(offset >> 16)} "
                      f"steps, releases {constants.release if constants else None}, readings {readings}{skews}")


def case_skew_figure(trained, plusargs):
    """A trained case's RX_SKEW words judged against a changed stimulus"""
    words = trained.result()
    if words is None:
        return ["the trained case read no RX_SKEW"], ""
    problems, errors = skew_problems(words, plusargs)
    return problems, f"trained skews off the changed stimulus by {errors} half steps"


# ============================================================================
# Runner
# ============================================================================

def run_case(name, expect, action):
    """pass: no problem. fail:TEXT, a planted fault: a problem containing TEXT.
    miss:TEXT, a listed miss: passes while TEXT is reported or the case passes
    outright, and fails on any other problem."""
    start = time.monotonic()
    try:
        problems, detail = action()
    except Exception as error:
        problems, detail = [f"{type(error).__name__}: {error}"], ""
        traceback.print_exc(file=sys.stderr)
    seconds = time.monotonic() - start
    kind, _, pattern = expect.partition(":")
    seen = [p for p in problems if pattern in p]
    if kind == "pass":
        passed = not problems
        head = detail if passed else problems[0]
        rest = problems[1:8]
    elif kind == "fail":
        passed = bool(seen)
        head = f"reported as expected: {seen[0]}" if passed else f"{pattern!r} not reported"
        rest = [p for p in problems if p not in seen[:1]][:8]
        if passed and not rest:
            rest = ["no other check failed"]
    else:
        passed = not problems or bool(seen)
        head = (f"listed miss: {seen[0]}" if seen else "listed miss not seen, the case passes") if passed \
            else problems[0]
        rest = [p for p in problems if pattern not in p and p != head][:8]
    lines = [f"{'PASS' if passed else 'FAIL'}  {name}  {seconds:.0f} s  {head}"] + [f"      {p}" for p in rest]
    print("\n".join(lines), flush=True)
    return passed


def cases(binary, work, selected):
    """(set, name, expectation, action) of every case, each in its own folder.
    The restore case waits for the arrival set's latency, which the reference
    row measures beside it."""
    arrival_set = concurrent.futures.Future()

    def reference_row():
        try:
            arrival_set.set_result(reference_latency(binary, work / "reference"))
        except Exception as error:
            arrival_set.set_exception(error)
            raise
        latency, readings = arrival_set.result()
        return [], f"arrival set latency {latency.get(0, 0):.3f} ns on input 0, readings {readings}"

    table = [
        ("ci", "reference_arrival_35", "pass", reference_row),
        ("ci", "restore_arrival_35", "pass",
         lambda: case_restore(binary, work / "restore_arrival_35", wanted=arrival_set)),
        ("ci", "cli_load_switch", "pass", lambda: case_cli_load_switch(binary, work / "cli_load_switch")),
        ("ci", "api_load_switch", "pass", lambda: case_api_load_switch(binary, work / "api_load_switch")),
        ("ci", "api_load_switch_k10", "miss:no first nonzero sample",
         lambda: case_api_load_switch(binary, work / "api_load_switch_k10", "host_rician_k10")),
        ("ci", "registers", "pass", lambda: case_registers(binary, work / "registers")),
        ("ci", "cli_restore", "pass", lambda: case_cli_restore(binary, work / "cli_restore")),
        ("planted", "planted_word", "fail:written 0x",
         lambda: case_api_load_switch(binary, work / "planted_word", plant_word=0x105)),
        ("planted", "planted_expected", "fail:output 0: 1 mismatches",
         lambda: case_cli_load_switch(binary, work / "planted_expected", ["+corrupt_expected=40"])),
        ("planted", "planted_registers_host_time", "fail:UPDATE_COUNT advanced",
         lambda: case_registers(binary, work / "planted_registers_host_time", host_time=True)),
        ("planted", "planted_cli_unstepped", "fail:TX_ANCHOR_FAULT",
         lambda: case_cli_restore(binary, work / "planted_cli_unstepped", "host_constants_unstepped.txt")),
        ("planted", "planted_no_restore", "fail:PHASE_OFFSET 0x00000000, stored 0x0000fff7",
         lambda: case_restore(binary, work / "planted_no_restore", skip_restore=True)),
        ("planted", "planted_unstepped", "fail:ANCHOR_FAULT",
         lambda: case_restore(binary, work / "planted_unstepped", "host_constants_unstepped.txt")),
        ("planted", "planted_restore_late", "fail:input 2: latency",
         lambda: case_restore(binary, work / "planted_restore_late", wanted=arrival_set, late_port=2)),
    ]
    trained = {name: concurrent.futures.Future() for name, _, _, _ in BRINGUP}

    def trained_case(name, plusargs):
        try:
            return case_bringup(binary, work / name, plusargs, trained=trained[name])
        finally:
            if not trained[name].done():
                trained[name].set_result(None)

    def bringup_plusargs(insertion, arrivals, skews):
        plusargs = KEEPOUT + [f"+tx_insertion_ps={insertion}", f"+dp_insertion_ps={insertion}"]
        return plusargs + [f"+arrival{i}={a}" for i, a in enumerate(arrivals)] + skews.split()

    for name, insertion, arrivals, skews in BRINGUP:
        plusargs = bringup_plusargs(insertion, arrivals, skews)
        table.append(("bringup", name, "pass", lambda p=plusargs, n=name: trained_case(n, p)))
        # Without the lane training the skewed lanes are read a bit off, so
        # the outputs must differ from the model (interface section 8.5)
        table.append(("bringup", name + "_untrained", "fail:0 offsets match",
                      lambda p=plusargs, n=name: case_bringup(binary, work / (n + "_untrained"), p, training=False)))
        plusargs = bringup_plusargs(insertion, arrivals, UNTRAINED_SKEWS[name])
        table.append(("bringup", name + "_untrained_within", "pass",
                      lambda p=plusargs, n=name: case_bringup(binary, work / (n + "_untrained_within"), p,
                                                             training=False)))
    name, insertion, arrivals, skews = BRINGUP[1]
    plusargs = bringup_plusargs(insertion, arrivals, skews)
    moved = [re.sub(r"^\+skew_q3=(-?\d+)$", lambda m: f"+skew_q3={int(m.group(1)) - 75}", a) for a in plusargs]
    table += [
        ("bringup", "bringup_2100_fixed", "pass",
         lambda: case_bringup(binary, work / "bringup_2100_fixed", plusargs, pattern="fixed", word=CHECK_WORD)),
        ("bringup", "planted_silent_transmitter", "fail:bringup: training: port 0 not trained within",
         lambda: case_bringup(binary, work / "planted_silent_transmitter", plusargs,
                              transmitter=SilentTransmitter())),
        ("bringup", "planted_lane_errors", "fail:bringup: lane errors: port 1 data_q 24 lane errors",
         lambda: case_bringup(binary, work / "planted_lane_errors", plusargs, inject=(1, "data_q", 24))),
        ("bringup", "planted_bit_off", "fail:word check: port 2 data_i",
         lambda: case_bringup(binary, work / "planted_bit_off", plusargs, plant_bit_off=(2, "data_i"))),
        ("bringup", "planted_bit_off_prbs", "fail:bringup: word errors: port 2 data_i",
         lambda: case_bringup(binary, work / "planted_bit_off_prbs", plusargs, plant_early_bit_off=(2, "data_i"))),
        ("bringup", "cli_pattern_prbs", "pass", lambda: case_pattern(binary, work / "cli_pattern_prbs")),
        ("bringup", "cli_pattern_injected", "pass",
         lambda: case_pattern(binary, work / "cli_pattern_injected", ("data_q", 24))),
        ("bringup", "planted_pattern_count", "fail:24 errors injected on data_i, counted data_i 25",
         lambda: case_pattern(binary, work / "planted_pattern_count", ("data_i", 24), planted_extra=1)),
    ]
    table.append(("bringup", "planted_host_time", "fail:ANCHOR_FAULT",
                  lambda: case_bringup(binary, work / "planted_host_time", PLANTED_HOST_TIME, host_time=True,
                                       training=False)))
    # Last, so that it waits on a finished case and holds no job slot long
    table.append(("bringup", "planted_skew_figure", "fail:port 3 data_q trained skew",
                  lambda: case_skew_figure(trained[name], moved)))
    chosen = [row for row in table if row[0] in selected or row[1] in selected]
    if any(row[1] in ("restore_arrival_35", "planted_restore_late") for row in chosen) and \
            not any(row[1] == "reference_arrival_35" for row in chosen):
        chosen.insert(0, table[0])
    if any(row[1] == "planted_skew_figure" for row in chosen) and not any(row[1] == name for row in chosen):
        chosen.insert(0, next(row for row in table if row[1] == name))
    return chosen


def parse_arguments():
    """Arguments of the runners against the simulated top level: the parsed
    arguments, the command that runs wobbegong, the testbench and the work
    folder, created"""
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--cli", required=True, help="command that runs wobbegong")
    parser.add_argument("--work", required=True)
    parser.add_argument("--set", action="append", required=True, dest="sets", help="set or case name")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    return args, shlex.split(args.cli), pathlib.Path(args.binary).resolve(), work


def main():
    global CLI
    args, CLI, binary, work = parse_arguments()
    selected = cases(binary, work, set(args.sets))
    failed = 0
    if not binary.is_file():
        print(f"FAIL  testbench binary {binary} missing")
        failed = 1
    elif not selected:
        print(f"FAIL  no cases in {', '.join(args.sets)}")
        failed = 1
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_case, name, expect, action) for _, name, expect, action in selected]
            failed = sum(not f.result() for f in futures)
    passed = len(selected) - failed if selected and binary.is_file() else 0
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


CLI = []

if __name__ == "__main__":
    sys.exit(main())
