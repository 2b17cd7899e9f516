# ============================================================================
# regmap.py  Register map, fields, status and sticky bits
# ============================================================================

import re
from dataclasses import dataclass, field
from typing import Dict, Optional, Tuple

ID_VALUE = 0x46434531
PROFILE_BASE = 0x1000
PROFILE_WORDS = 512
LOS_FIRST = 0x100
LOS_WORDS = 0xC0


@dataclass(frozen=True)
class Field:
    low: int
    width: int

    @property
    def mask(self) -> int:
        return ((1 << self.width) - 1) << self.low

    def extract(self, value: int) -> int:
        return (value >> self.low) & ((1 << self.width) - 1)


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    count: int
    access: str
    fields: Dict[str, Field] = field(default_factory=dict)

    @property
    def last(self) -> int:
        return self.address + self.count - 1


def _fields(**spec) -> Dict[str, Field]:
    """Fields from name=(high, low) or name=bit"""
    result = {}
    for name, bits in spec.items():
        high, low = bits if isinstance(bits, tuple) else (bits, bits)
        result[name] = Field(low, high - low + 1)
    return result


# ----------------------------------------------------------------------------
# Status and sticky bits
# ----------------------------------------------------------------------------
STATUS_FIELDS = _fields(
    ACTIVE_BANK=0, SWITCH_BUSY=1, LOCKED=(7, 4), ENABLED=(11, 8), MARGIN_FAULT=(15, 12),
    TX_MARGIN_FAULT=16, RESTARTING=17, PREPARING=18, PHASE_STEP_BUSY=19, PLL_LOCK=(27, 24))

STICKY_FIELDS = _fields(
    WRITE_REFUSED=0, SWITCH_REFUSED=1, SWITCH_CANCELLED=2, COEF_OVERRUN=3, COEF_SATURATION=4,
    OUT_SATURATION=5, TX_SLIP=6, DP_ANCHOR_FAULT=7, TX_ANCHOR_FAULT=8, PROTOCOL_ERROR=9,
    COMMAND_TIMEOUT=10, PHASE_STEP_REFUSED=11, MUTE_EVENT=(15, 12), PATTERN_REFUSED=(19, 16),
    PLACE_FAILED=(23, 20), LANE_ERROR=(27, 24), SWITCH_LATE=28)

PATTERNS = {"traffic": 0, "fixed": 1, "ramp": 2, "prbs": 3}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
REGISTERS = [
    Register("ID", 0x0000, 1, "RO"),
    Register("CONTROL", 0x0001, 1, "WO", _fields(SWITCH=0, SNAPSHOT=1, TIMED=2, KEEP=3, CANCEL=4)),
    Register("SOFT_RESET", 0x0002, 1, "RW", _fields(RX=(3, 0), TX=4, DP=5, COEF=6, HOST=7)),
    Register("STATUS", 0x0003, 1, "RO", STATUS_FIELDS),
    Register("STICKY", 0x0004, 1, "R/W1C", STICKY_FIELDS),
    Register("SWITCH_AT", 0x0005, 1, "RW"),
    Register("RX_RELEASE", 0x0008, 4, "RW",
             _fields(R=(2, 0), D=4, ARRIVAL=(10, 8), MARGIN_FAULT=16, MEASURED=17)),
    Register("RX_TRIM", 0x000C, 4, "RW", _fields(FRAME=(6, 0), DATA_I=(14, 8), DATA_Q=(22, 16))),
    Register("RX_STATE", 0x0010, 4, "RO",
             _fields(DELAY=(6, 0), SLIP=(9, 8), LOCKED=12, ENABLED=13, LOCK_COUNT=(31, 16))),
    Register("RX_FRAME_ERRORS", 0x0014, 4, "RO"),
    Register("OUT_SATURATIONS", 0x0018, 4, "RO"),
    Register("COEF_OVERRUNS", 0x001C, 1, "RO"),
    Register("UPDATE_COUNT", 0x001D, 1, "RO"),
    Register("PROFILE_START", 0x001E, 1, "RO"),
    Register("REFUSED_WRITES", 0x001F, 1, "RO"),
    Register("COEF_SATURATIONS", 0x0020, 1, "RO"),
    Register("TX_SLIPS", 0x0021, 1, "RO"),
    Register("COEF_MAX_CYCLES", 0x0022, 1, "RO"),
    Register("COMMAND_TIMEOUTS", 0x0023, 1, "RO"),
    Register("COMMAND_IDLE_LIMIT", 0x0024, 1, "RW", _fields(LIMIT=(23, 0))),
    Register("SNAP_STATUS", 0x0025, 1, "RO", STATUS_FIELDS),
    Register("SNAP_UPDATE_COUNT", 0x0026, 1, "RO"),
    Register("SNAP_PROFILE_START", 0x0027, 1, "RO"),
    Register("PHASE_STEP", 0x0028, 1, "RW", _fields(PLL=0, DIRECTION=1, COUNT=(12, 8), BUSY=31)),
    Register("PHASE_OFFSET", 0x0029, 1, "RO", _fields(A=(15, 0), B=(31, 16))),
    Register("RX_PATTERN", 0x0030, 4, "RW",
             _fields(PATTERN=(1, 0), TRAINING=8, TRAINED=9, REFUSED=10, PLACE_FAILED=11,
                     I_LOCKED=12, Q_LOCKED=13)),
    Register("RX_PATTERN_WORD", 0x0034, 4, "RW", _fields(DATA_I=(15, 0), DATA_Q=(31, 16))),
    Register("RX_SKEW", 0x0038, 4, "RW", _fields(DATA_I=(13, 0), DATA_Q=(29, 16), VALID=31)),
    Register("RX_LANE_ERRORS", 0x0040, 8, "RO"),
    Register("RX_PLACE_FAILURES", 0x0048, 4, "RO"),
    Register("TX_PATTERN", 0x0050, 4, "RW", _fields(PATTERN=(1, 0))),
    Register("TX_PATTERN_WORD", 0x0054, 4, "RW", _fields(DATA_I=(15, 0), DATA_Q=(31, 16))),
    Register("PROFILE", PROFILE_BASE, PROFILE_WORDS, "RW"),
]

BY_NAME = {register.name: register for register in REGISTERS}

COUNTERS = ["RX_FRAME_ERRORS", "OUT_SATURATIONS", "COEF_OVERRUNS", "UPDATE_COUNT", "PROFILE_START",
            "REFUSED_WRITES", "COEF_SATURATIONS", "TX_SLIPS", "COEF_MAX_CYCLES", "COMMAND_TIMEOUTS",
            "RX_LANE_ERRORS", "RX_PLACE_FAILURES"]


# ----------------------------------------------------------------------------
# Boundaries
# ----------------------------------------------------------------------------
# UPDATE_COUNT, PROFILE_START and SWITCH_AT wrap after 2^32 boundaries, so
# boundaries are compared over half the range
BOUNDARY_MODULUS = 1 << 32
HALF_RANGE = 1 << 31


def boundary_add(boundary: int, updates: int) -> int:
    return (boundary + updates) % BOUNDARY_MODULUS


def boundary_distance(later: int, earlier: int) -> int:
    """(later - earlier) mod 2^32"""
    return (later - earlier) % BOUNDARY_MODULUS


def boundary_after(a: int, b: int) -> bool:
    """a is after b"""
    return 1 <= boundary_distance(a, b) < HALF_RANGE


def boundary_at_or_after(a: int, b: int) -> bool:
    return boundary_distance(a, b) < HALF_RANGE


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
_NAME = re.compile(r"^([A-Z_]+)(?:\[(\w+)\])?(?:\.([A-Z_]+))?$")


@dataclass(frozen=True)
class Location:
    register: Register
    index: int
    field: Optional[Field]
    text: str

    @property
    def address(self) -> int:
        return self.register.address + self.index


def parse_integer(text: str) -> int:
    try:
        return int(text, 0)
    except ValueError:
        raise ValueError(f"'{text}' is not an integer") from None


def locate(name: str) -> Location:
    """Register, index and field of NAME, NAME[i] or NAME[i].FIELD"""
    match = _NAME.match(name.strip().upper())
    if not match:
        raise KeyError(f"'{name}' is not a register name")
    register = BY_NAME.get(match.group(1))
    if register is None:
        raise KeyError(f"no register {match.group(1)}")
    index = 0
    if match.group(2) is not None:
        index = parse_integer(match.group(2))
        if not 0 <= index < register.count:
            raise KeyError(f"{register.name} has indices 0 to {register.count - 1}, not {index}")
    elif register.count > 1:
        raise KeyError(f"{register.name} needs an index from 0 to {register.count - 1}")
    selected = None
    if match.group(3) is not None:
        selected = register.fields.get(match.group(3))
        if selected is None:
            raise KeyError(f"{register.name} has no field {match.group(3)}")
    return Location(register, index, selected, name)


def name_of(address: int) -> str:
    for register in REGISTERS:
        if register.address <= address <= register.last:
            if register.count == 1:
                return register.name
            return f"{register.name}[{address - register.address}]"
    return "unlisted"


def set_fields(value: int, fields: Dict[str, Field]) -> Tuple[str, ...]:
    """Names of the fields of value that are not zero"""
    return tuple(name for name, item in fields.items() if item.extract(value))
