# ============================================================================
# transmitter.py  Test mode of the converter boards' transmitters
# ============================================================================

import shlex
import subprocess
from typing import Callable, Optional, Sequence

PATTERNS = ("traffic", "ramp", "fixed", "prbs")


class TransmitterError(Exception):
    """A transmitter that could not be set to the requested pattern"""


class Transmitter:
    """Sets the pattern that the board on one input sends"""

    def set(self, port: int, pattern: str, word: int = 0) -> None:
        self.set_all([port], pattern, word)

    def set_all(self, ports: Sequence[int], pattern: str, word: int = 0) -> None:
        for port in ports:
            self.set(port, pattern, word)


# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
class PromptTransmitter(Transmitter):
    """The operator sets the board and confirms on the terminal"""

    def __init__(self, ask: Callable[[str], str] = input):
        self.ask = ask

    def set_all(self, ports: Sequence[int], pattern: str, word: int = 0) -> None:
        what = "traffic" if pattern == "traffic" else f"the {pattern} test pattern"
        if pattern == "fixed":
            what += f" with word 0x{word:08X}"
        inputs = f"input {ports[0]}" if len(ports) == 1 else "inputs " + ", ".join(map(str, ports))
        try:
            self.ask(f"Set the transmitters on {inputs} to {what}, then press Enter: ")
        except EOFError:
            raise TransmitterError(f"no operator answer to set {inputs} to {what}") from None


class CommandTransmitter(Transmitter):
    """A user command, run once per input and pattern

    The fields {port}, {pattern} and {word} of the command text are replaced
    before it is split into words. The command must exit with status 0 once
    the board sends the pattern.
    """

    def __init__(self, template: str, timeout: float = 60.0):
        self.template = template
        self.timeout = timeout

    def set(self, port: int, pattern: str, word: int = 0) -> None:
        try:
            text = self.template.format(port=port, pattern=pattern, word=f"0x{word:08X}")
        except (KeyError, IndexError, ValueError) as error:
            raise TransmitterError(f"transmitter command '{self.template}': bad field {error}") from None
        try:
            done = subprocess.run(shlex.split(text), capture_output=True, text=True, timeout=self.timeout)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            raise TransmitterError(f"transmitter command '{text}': {error}") from None
        if done.returncode != 0:
            output = (done.stdout + done.stderr).strip().splitlines()
            raise TransmitterError(f"transmitter command '{text}' exited with {done.returncode}"
                                   + (f": {output[-1]}" if output else ""))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class SimTransmitter(Transmitter):
    """The testbench's link sources, through the simulation transport"""

    def __init__(self, transport):
        self.transport = transport

    def set(self, port: int, pattern: str, word: int = 0) -> None:
        self.transport.set_pattern(port, pattern, word)


def default_for(transport) -> Optional[Transmitter]:
    """The side channel of a simulation transport, otherwise none"""
    if hasattr(transport, "set_pattern"):
        return SimTransmitter(transport)
    return None
