# ============================================================================
# bus.py  Host byte protocol decoder and a register model
# ============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "host"))
from wobbegong.transport import Transport, TransportError     # noqa: E402

PROFILE_WINDOW = 0x1000
LOS_FIRST = 0x100
ID_VALUE = 0x46434531

# STATUS of an idle emulator: every PLL and port locked and enabled
IDLE_STATUS = 0x0F000000 | 0xF00 | 0xF0


def decode(stream):
    """(kind, address, value) of every command, interface specification section 3.2"""
    commands, n = [], 0
    while n < len(stream):
        opcode = stream[n]
        if opcode == 0x00:
            n += 1
        elif opcode == 0xA1 and n + 7 <= len(stream):
            commands.append(("WRITE", int.from_bytes(stream[n + 1:n + 3], "big"),
                             int.from_bytes(stream[n + 3:n + 7], "big")))
            n += 7
        elif opcode == 0xA2 and n + 3 <= len(stream):
            commands.append(("READ", int.from_bytes(stream[n + 1:n + 3], "big"), None))
            n += 3
        elif opcode == 0xA3 and n + 4 <= len(stream):
            address, count = int.from_bytes(stream[n + 1:n + 3], "big"), stream[n + 3] or 256
            if n + 4 + 4 * count > len(stream):
                raise ValueError(f"BURST at byte {n} cut short")
            for k in range(count):
                commands.append(("WRITE", address + k, int.from_bytes(stream[n + 4 + 4 * k:n + 8 + 4 * k], "big")))
            n += 4 + 4 * count
        else:
            raise ValueError(f"byte {n}: opcode 0x{opcode:02x} unknown or command cut short")
    return commands


def window_writes(commands):
    """Last word written to each profile window address"""
    bank = {}
    for kind, address, value in commands:
        if kind == "WRITE" and PROFILE_WINDOW <= address < PROFILE_WINDOW + 512:
            bank[address - PROFILE_WINDOW] = value
    return bank


class Bridge(Transport):
    """An idle emulator's registers and shadow bank, answering commands at once"""

    def __init__(self):
        self.sent = bytearray()
        self.pending = bytearray()
        self.registers = {}
        self.replies = bytearray()

    def send(self, data):
        self.sent += data
        self.pending += data
        try:
            commands = decode(bytes(self.pending))
        except ValueError:
            return
        self.pending.clear()
        for kind, address, value in commands:
            if kind == "WRITE":
                if PROFILE_WINDOW + LOS_FIRST <= address < PROFILE_WINDOW + 512:
                    value &= 0x3FFFF
                self.registers[address] = value
            else:
                self.replies += self.value(address).to_bytes(4, "big")

    def value(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0003:
            return IDLE_STATUS
        if address in (0x0001, 0x0004):
            return 0
        return self.registers.get(address, 0)

    def receive(self, count, what):
        if self.pending or len(self.replies) < count:
            raise TransportError(f"{what}: {len(self.replies)} of {count} reply bytes")
        data, self.replies = bytes(self.replies[:count]), self.replies[count:]
        return data

    def wait(self, seconds):
        pass
