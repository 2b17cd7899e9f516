# ============================================================================
# test_device.py  Register access, switching and procedures on a fake bridge
# ============================================================================

import importlib.util
import itertools
import pathlib
import unittest

from wobbegong import procedures, regmap, transmitter
from wobbegong.device import Device, DeviceError
from wobbegong.transport import Transport, TransportError

ROOT = pathlib.Path(__file__).resolve().parents[2]


class FakeBridge(Transport):
    """Byte protocol and a few registers, with a switch that takes two reads"""

    def __init__(self):
        self.registers = {regmap.BY_NAME["ID"].address: regmap.ID_VALUE}
        self.replies = bytearray()
        self.device_time = 0.0
        self.drop_replies = False
        self.switch_reads = None
        self.profile_start = 8
        self.update_count = 20

    def value(self, address):
        if address == regmap.BY_NAME["STATUS"].address or address == regmap.BY_NAME["SNAP_STATUS"].address:
            busy = self.switch_reads is not None
            bank = self.registers.get("bank", 0)
            return 0x0F000000 | (busy << 1) | bank
        if address == regmap.BY_NAME["SNAP_PROFILE_START"].address:
            return self.profile_start
        if address == regmap.BY_NAME["SNAP_UPDATE_COUNT"].address:
            return self.update_count
        return self.registers.get(address, 0)

    def send(self, data):
        k = 0
        while k < len(data):
            opcode, address = data[k], int.from_bytes(data[k + 1:k + 3], "big")
            if opcode == 0xA2:
                if address == regmap.BY_NAME["SNAP_STATUS"].address and self.switch_reads is not None:
                    self.switch_reads -= 1
                    if self.switch_reads == 2:
                        self.profile_start = self.update_count + 8
                    if self.switch_reads == 0:
                        self.switch_reads = None
                        self.registers["bank"] = 1 - self.registers.get("bank", 0)
                        self.update_count += 9
                self.replies += self.value(address).to_bytes(4, "big")
                k += 3
            elif opcode == 0xA1:
                value = int.from_bytes(data[k + 3:k + 7], "big")
                sticky = regmap.BY_NAME["STICKY"].address
                if address == sticky:
                    self.registers[sticky] = self.registers.get(sticky, 0) & ~value
                elif address == regmap.BY_NAME["CONTROL"].address and value & 1:
                    self.switch_reads = 4
                else:
                    self.registers[address] = value
                k += 7
            elif opcode == 0xA3:
                count = data[k + 3] or 256
                for w in range(count):
                    value = int.from_bytes(data[k + 4 + 4 * w:k + 8 + 4 * w], "big")
                    los = address + w >= regmap.PROFILE_BASE + regmap.LOS_FIRST
                    self.registers[address + w] = value & 0x3FFFF if los else value
                k += 4 + 4 * count
            else:
                self.registers[regmap.BY_NAME["STICKY"].address] = 1 << 9
                k += 1

    def receive(self, count, what):
        if self.drop_replies or len(self.replies) < count:
            raise TransportError(f"{what}: {len(self.replies)} of {count} reply bytes")
        data, self.replies = bytes(self.replies[:count]), self.replies[count:]
        return data

    def wait(self, seconds):
        self.device_time += seconds


class Access(unittest.TestCase):
    def setUp(self):
        self.bridge = FakeBridge()
        self.device = Device(self.bridge)

    def test_read_write_by_name(self):
        self.device.write("RX_RELEASE[2]", 0x13)
        self.assertEqual(self.device.read("RX_RELEASE[2].R"), 3)
        self.device.write("RX_RELEASE[2].D", 0)
        self.assertEqual(self.device.read("RX_RELEASE[2]"), 0x03)

    def test_short_reply_names_address(self):
        self.bridge.drop_replies = True
        with self.assertRaisesRegex(DeviceError, r"READ 0x0021 \(TX_SLIPS\)"):
            self.device.read("TX_SLIPS")

    def test_protocol_error_names_command(self):
        self.bridge.registers[regmap.BY_NAME["STICKY"].address] = 1 << 9
        with self.assertRaisesRegex(DeviceError, r"WRITE 0x0024 \(COMMAND_IDLE_LIMIT\): STICKY PROTOCOL_ERROR"):
            self.device.write("COMMAND_IDLE_LIMIT", 100)

    def test_names(self):
        with self.assertRaises(KeyError):
            regmap.locate("RX_RELEASE")
        with self.assertRaises(KeyError):
            regmap.locate("RX_RELEASE[4]")
        with self.assertRaises(KeyError):
            regmap.locate("STATUS.NOTHING")
        self.assertEqual(regmap.locate("rx_lane_errors[7]").address, 0x0047)
        with self.assertRaises(DeviceError):
            self.device.write("TX_SLIPS", 0)

    def test_load_and_switch(self):
        words = [(w * 2654435761) & 0xFFFFFFFF for w in range(512)]
        self.assertEqual(self.device.load_profile(words), 0x1C0)
        start = self.device.switch()
        self.assertEqual(start, 28)
        self.assertEqual(self.device.read("STATUS.ACTIVE_BANK"), 1)

    def test_status_report(self):
        lines = self.device.status_report()
        self.assertTrue(any(line.strip().startswith("PLL_LOCK") for line in lines))
        self.assertTrue(any(line.startswith("RX_LANE_ERRORS") for line in lines))

    def test_observe_cut_in_simulation(self):
        self.bridge.window_limit = 50e-6
        self.assertEqual(self.device.observe(1.0, "TX_SLIPS watch"), 50e-6)
        self.assertIn("cut to 5e-05 s", self.device.log[-1])
        self.assertAlmostEqual(self.bridge.device_time, 50e-6)


class ReleaseRule(unittest.TestCase):
    """The package's rule against tools/release_rule.py on every combination"""

    def test_against_tool(self):
        spec = importlib.util.spec_from_file_location("release_rule", ROOT / "tools" / "release_rule.py")
        tool = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(tool)
        options = [[a] for a in range(5)] + [[a, (a + 1) % 5] for a in range(5)]
        compared = 0
        for readings in itertools.product(options, repeat=4):
            try:
                expected = tool.choose(readings)
            except tool.RuleError:
                expected = None
            try:
                chosen = procedures.release_settings(readings)
            except procedures.ProcedureError:
                chosen = None
            self.assertEqual(chosen, expected, readings)
            compared += 1
        self.assertEqual(compared, 10 ** 4)

    def test_interface_example(self):
        self.assertEqual(procedures.release_settings([[1], [1], [3, 4], [3]]), [(4, 1), (4, 1), (1, 0), (1, 0)])


class ConstantsFile(unittest.TestCase):
    def test_round_trip(self):
        constants = procedures.Constants("board7", "1.2", 0xFFFE0003, [(0, 0), (0, 0), (1, 0), (1, 1)],
                                         [0x80010002, 0x80000000, 0x8003FFFF, 0x80000004])
        again = procedures.read_constants(constants.text())
        self.assertEqual(again, constants)

    def test_missing_release(self):
        with self.assertRaisesRegex(procedures.ProcedureError, "release of ports 0 to 3"):
            procedures.read_constants("phase_offset 0\nrelease 0 1 0\n")


class Transmitters(unittest.TestCase):
    def test_no_transmitter_stops_training(self):
        device = Device(FakeBridge())
        with self.assertRaisesRegex(procedures.ProcedureError, "^bringup: training: no way to set the transmitters"):
            procedures.bringup(device, report=lambda line: None)
        with self.assertRaisesRegex(procedures.ProcedureError, "^pattern-test: pattern: no way to set"):
            procedures.pattern_test(device, 1, "prbs", 1e-3)

    def test_command_fields(self):
        sender = transmitter.CommandTransmitter("test {port}{pattern}{word} = 2prbs0x00000000")
        sender.set(2, "prbs")
        with self.assertRaisesRegex(transmitter.TransmitterError, "exited with 1"):
            sender.set(3, "prbs")
        with self.assertRaisesRegex(transmitter.TransmitterError, "bad field"):
            transmitter.CommandTransmitter("set {lane}").set(0, "ramp")

    def test_prompt_once_for_every_port(self):
        asked = []
        transmitter.PromptTransmitter(asked.append).set_all([0, 1, 2, 3], "fixed", 0x56781234)
        self.assertEqual(asked, ["Set the transmitters on inputs 0, 1, 2, 3 to the fixed test pattern with "
                                 "word 0x56781234, then press Enter: "])

    def test_injection_needs_simulation(self):
        device = Device(FakeBridge())
        sender = transmitter.CommandTransmitter("true")
        with self.assertRaisesRegex(procedures.ProcedureError, "error injection needs --sim"):
            procedures.pattern_test(device, 1, "prbs", 1e-3, transmitter=sender, inject=("data_i", 4))


if __name__ == "__main__":
    unittest.main()
