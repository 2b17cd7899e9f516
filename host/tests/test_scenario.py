# ============================================================================
# test_scenario.py  Scenario files, boundary arithmetic and playback
# ============================================================================

import pathlib
import tempfile
import unittest

from wobbegong import regmap, scenario
from wobbegong.device import Device
from wobbegong.profile import build
from wobbegong.scenario import ScenarioError
from wobbegong.transport import Transport

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

UPDATE_NS = 10_000
BYTE_NS = 20
MASK = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Emulator model
# ----------------------------------------------------------------------------
class Emulator(Transport):
    """Registers, banks and the timed switch of the interface specification,
    sections 4 and 6, in device time. Every byte takes BYTE_NS, every
    transfer the given latency, and a boundary k is decided just before
    UPDATE_COUNT leaves k."""

    def __init__(self, count=100, latency_ns=500, byte_ns=BYTE_NS):
        self.byte = byte_ns
        self.time = 0
        self.base = count
        self.decided = count
        self.latency = latency_ns
        self.replies = bytearray()
        self.banks = [[0] * 512, [0] * 512]
        self.active = 0
        self.busy = False
        self.request = None
        self.accepted = None
        self.profile_start = 0
        self.restart_end = None
        self.sticky = 0
        self.overruns = 0
        self.switch_at = 0
        self.snap = (0, 0, 0)
        self.overrun_at = set()
        self.delay_before = {}
        self.transfers = 0
        self.switches = []
        self.early = False

    @property
    def count(self):
        return (self.base + self.time // UPDATE_NS) & MASK

    def status(self):
        restarting = self.restart_end is not None
        return 0x0F000FF0 | self.active | (self.busy << 1) | (restarting << 17)

    # Boundaries
    def advance(self, nanoseconds):
        target = self.time + nanoseconds
        while True:
            edge = (self.time // UPDATE_NS + 1) * UPDATE_NS
            if edge > target:
                break
            self.time = edge - 1
            self.decide(self.count)
            self.time = edge
            self.boundary(self.count)
        self.time = target

    def decide(self, k):
        if k in self.overrun_at:
            self.overruns += 1
            self.restart_end = (k + 9) & MASK
            self.profile_start = (k + 9) & MASK
            if self.accepted is not None and self.accepted[2]:
                self.refuse()
        if self.request is None:
            return
        timed, keep = self.request
        lead = 3 if keep else 8
        if timed:
            target = (self.switch_at - lead) & MASK
            if k == target and self.restart_end is None:
                self.accept(k, lead, True)
            elif k == target or regmap.boundary_after(k, target):
                self.refuse()
        elif self.restart_end is None:
            self.accept(k, lead, False)

    def accept(self, k, lead, timed):
        self.accepted = ((k + lead) & MASK, self.request[1], timed)
        self.profile_start = self.accepted[0]
        self.request = None
        if self.early:
            self.active ^= 1
            self.busy = False
            self.switches.append((k, self.active, self.accepted[1]))
            self.accepted = None

    def refuse(self):
        self.request = None
        self.accepted = None
        self.busy = False
        self.sticky |= regmap.STICKY_FIELDS["SWITCH_LATE"].mask

    def boundary(self, count):
        if self.restart_end == count:
            self.restart_end = None
        if self.accepted is not None and count == (self.accepted[0] + 1) & MASK:
            self.active ^= 1
            self.busy = False
            self.switches.append((self.accepted[0], self.active, self.accepted[1]))
            self.accepted = None

    # Commands
    def send(self, data):
        self.transfers += 1
        self.advance(self.delay_before.pop(self.transfers, 0) + self.latency)
        k = 0
        while k < len(data):
            opcode, address = data[k], int.from_bytes(data[k + 1:k + 3], "big")
            if opcode == 0xA1:
                self.advance(7 * self.byte)
                self.write(address, int.from_bytes(data[k + 3:k + 7], "big"))
                k += 7
            elif opcode == 0xA2:
                self.advance(7 * self.byte)
                self.replies += self.read(address).to_bytes(4, "big")
                k += 3
            elif opcode == 0xA3:
                count = data[k + 3] or 256
                for n in range(count):
                    self.advance(4 * self.byte)
                    self.write(address + n, int.from_bytes(data[k + 4 + 4 * n:k + 8 + 4 * n], "big"))
                k += 4 + 4 * count
            else:
                raise AssertionError(f"opcode 0x{opcode:02X}")

    def write(self, address, value):
        names = regmap.BY_NAME
        if address == names["CONTROL"].address:
            if value & 2:
                self.snap = (self.status(), self.count, self.profile_start)
            if value & 16:
                if self.request is not None and self.request[0]:
                    self.request = None
                    self.busy = False
                    self.sticky |= regmap.STICKY_FIELDS["SWITCH_CANCELLED"].mask
            elif value & 1:
                if self.busy:
                    self.sticky |= regmap.STICKY_FIELDS["SWITCH_REFUSED"].mask
                else:
                    self.busy = True
                    self.request = (bool(value & 4), bool(value & 8))
        elif address == names["STICKY"].address:
            self.sticky &= ~value
        elif address == names["SWITCH_AT"].address:
            if self.busy:
                self.sticky |= regmap.STICKY_FIELDS["WRITE_REFUSED"].mask
            else:
                self.switch_at = value
        elif regmap.PROFILE_BASE <= address < regmap.PROFILE_BASE + 512:
            if self.busy:
                self.sticky |= regmap.STICKY_FIELDS["WRITE_REFUSED"].mask
                return
            word = address - regmap.PROFILE_BASE
            self.banks[1 - self.active][word] = value & 0x3FFFF if word >= 0x100 else value

    def read(self, address):
        names = regmap.BY_NAME
        values = {names["ID"].address: regmap.ID_VALUE, names["STATUS"].address: self.status(),
                  names["STICKY"].address: self.sticky, names["SWITCH_AT"].address: self.switch_at,
                  names["COEF_OVERRUNS"].address: self.overruns, names["UPDATE_COUNT"].address: self.count,
                  names["PROFILE_START"].address: self.profile_start,
                  names["SNAP_STATUS"].address: self.snap[0], names["SNAP_UPDATE_COUNT"].address: self.snap[1],
                  names["SNAP_PROFILE_START"].address: self.snap[2]}
        if regmap.PROFILE_BASE <= address < regmap.PROFILE_BASE + 512:
            return self.banks[1 - self.active][address - regmap.PROFILE_BASE]
        return values.get(address, 0)

    def receive(self, count, what):
        data, self.replies = bytes(self.replies[:count]), self.replies[count:]
        if len(data) < count:
            raise AssertionError(f"{what}: {len(data)} of {count} bytes")
        return data

    def wait(self, seconds):
        self.advance(round(seconds * 1e9))

    def now(self):
        return self.time * 1e-9


def write_files(folder, lines, extra=None):
    folder = pathlib.Path(folder)
    for name in ("scenario_level_a.txt", "scenario_level_b.txt", "scenario_level_c.txt", "scenario_other.txt"):
        (folder / name).write_text((CASES / name).read_text())
    for name, text in (extra or {}).items():
        (folder / name).write_text(text)
    path = folder / "test.scenario"
    path.write_text("\n".join(lines) + "\n")
    return path


STAIRCASE = ["start   now",
             "step    channel  scenario_level_a.txt  updates 40",
             "step    channel  scenario_level_b.txt  updates 16  keep",
             "step    channel  scenario_level_c.txt  ms 0.16     keep",
             "step    channel  scenario_other.txt    updates 16",
             "step    channel  scenario_level_a.txt  updates 16"]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
class BoundaryTest(unittest.TestCase):
    def test_wrap(self):
        self.assertEqual(regmap.boundary_add(4_294_967_000, 1_000), 704)
        self.assertTrue(regmap.boundary_after(704, 4_294_967_000))
        self.assertFalse(regmap.boundary_after(4_294_967_000, 704))
        self.assertEqual(regmap.boundary_distance(704, 4_294_967_000), 1_000)
        self.assertEqual(regmap.boundary_add(3, -8), 4_294_967_291)

    def test_half_range(self):
        self.assertTrue(regmap.boundary_after(2**31 - 1, 0))
        self.assertFalse(regmap.boundary_after(2**31, 0))
        self.assertFalse(regmap.boundary_after(5, 5))
        self.assertTrue(regmap.boundary_at_or_after(5, 5))
        self.assertTrue(regmap.boundary_at_or_after(0, 2**32 - 1))
        self.assertFalse(regmap.boundary_at_or_after(2**32 - 1, 0))


class FileTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def refused(self, lines, *parts, extra=None):
        with self.assertRaises(ScenarioError) as caught:
            scenario.read_scenario(write_files(self.folder.name, lines, extra))
        for part in parts:
            self.assertIn(part, str(caught.exception))
        return str(caught.exception)

    def test_staircase(self):
        played = scenario.read_scenario(write_files(self.folder.name, STAIRCASE + ["repeat 2"]))
        self.assertEqual([s.updates for s in played.steps], [40, 16, 16, 16, 16])
        self.assertEqual([s.keep for s in played.steps], [False, True, True, False, False])
        self.assertEqual(len(played.sequence()), 10)
        self.assertEqual(played.updates(), 208)
        self.assertIsNone(played.start)

    def test_first_step_keep(self):
        self.refused(["step channel scenario_level_a.txt updates 40 keep"], "test.scenario:1: step 1: keep:",
                     "plain switch")

    def test_continuing_fields(self):
        self.refused(["step channel scenario_level_a.txt updates 40",
                      "step channel scenario_other.txt updates 40 keep"], ":2: step 2: keep: D_0 0x",
                     "of step 1")
        text = (CASES / "scenario_level_a.txt").read_text()
        moved = text.replace("0   -250   0", "0   -200   0")
        self.refused(["step channel scenario_level_a.txt updates 40", "step channel moved.txt updates 40 keep"],
                     "step 2: keep: Phi_2 0x", extra={"moved.txt": moved})
        seeded = text.replace("0x5EED0123456789AB", "0x5EED0123456789AC")
        self.refused(["step channel scenario_level_a.txt updates 40", "step channel seeded.txt updates 40 keep"],
                     "step 2: keep: seed 0x5EED0123456789AC differs", "psi_l", extra={"seeded.txt": seeded})

    def test_unpowered_tap_copied(self):
        text = (CASES / "scenario_level_a.txt").read_text()
        quiet = text.replace("path    *  *  0   0   0.0036     1000", "path    *  *  0   0   0          40")
        played = scenario.read_scenario(write_files(
            self.folder.name, ["step channel scenario_level_a.txt updates 40",
                               "step channel quiet.txt updates 40 keep"], {"quiet.txt": quiet}))
        self.assertEqual(played.steps[1].copied, ["D_0"])
        self.assertEqual(played.steps[1].words[0x08], played.steps[0].words[0x08])

    def test_durations(self):
        played = scenario.read_scenario(write_files(self.folder.name, ["step channel scenario_level_a.txt ms 2.5"]))
        self.assertEqual(played.steps[0].updates, 250)
        self.refused(["step channel scenario_level_a.txt ms 0.125"], "step 1: ms 0.125 is not a whole number")
        self.refused(["step channel scenario_level_a.txt updates 0"], "step 1: updates 0 gives 0 updates")
        self.refused(["step channel scenario_level_a.txt seconds 1"], "step 1: unit 'seconds'")
        self.refused(["step table scenario_level_a.txt updates 4"], "step 1: kind 'table'")
        self.refused(["step channel missing.txt updates 4"], "step 1: channel", "missing.txt")

    def test_lines(self):
        self.refused(["start later", "step channel scenario_level_a.txt updates 4"], ":1: start:")
        self.refused(["start at 4294967296", "step channel scenario_level_a.txt updates 4"],
                     "start: boundary 4294967296 outside")
        self.refused(["repeat 0", "step channel scenario_level_a.txt updates 4"], "repeat: count 0 below 1")
        self.refused(["repeat 2", "repeat 3"], ":2: repeat: given again, first on line 1")
        self.refused(["pause 4"], "unknown line kind 'pause'")
        self.refused(["# nothing"], "no step line")

    def test_description_refusal(self):
        text = (CASES / "scenario_level_a.txt").read_text().replace("output  0   1.0", "output  0   9.0")
        self.refused(["step channel loud.txt updates 4"], "step 1: channel:", "loud.txt", "GAIN",
                     extra={"loud.txt": text})


class PlayTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def play(self, lines, emulator, banks=None):
        parsed = scenario.read_scenario(write_files(self.folder.name, lines))
        return scenario.play(Device(emulator), parsed, banks, report=lambda line: None)

    def test_staircase_lands(self):
        emulator = Emulator()
        outcome = self.play(STAIRCASE, emulator)
        starts = [item.start for item in outcome.played]
        self.assertEqual([b - a for a, b in zip(starts, starts[1:])], [40, 16, 16, 16])
        self.assertEqual(emulator.switches, [(s, item.bank, item.step.keep) for s, item in zip(starts, outcome.played)])
        self.assertEqual(outcome.end, (starts[-1] + 16) & MASK)
        self.assertTrue(regmap.boundary_at_or_after(emulator.count, outcome.end))

        # Shadow bank of the emulator against the package's copy
        shadow = 1 - emulator.active
        self.assertEqual(outcome.banks.words[shadow], emulator.banks[shadow][:scenario.LOADED_WORDS])
        self.assertEqual(outcome.banks.words[emulator.active], emulator.banks[emulator.active][:scenario.LOADED_WORDS])
        self.assertEqual([item.written for item in outcome.played][2:], [67, 8, 67])

    def test_repeat_and_profile_text(self):
        text = build((CASES / "scenario_level_b.txt").read_text()).text("scenario_level_b.txt")
        (pathlib.Path(self.folder.name) / "level_b.profile").write_text(text)
        lines = ["repeat 2", "step channel scenario_level_a.txt updates 40",
                 "step profile level_b.profile updates 16 keep", "step channel scenario_other.txt updates 16"]
        emulator = Emulator()
        outcome = self.play(lines, emulator)
        starts = [item.start for item in outcome.played]
        self.assertEqual([b - a for a, b in zip(starts, starts[1:])], [40, 16, 16, 40, 16])
        self.assertEqual([item.repeat for item in outcome.played], [1, 1, 1, 2, 2, 2])
        self.assertEqual([keep for _, _, keep in emulator.switches], [False, True, False] * 2)

    def test_start_at(self):
        emulator = Emulator(count=100)
        outcome = self.play(["start at 400"] + STAIRCASE[1:], emulator)
        self.assertEqual([item.start for item in outcome.played], [400, 440, 456, 472, 488])
        with self.assertRaises(ScenarioError) as caught:
            self.play(["start at 120"] + STAIRCASE[1:], Emulator(count=100))
        self.assertIn("start at 120: UPDATE_COUNT reads", str(caught.exception))

    def test_wrap(self):
        emulator = Emulator(count=2**32 - 60)
        outcome = self.play(STAIRCASE, emulator)
        starts = [item.start for item in outcome.played]
        self.assertTrue(any(b < a for a, b in zip(starts, starts[1:])), starts)
        self.assertEqual([regmap.boundary_distance(b, a) for a, b in zip(starts, starts[1:])], [40, 16, 16, 16])
        self.assertEqual(len(emulator.switches), 5)

    def test_overrun_at_decision(self):
        emulator = Emulator(count=100)
        # Step 3 lands at 400 + 56 = 456, a continuing switch decided at 453
        emulator.overrun_at = {453}
        with self.assertRaises(ScenarioError) as caught:
            self.play(["start at 400"] + STAIRCASE[1:], emulator)
        text = str(caught.exception)
        self.assertIn("step 3 (repeat 1, scenario_level_c.txt): planned S 456", text)
        self.assertTrue("STICKY.SWITCH_LATE set" in text or "COEF_OVERRUNS changed" in text, text)
        self.assertIn("Banks read back: bank 0 active (step 2), bank 1 shadow (read back after the stop)", text)
        self.assertEqual(len(emulator.switches), 2)
        self.assertFalse(emulator.busy)

    def test_overrun_after_acceptance(self):
        emulator = Emulator(count=100)
        # Step 4 is a plain switch at 472, accepted at 464
        emulator.overrun_at = {467}
        with self.assertRaises(ScenarioError) as caught:
            self.play(["start at 400"] + STAIRCASE[1:], emulator)
        self.assertIn("step 4 (repeat 1, scenario_other.txt): planned S 472", str(caught.exception))
        self.assertEqual(len(emulator.switches), 3)

    def test_overrun_while_waiting(self):
        # The restart ends before step 2's k, which lands, but step 1 restarted
        emulator = Emulator(count=100)
        emulator.overrun_at = {410}
        with self.assertRaises(ScenarioError) as caught:
            self.play(["start at 400"] + STAIRCASE[1:], emulator)
        self.assertIn("step 2 (repeat 1, scenario_level_b.txt): planned S 440, UPDATE_COUNT", str(caught.exception))
        self.assertIn("COEF_OVERRUNS changed from 0 to 1", str(caught.exception))

    def test_overrun_while_running(self):
        emulator = Emulator(count=100)
        emulator.overrun_at = {495}
        with self.assertRaises(ScenarioError) as caught:
            self.play(["start at 400"] + STAIRCASE[1:], emulator)
        self.assertIn("step 5 (repeat 1, scenario_level_a.txt): planned S 488", str(caught.exception))
        self.assertIn("while the last step ran", str(caught.exception))

    def test_late_arm(self):
        emulator = Emulator(count=100)
        emulator.overrun_at = set()
        parsed = scenario.read_scenario(write_files(self.folder.name, ["start at 400"] + STAIRCASE[1:]))
        device = Device(emulator)
        player = scenario.Player(device, parsed)

        # Host stalls of 20 updates before the CONTROL write of step 3
        real_arm = player.arm

        def arm(index, start):
            if index == 2:
                emulator.delay_before[emulator.transfers + 2] = 20 * UPDATE_NS
            real_arm(index, start)

        player.arm = arm
        with self.assertRaises(ScenarioError) as caught:
            player.run()
        text = str(caught.exception)
        self.assertIn("step 3 (repeat 1, scenario_level_c.txt): planned S 456", text)
        self.assertIn("STICKY.SWITCH_LATE set", text)
        self.assertEqual(len(emulator.switches), 2)

    def test_landed_at_k(self):
        # A bank that goes live at its decision shows no acceptance
        emulator = Emulator(count=100)
        emulator.early = True
        with self.assertRaises(ScenarioError) as caught:
            self.play(["start at 400"] + STAIRCASE[1:], emulator)
        self.assertIn("step 1 (repeat 1, scenario_level_a.txt): planned S 400", str(caught.exception))
        self.assertIn("SWITCH_BUSY clear without a snapshot of the acceptance", str(caught.exception))

    def test_long_round_trip(self):
        # A round trip of 60 us is longer than a continuing switch's 30 us
        # of acceptance, which only the snapshots back to back can show
        lines = ["start now", "step channel scenario_level_a.txt updates 600",
                 "step channel scenario_level_b.txt updates 200 keep",
                 "step channel scenario_level_c.txt updates 200 keep",
                 "step channel scenario_other.txt updates 200"]
        emulator = Emulator(latency_ns=60_000)
        outcome = self.play(lines, emulator)
        self.assertEqual([item.step.keep for item in outcome.played], [False, True, True, False])
        self.assertEqual(len(emulator.switches), 4)

    def test_slow_link_refused(self):
        with self.assertRaises(ScenarioError) as caught:
            self.play(STAIRCASE, Emulator(byte_ns=400))
        self.assertIn("step 2: a snapshot takes 16.8 us on this transport", str(caught.exception))
        with self.assertRaises(ScenarioError) as caught:
            self.play(STAIRCASE[:2] + ["step channel scenario_other.txt updates 10"], Emulator(latency_ns=4_000))
        self.assertIn("step 1: 40 updates are shorter than the load and arm of step 2 (448 words)",
                      str(caught.exception))

    def test_check_lines(self):
        parsed = scenario.read_scenario(write_files(self.folder.name, STAIRCASE))
        lines = scenario.plan_lines(parsed)
        self.assertEqual(len(lines), 6)
        self.assertIn("step 3 (repeat 1, continuing, scenario_level_c.txt): S + 56, 16 updates", lines[3])


if __name__ == "__main__":
    unittest.main()
