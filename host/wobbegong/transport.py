# ============================================================================
# transport.py  FT232H synchronous FIFO and simulation transports
# ============================================================================

import os
import pathlib
import re
import select
import subprocess
import time
from typing import Iterable, List, Optional

REFERENCE_HZ = 25_000_000
SIMULATION_WINDOW_LIMIT = 50e-6
SOURCE_PATTERNS = {"traffic": 0, "fixed": 1, "ramp": 2, "prbs": 3}
SOURCE_LANES = {"data_i": 1, "data_q": 2}


class TransportError(Exception):
    """A reply that is short, missing or late, or a link that has gone"""


class Transport:
    """Bytes to and from the emulator's bridge and waits in device time"""

    simulated = False
    window_limit: Optional[float] = None

    def send(self, data: bytes) -> None:
        raise NotImplementedError

    def receive(self, count: int, what: str) -> bytes:
        raise NotImplementedError

    def wait(self, seconds: float) -> None:
        raise NotImplementedError

    def now(self) -> float:
        """Seconds on the clock of the transport's waits"""
        return time.monotonic()

    def note(self, text: str) -> None:
        pass

    def close(self) -> None:
        pass

    def __enter__(self):
        return self

    def __exit__(self, kind, value, traceback):
        self.close()
        return False


# ----------------------------------------------------------------------------
# FT232H
# ----------------------------------------------------------------------------
class FtdiTransport(Transport):
    """FT232H-class bridge in synchronous 245 FIFO mode through pyftdi"""

    def __init__(self, url: str, timeout: float = 1.0, latency_ms: int = 2):
        from pyftdi.ftdi import Ftdi, FtdiError

        self._error = FtdiError
        self.timeout = timeout
        self.ftdi = Ftdi()
        try:
            self.ftdi.open_from_url(url)
            self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.RESET)
            self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
            self.ftdi.set_latency_timer(latency_ms)
            self.ftdi.purge_buffers()
        except (self._error, OSError, ValueError) as error:
            raise TransportError(f"cannot open {url} in synchronous FIFO mode: {error}") from None

    def send(self, data: bytes) -> None:
        try:
            written = self.ftdi.write_data(data)
        except (self._error, OSError) as error:
            raise TransportError(f"USB write failed: {error}") from None
        if written != len(data):
            raise TransportError(f"USB write took {written} of {len(data)} bytes")

    def receive(self, count: int, what: str) -> bytes:
        data = bytearray()
        deadline = time.monotonic() + self.timeout
        while len(data) < count and time.monotonic() < deadline:
            try:
                data += self.ftdi.read_data_bytes(count - len(data), attempt=1)
            except (self._error, OSError) as error:
                raise TransportError(f"{what}: USB read failed: {error}") from None
        if len(data) < count:
            raise TransportError(f"{what}: {len(data)} of {count} reply bytes within {self.timeout} s")
        return bytes(data)

    def wait(self, seconds: float) -> None:
        time.sleep(seconds)

    def close(self) -> None:
        self.ftdi.close()


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def _repository_of(binary: pathlib.Path) -> pathlib.Path:
    """The checkout above the testbench binary, found without resolving links"""
    for folder in [binary.parent, *binary.parents, pathlib.Path.cwd()]:
        if (folder / "rtl" / "tables").is_dir() and (folder / "tests" / "cases").is_dir():
            return folder
    raise TransportError(f"no repository checkout above {binary} or in the working folder")


class SimTransport(Transport):
    """The top-level Verilator testbench in +test=host_link mode

    Every byte goes to the testbench's bridge model through a pipe. A wait is
    a run of reference-clock cycles. Windows longer than window_limit are cut
    to it, and the log names each cut.
    """

    simulated = True
    window_limit = SIMULATION_WINDOW_LIMIT

    def __init__(self, binary, plusargs: Iterable[str] = (), log=None, root=None,
                 reply_timeout_cycles: int = 3000, wall_limit: float = 3600.0):
        binary = pathlib.Path(os.path.abspath(binary))
        if not binary.is_file():
            raise TransportError(f"testbench binary {binary} not found")
        root = pathlib.Path(root) if root else _repository_of(binary)
        self.log_path = pathlib.Path(log or "wobbegong_sim.log").absolute()
        self.wall_limit = wall_limit
        self.notes: List[str] = []
        self.device_time_ns = 0
        self.result: Optional[str] = None

        to_bench, from_host = os.pipe()
        to_host, from_bench = os.pipe()
        command = [str(binary), "+test=host_link", f"+host_link_in={to_bench}",
                   f"+host_link_out={from_bench}", "+timeout_us=100000000", *plusargs]
        self._log = self.log_path.open("w")
        self.process = subprocess.Popen(command, cwd=root, stdout=self._log, stderr=subprocess.STDOUT,
                                        pass_fds=(to_bench, from_bench))
        os.close(to_bench)
        os.close(from_bench)
        self._requests = os.fdopen(from_host, "w")
        self._replies = os.fdopen(to_host, "r")
        self._request(f"L {reply_timeout_cycles}", "setting the reply time-out")

    def _line(self, what: str) -> str:
        ready, _, _ = select.select([self._replies], [], [], self.wall_limit)
        line = self._replies.readline() if ready else None
        if not line:
            self._end(kill=not ready)
            reason = "no answer within the wall-time limit" if not ready else "the testbench ended"
            raise TransportError(f"{what}: {reason} ({self._summary()})")
        return line.rstrip("\n")

    def _write(self, text: str, what: str) -> None:
        try:
            self._requests.write(text + "\n")
            self._requests.flush()
        except (BrokenPipeError, ValueError):
            self._end()
            raise TransportError(f"{what}: the testbench has ended ({self._summary()})") from None

    def _request(self, text: str, what: str) -> str:
        self._write(text, what)
        line = self._line(what)
        match = re.match(r"^K (\d+)$", line)
        if not match:
            raise TransportError(f"{what}: unexpected answer '{line}' from the testbench")
        self.device_time_ns = int(match.group(1))
        return line

    def send(self, data: bytes) -> None:
        if data:
            self._write("S " + data.hex(), "sending bytes")

    def receive(self, count: int, what: str) -> bytes:
        self._write(f"R {count}", what)
        line = self._line(what)
        kind, text, value = (line.split(" ") + ["", ""])[:3]
        data = b"" if text == "-" else bytes.fromhex(text)
        if kind == "D" and len(data) == count:
            self.device_time_ns = int(value)
            return data
        if kind == "T":
            raise TransportError(f"{what}: {len(data)} of {count} reply bytes before the reply time-out, "
                                 f"{value} bytes still queued")
        raise TransportError(f"{what}: unexpected answer '{line}' from the testbench")

    def wait(self, seconds: float) -> None:
        cycles = max(0, round(seconds * REFERENCE_HZ))
        self._request(f"W {cycles}", f"waiting {cycles} reference cycles")

    def now(self) -> float:
        """Device time of the last answer from the testbench"""
        return self.device_time_ns * 1e-9

    # Transmitter side channel, outside the bridge's byte stream
    def set_pattern(self, port: int, pattern: str, word: int = 0) -> None:
        """Pattern of the link source on one input, on the lanes when this returns"""
        if pattern not in SOURCE_PATTERNS or not 0 <= port < 4:
            raise TransportError(f"no source pattern {pattern} on input {port}")
        self._request(f"P {port} {SOURCE_PATTERNS[pattern]} 0x{word & 0xFFFFFFFF:08X}",
                      f"setting source {port} to {pattern}")

    def inject_errors(self, port: int, lane: str, count: int, spacing: int) -> None:
        """count bit errors on one data lane of a source, one every spacing samples"""
        if lane not in SOURCE_LANES or not 0 <= port < 4 or count <= 0 or spacing <= 0:
            raise TransportError(f"no error injection of {count} on input {port} {lane}")
        self._request(f"E {port} {SOURCE_LANES[lane]} {count} {spacing}",
                      f"injecting {count} errors on source {port} {lane}")

    def note(self, text: str) -> None:
        self.notes.append(f"{self.device_time_ns} ns: host: {text}")

    def finish(self, compare_samples: Optional[int] = None) -> None:
        """Ends the run, with the model comparison over compare_samples"""
        if self.process.poll() is None:
            self._write(f"F {-1 if compare_samples is None else compare_samples}", "finishing")
            try:
                self.process.wait(timeout=self.wall_limit)
            except subprocess.TimeoutExpired:
                self._end(kill=True)
        self._end()
        if self.result != "PASS":
            raise TransportError(f"testbench run failed: {self._summary()}")

    def close(self) -> None:
        if self.process.poll() is None:
            try:
                self.finish()
            except TransportError:
                pass
        self._end()

    def _end(self, kill: bool = False) -> None:
        if kill and self.process.poll() is None:
            self.process.kill()
        for stream in (self._requests, self._replies):
            try:
                stream.close()
            except (BrokenPipeError, OSError):
                pass
        if self.process.poll() is None:
            try:
                self.process.wait(timeout=self.wall_limit)
            except subprocess.TimeoutExpired:
                self.process.kill()
                self.process.wait()
        if not self._log.closed:
            self._log.close()
            with self.log_path.open("a") as log:
                for line in self.notes:
                    log.write(line + "\n")
            text = self.log_path.read_text(errors="replace")
            result = re.search(r"^RESULT host_link: (PASS|FAIL)", text, re.M)
            self.result = result.group(1) if result else None

    def _summary(self) -> str:
        if self._log.closed:
            text = self.log_path.read_text(errors="replace")
            failures = re.findall(r"^FAIL: .*$", text, re.M)
            if failures:
                return f"{failures[0]}, log {self.log_path}"
        return f"exit code {self.process.poll()}, log {self.log_path}"
