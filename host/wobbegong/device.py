# ============================================================================
# device.py  Register access, profile loading and switching
# ============================================================================

from typing import Callable, List, Optional, Sequence, Tuple

from . import regmap
from .profile import read_profile_text
from .transport import Transport, TransportError

OP_WRITE = 0xA1
OP_READ = 0xA2
OP_BURST = 0xA3

# Commands per transfer of a pipelined read
READS_PER_TRANSFER = 16


class DeviceError(Exception):
    """A procedure step that the emulator did not complete as specified"""


def _label(address: int) -> str:
    return f"0x{address:04X} ({regmap.name_of(address)})"


class Device:
    """The emulator's registers and profile window behind a transport"""

    def __init__(self, transport: Transport, protocol_checks: bool = True):
        self.transport = transport
        self.protocol_checks = protocol_checks
        self.log: List[str] = []

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------
    def read_address(self, address: int) -> int:
        self.transport.send(bytes([OP_READ, address >> 8, address & 0xFF]))
        try:
            reply = self.transport.receive(4, f"READ {_label(address)}")
        except TransportError as error:
            raise DeviceError(str(error)) from None
        return int.from_bytes(reply, "big")

    def read_addresses(self, addresses: Sequence[int]) -> List[int]:
        """Reads sent in groups within one transfer each"""
        values = []
        for first in range(0, len(addresses), READS_PER_TRANSFER):
            group = addresses[first:first + READS_PER_TRANSFER]
            self.transport.send(b"".join(bytes([OP_READ, a >> 8, a & 0xFF]) for a in group))
            try:
                reply = self.transport.receive(4 * len(group),
                                               f"READ {_label(group[0])} and {len(group) - 1} more")
            except TransportError as error:
                raise DeviceError(str(error)) from None
            values += [int.from_bytes(reply[4 * k:4 * k + 4], "big") for k in range(len(group))]
        return values

    def write_address(self, address: int, value: int, check: bool = True) -> None:
        self.transport.send(self.write_bytes(address, value))
        if check:
            self.check_protocol(f"WRITE {_label(address)}")

    def burst(self, address: int, words: Sequence[int]) -> None:
        self.transport.send(self.burst_bytes(address, words))
        self.check_protocol(f"BURST {_label(address)} of {len(words)} words")

    def write_bytes(self, address: int, value: int) -> bytes:
        if not 0 <= value < 1 << 32:
            raise DeviceError(f"WRITE {_label(address)}: value {value} does not fit 32 bits")
        return bytes([OP_WRITE, address >> 8, address & 0xFF]) + value.to_bytes(4, "big")

    def read_bytes(self, address: int) -> bytes:
        return bytes([OP_READ, address >> 8, address & 0xFF])

    def burst_bytes(self, address: int, words: Sequence[int]) -> bytes:
        if not 1 <= len(words) <= 256:
            raise DeviceError(f"BURST {_label(address)}: {len(words)} words, 1 to 256 allowed")
        data = bytearray([OP_BURST, address >> 8, address & 0xFF, len(words) & 0xFF])
        for word in words:
            data += word.to_bytes(4, "big")
        return bytes(data)

    def exchange(self, writes: Sequence[Tuple[int, int]], reads: Sequence[int]) -> List[int]:
        """Writes and then reads in one transfer, so that they follow each
        other at the bridge without a host round trip between them"""
        if len(reads) > READS_PER_TRANSFER:
            raise DeviceError(f"{len(reads)} reads in one exchange, {READS_PER_TRANSFER} allowed")
        data = b"".join(self.write_bytes(address, value) for address, value in writes)
        data += b"".join(self.read_bytes(a) for a in reads)
        self.transport.send(data)
        if not reads:
            return []
        try:
            reply = self.transport.receive(4 * len(reads), f"READ {_label(reads[0])} and {len(reads) - 1} more")
        except TransportError as error:
            raise DeviceError(str(error)) from None
        return [int.from_bytes(reply[4 * k:4 * k + 4], "big") for k in range(len(reads))]

    # A dropped or unknown command leaves only a sticky bit, so every write is
    # followed by a read of STICKY unless the caller checks a STICKY that it
    # reads itself
    def check_protocol(self, command: str, sticky: Optional[int] = None) -> None:
        if not self.protocol_checks:
            return
        if sticky is None:
            sticky = self.read_address(regmap.BY_NAME["STICKY"].address)
        bad = [name for name in ("PROTOCOL_ERROR", "COMMAND_TIMEOUT")
               if regmap.STICKY_FIELDS[name].extract(sticky)]
        if bad:
            raise DeviceError(f"{command}: STICKY {' and '.join(bad)} set after the command")

    # ------------------------------------------------------------------------
    # Names
    # ------------------------------------------------------------------------
    def read(self, name: str) -> int:
        location = regmap.locate(name)
        value = self.read_address(location.address)
        return location.field.extract(value) if location.field else value

    def write(self, name: str, value: int, check: bool = True) -> None:
        location = regmap.locate(name)
        register = location.register
        if register.access == "RO":
            raise DeviceError(f"{register.name} is read-only")
        item = location.field
        if item is None:
            self.write_address(location.address, value, check)
            return
        if not 0 <= value < 1 << item.width:
            raise DeviceError(f"{name}: value {value} does not fit {item.width} bits")

        # Write-1-to-clear and write-only registers take the field alone
        if register.access in ("R/W1C", "WO"):
            self.write_address(location.address, value << item.low, check)
        else:
            old = self.read_address(location.address)
            self.write_address(location.address, (old & ~item.mask) | (value << item.low), check)

    def wait(self, seconds: float) -> None:
        """A wait in device time"""
        self.transport.wait(seconds)

    def observe(self, seconds: float, what: str) -> float:
        """An observation window in device time, cut in simulation when too long"""
        limit = self.transport.window_limit
        if limit is not None and seconds > limit:
            self.note(f"{what}: window of {seconds:g} s cut to {limit:g} s in simulation")
            seconds = limit
        self.transport.wait(seconds)
        return seconds

    def note(self, text: str) -> None:
        self.log.append(text)
        self.transport.note(text)

    def poll(self, name: str, done: Callable[[int], bool], limit: float, interval: float,
             what: str) -> int:
        """Reads name every interval of device time until done, at most limit"""
        waited = 0.0
        while True:
            value = self.read(name)
            if done(value):
                return value
            if waited >= limit:
                raise DeviceError(f"{what}: {name} reads 0x{value:X} after {limit * 1e6:g} us")
            self.wait(interval)
            waited += interval

    # ------------------------------------------------------------------------
    # Connection
    # ------------------------------------------------------------------------
    def connect(self) -> None:
        """Checks the ID and clears the protocol sticky bits of an earlier session"""
        value = self.read("ID")
        if value != regmap.ID_VALUE:
            raise DeviceError(f"READ {_label(0)} returns 0x{value:08X}, not a Wobbegong FCE")
        sticky = regmap.STICKY_FIELDS
        self.write_address(regmap.BY_NAME["STICKY"].address,
                           sticky["PROTOCOL_ERROR"].mask | sticky["COMMAND_TIMEOUT"].mask)

    # ------------------------------------------------------------------------
    # Profiles
    # ------------------------------------------------------------------------
    def snapshot(self) -> Tuple[int, int, int]:
        """SNAP_STATUS, SNAP_UPDATE_COUNT and SNAP_PROFILE_START of one datapath cycle"""
        self.write("CONTROL.SNAPSHOT", 1)
        base = regmap.BY_NAME["SNAP_STATUS"].address
        status, count, start = self.read_addresses([base, base + 1, base + 2])
        return status, count, start

    def wait_switch_idle(self, limit: float = 2e-3) -> int:
        field = regmap.STATUS_FIELDS["SWITCH_BUSY"]
        return self.poll("STATUS", lambda s: not field.extract(s), limit, 2e-6,
                         "waiting for SWITCH_BUSY to clear")

    def load_profile(self, words: Sequence[int]) -> int:
        """Writes the shadow bank and reads it back, returns the words written"""
        if len(words) != regmap.PROFILE_WORDS:
            raise DeviceError(f"a profile has {regmap.PROFILE_WORDS} words, not {len(words)}")
        self.wait_switch_idle()
        self.write("STICKY.WRITE_REFUSED", 1)

        written = list(range(0, regmap.LOS_FIRST + regmap.LOS_WORDS))
        self.burst(regmap.PROFILE_BASE, words[0:256])
        self.burst(regmap.PROFILE_BASE + regmap.LOS_FIRST, words[regmap.LOS_FIRST:regmap.LOS_FIRST + regmap.LOS_WORDS])
        if self.read("STICKY.WRITE_REFUSED"):
            raise DeviceError("load: STICKY.WRITE_REFUSED set, the shadow bank refused the profile")

        values = self.read_addresses([regmap.PROFILE_BASE + w for w in written])
        for w, value in zip(written, values):
            expected = words[w] & 0x3FFFF if w >= regmap.LOS_FIRST else words[w]
            if value != expected:
                raise DeviceError(f"load: profile word 0x{w:03X} reads 0x{value:08X}, "
                                  f"0x{expected:08X} written")
        return len(written)

    def load_profile_file(self, path: str) -> int:
        with open(path) as file:
            words = read_profile_text(file.read(), path)
        return self.load_profile(words)

    def switch(self, limit: float = 2e-3, interval: float = 2e-6) -> int:
        """Switches to the shadow bank, following the switch through snapshots

        Returns the profile start S. The new bank runs from sample 250 S.
        """
        status_fields = regmap.STATUS_FIELDS
        self.poll("STATUS.PLL_LOCK", lambda v: v == 0xF, limit, 10e-6, "switch: waiting for the PLLs")
        self.wait_switch_idle(limit)
        self.write_address(regmap.BY_NAME["STICKY"].address,
                           regmap.STICKY_FIELDS["SWITCH_REFUSED"].mask | regmap.STICKY_FIELDS["SWITCH_CANCELLED"].mask)

        status, count, previous = self.snapshot()
        old_bank = status_fields["ACTIVE_BANK"].extract(status)
        self.write("CONTROL.SWITCH", 1)
        if self.read("STICKY.SWITCH_REFUSED"):
            raise DeviceError("switch: STICKY.SWITCH_REFUSED set, the request was refused")

        start: Optional[int] = None
        waited = 0.0
        while True:
            status, count, value = self.snapshot()
            busy = status_fields["SWITCH_BUSY"].extract(status)
            if status_fields["RESTARTING"].extract(status):
                previous = value
            elif start is None and value != previous:
                start = value
            if start is not None and not busy:
                break
            if start is None and not busy:
                raise DeviceError(f"switch: SWITCH_BUSY clear with no new profile start "
                                  f"(SNAP_PROFILE_START {value}, UPDATE_COUNT {count})")
            if waited >= limit:
                what = "accepted" if start is None else "acknowledged"
                raise DeviceError(f"switch: not {what} within {limit * 1e6:g} us, SNAP_STATUS 0x{status:08X}")
            self.wait(interval)
            waited += interval

        if self.read("STICKY.SWITCH_CANCELLED"):
            raise DeviceError("switch: STICKY.SWITCH_CANCELLED set, a datapath reset cancelled the switch")
        bank = status_fields["ACTIVE_BANK"].extract(status)
        if bank == old_bank:
            raise DeviceError(f"switch: ACTIVE_BANK still {bank} after the acknowledge")
        if not regmap.boundary_at_or_after(count, start):
            raise DeviceError(f"switch: SNAP_UPDATE_COUNT {count} below the profile start {start}")
        self.note(f"switch: bank {bank} active from update boundary {start}")
        return start

    # ------------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------------
    def status_report(self) -> List[str]:
        status = self.read("STATUS")
        sticky = self.read("STICKY")
        lines = [f"STATUS   0x{status:08X}"]
        for name, item in regmap.STATUS_FIELDS.items():
            lines.append(f"  {name:<18} {item.extract(status):#x}")
        lines.append(f"STICKY   0x{sticky:08X}  {' '.join(regmap.set_fields(sticky, regmap.STICKY_FIELDS)) or 'clear'}")
        for name in regmap.COUNTERS:
            register = regmap.BY_NAME[name]
            values = self.read_addresses(list(range(register.address, register.last + 1)))
            if register.count == 1:
                lines.append(f"{name:<20} {values[0]}")
            else:
                lines.append(f"{name:<20} {' '.join(str(v) for v in values)}")
        return lines
