# ============================================================================
# profile.py  Channel descriptions, profile text and profile words
# ============================================================================

import cmath
import math
from dataclasses import dataclass, field
from typing import Dict, List, Optional, Tuple

PORTS = 4
TAPS = 6
PROFILE_WORDS = 512
LOS_FIRST = 0x100
LOS_INCREMENT_WORD = 0x60

MAX_DELAY = 2048
DISABLED_DELAY = 4095
MAX_DOPPLER_HZ = 1000.0
UPDATE_HZ = 100_000.0
DEFAULT_CREST = 4.0
GAIN_PEAK = 4.0              # largest magnitude of a sum-of-sinusoids gain
PSD_TOLERANCE = 1e-9
MATRIX_TOLERANCE = 1e-9

PART_MIN, PART_MAX = -(1 << 17), (1 << 17) - 1


class DescriptionError(ValueError):
    """A channel description that the emulator cannot run as written"""


class ProfileTextError(ValueError):
    """A profile text line that does not parse"""


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def rnd(x: float) -> int:
    """Round half up, as the specification's rnd"""
    return math.floor(x + 0.5)


def llround(x: float) -> int:
    """Round half away from zero, as the model converts frequencies"""
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def doppler_increment(hz: float) -> int:
    return llround(hz * 4294967296.0 / UPDATE_HZ)


def _jacobi(matrix: List[List[float]]) -> Tuple[List[float], List[List[float]]]:
    """Eigenvalues and eigenvectors (columns) of a real symmetric matrix"""
    n = len(matrix)
    a = [row[:] for row in matrix]
    v = [[float(i == j) for j in range(n)] for i in range(n)]
    for _ in range(100):
        off = sum(a[i][j] ** 2 for i in range(n) for j in range(n) if i != j)
        if off < 1e-30:
            break
        for p in range(n - 1):
            for q in range(p + 1, n):
                if abs(a[p][q]) < 1e-300:
                    continue
                theta = (a[q][q] - a[p][p]) / (2 * a[p][q])
                t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1))
                c = 1 / math.sqrt(t * t + 1)
                s = t * c
                for k in range(n):
                    akp, akq = a[k][p], a[k][q]
                    a[k][p], a[k][q] = c * akp - s * akq, s * akp + c * akq
                for k in range(n):
                    apk, aqk = a[p][k], a[q][k]
                    a[p][k], a[q][k] = c * apk - s * aqk, s * apk + c * aqk
                for k in range(n):
                    vkp, vkq = v[k][p], v[k][q]
                    v[k][p], v[k][q] = c * vkp - s * vkq, s * vkp + c * vkq
    return [a[i][i] for i in range(n)], v


def hermitian_root(matrix: List[List[complex]]) -> Tuple[List[List[complex]], float]:
    """Hermitian square root of a Hermitian matrix and its smallest eigenvalue

    The complex matrix is embedded as the real symmetric [[Re, -Im], [Im, Re]],
    whose eigenvalues are those of the matrix, each twice, and whose square
    root embeds the square root of the matrix.
    """
    n = len(matrix)
    real = [[0.0] * (2 * n) for _ in range(2 * n)]
    for r in range(n):
        for c in range(n):
            real[r][c] = real[r + n][c + n] = matrix[r][c].real
            real[r + n][c] = matrix[r][c].imag
            real[r][c + n] = -matrix[r][c].imag
    values, vectors = _jacobi(real)
    smallest = min(values)
    roots = [math.sqrt(max(value, 0.0)) for value in values]
    root = [[sum(vectors[i][k] * roots[k] * vectors[j][k] for k in range(2 * n)) for j in range(2 * n)]
            for i in range(2 * n)]
    return [[complex(root[r][c], root[r + n][c]) for c in range(n)] for r in range(n)], smallest


# ----------------------------------------------------------------------------
# Profile
# ----------------------------------------------------------------------------
@dataclass
class Profile:
    """Profile fields as integers in the formats of the specification"""

    seed: int = 0
    amplitude: List[int] = field(default_factory=lambda: [0] * TAPS)
    doppler_hz: List[float] = field(default_factory=lambda: [0.0] * TAPS)
    rrx: List[List[Tuple[int, int]]] = field(default_factory=lambda: [[(0, 0)] * PORTS for _ in range(PORTS)])
    rtx: List[List[Tuple[int, int]]] = field(default_factory=lambda: [[(0, 0)] * PORTS for _ in range(PORTS)])
    gain: List[int] = field(default_factory=lambda: [0] * PORTS)
    noise: List[int] = field(default_factory=lambda: [0] * PORTS)
    delay: List[List[List[int]]] = field(
        default_factory=lambda: [[[0] * TAPS for _ in range(PORTS)] for _ in range(PORTS)])
    los_hz: List[float] = field(default_factory=lambda: [0.0] * TAPS)
    los: List[List[List[Tuple[int, int]]]] = field(
        default_factory=lambda: [[[(0, 0)] * PORTS for _ in range(PORTS)] for _ in range(TAPS)])

    def words(self) -> List[int]:
        w = [0] * PROFILE_WORDS
        part = lambda value: value & 0x3FFFF
        for l in range(TAPS):
            w[0x00 + l] = self.amplitude[l] & 0x3FFFF
            w[0x08 + l] = doppler_increment(self.doppler_hz[l]) & 0x3FFFFFF
            w[LOS_INCREMENT_WORD + l] = doppler_increment(self.los_hz[l]) & 0x7FFFFFF
        for r in range(PORTS):
            for c in range(PORTS):
                offset = 2 * (4 * r + c)
                w[0x10 + offset], w[0x11 + offset] = map(part, self.rrx[r][c])
                w[0x30 + offset], w[0x31 + offset] = map(part, self.rtx[r][c])
        for j in range(PORTS):
            w[0x50 + j] = part(self.gain[j])
            w[0x54 + j] = part(self.noise[j])
        w[0x58] = self.seed & 0xFFFFFFFF
        w[0x59] = (self.seed >> 32) & 0xFFFFFFFF
        for j in range(PORTS):
            for i in range(PORTS):
                for l in range(TAPS):
                    w[0x80 + 8 * (4 * j + i) + l] = self.delay[j][i][l] & 0xFFF
        for l in range(TAPS):
            for r in range(PORTS):
                for t in range(PORTS):
                    address = LOS_FIRST + 2 * (16 * l + 4 * r + t)
                    w[address], w[address + 1] = map(part, self.los[l][r][t])
        return w

    def text(self, title: str) -> str:
        lines = [f"# Profile built by wobbegong build from {title}", "",
                 f"seed    0x{self.seed:016X}", ""]
        for l in range(TAPS):
            lines.append(f"tap     {l}  {self.amplitude[l]:6d}  {self.doppler_hz[l]!r}")
        lines.append("")
        for name, matrix in (("rrx", self.rrx), ("rtx", self.rtx)):
            for r in range(PORTS):
                for c in range(PORTS):
                    lines.append(f"{name}     {r}  {c}  {matrix[r][c][0]:7d}  {matrix[r][c][1]:7d}")
            lines.append("")
        for j in range(PORTS):
            lines.append(f"output  {j}  {self.gain[j]:7d}  {self.noise[j]:7d}")
        lines.append("")
        for j in range(PORTS):
            for i in range(PORTS):
                lines.append(f"delay   {j}  {i}  " + " ".join(f"{d:5d}" for d in self.delay[j][i]))
        rician = [l for l in range(TAPS)
                  if self.los_hz[l] != 0 or any(self.los[l][r][t] != (0, 0)
                                                for r in range(PORTS) for t in range(PORTS))]
        if rician:
            lines.append("")
        for l in rician:
            lines.append(f"los     {l}  {self.los_hz[l]!r}")
            for r in range(PORTS):
                for t in range(PORTS):
                    re, im = self.los[l][r][t]
                    lines.append(f"lmat    {l}  {r}  {t}  {re:7d}  {im:7d}")
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Profile text
# ----------------------------------------------------------------------------
def _integer(token: str) -> int:
    negative = token.startswith("-")
    value = int(token[1:] if negative else token, 0)
    return -value if negative else value


def read_profile_text(text: str, title: str = "profile") -> List[int]:
    """Profile words from the profile text, line kinds as the testbench reads them"""
    words = [0] * PROFILE_WORDS
    part = lambda value: value & 0x3FFFF
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        where = f"{title}:{number}"
        try:
            hz = None
            if key in ("tap", "los"):
                hz = float(values[-1]) if values else None
                numbers = [_integer(v) for v in values[:-1]]
            else:
                numbers = [_integer(v) for v in values]
        except ValueError:
            raise ProfileTextError(f"{where}: a field of '{key}' does not parse") from None

        inside = lambda v, low, high: low <= v <= high
        n = len(numbers)
        if key == "seed" and n == 1 and hz is None:
            words[0x58] = numbers[0] & 0xFFFFFFFF
            words[0x59] = (numbers[0] >> 32) & 0xFFFFFFFF
        elif key == "tap" and n == 2 and inside(numbers[0], 0, 5):
            words[numbers[0]] = numbers[1] & 0x3FFFF
            words[0x08 + numbers[0]] = doppler_increment(hz) & 0x3FFFFFF
        elif key in ("rrx", "rtx") and n == 4 and inside(numbers[0], 0, 3) and inside(numbers[1], 0, 3):
            base = 0x10 if key == "rrx" else 0x30
            offset = base + 2 * (4 * numbers[0] + numbers[1])
            words[offset], words[offset + 1] = part(numbers[2]), part(numbers[3])
        elif key == "output" and n == 3 and inside(numbers[0], 0, 3):
            words[0x50 + numbers[0]] = part(numbers[1])
            words[0x54 + numbers[0]] = part(numbers[2])
        elif key == "delay" and n == 8 and inside(numbers[0], 0, 3) and inside(numbers[1], 0, 3):
            for l in range(TAPS):
                words[0x80 + 8 * (4 * numbers[0] + numbers[1]) + l] = numbers[2 + l] & 0xFFF
        elif key == "los" and n == 1 and inside(numbers[0], 0, 5) and abs(hz) <= MAX_DOPPLER_HZ:
            words[LOS_INCREMENT_WORD + numbers[0]] = doppler_increment(hz) & 0x7FFFFFF
        elif (key == "lmat" and n == 5 and inside(numbers[0], 0, 5) and inside(numbers[1], 0, 3)
              and inside(numbers[2], 0, 3) and inside(numbers[3], PART_MIN, PART_MAX)
              and inside(numbers[4], PART_MIN, PART_MAX)):
            address = LOS_FIRST + 2 * (16 * numbers[0] + 4 * numbers[1] + numbers[2])
            words[address], words[address + 1] = part(numbers[3]), part(numbers[4])
        elif key == "word" and n == 2 and inside(numbers[0], 0, PROFILE_WORDS - 1):
            words[numbers[0]] = numbers[1] & 0xFFFFFFFF
        else:
            raise ProfileTextError(f"{where}: line '{line.strip()}' not understood")
    return words


def write_words(words: List[int]) -> str:
    return "".join(f"0x{address:03X} 0x{value:08X}\n" for address, value in enumerate(words))


# ----------------------------------------------------------------------------
# Channel description
# ----------------------------------------------------------------------------
@dataclass
class Path:
    delay: int
    power: float
    doppler: float
    k: float
    los_doppler: float
    phase: float
    line: int


@dataclass
class Description:
    seed: Optional[int] = None
    paths: Dict[Tuple[int, int, int], Path] = field(default_factory=dict)
    arrays: Dict[int, Tuple[float, float]] = field(default_factory=dict)
    correlation: Dict[str, Dict[Tuple[int, int], complex]] = field(
        default_factory=lambda: {"rxcorr": {}, "txcorr": {}})
    correlation_line: Dict[str, int] = field(default_factory=dict)
    outputs: Dict[int, Tuple[float, float, int]] = field(default_factory=dict)
    crest: float = DEFAULT_CREST
    crest_line: int = 0


class _Reader:
    def __init__(self, title: str):
        self.title = title
        self.number = 0
        self.key = ""

    def fail(self, text: str) -> None:
        raise DescriptionError(f"{self.title}:{self.number}: {text}")

    def number_of(self, token: str, name: str) -> float:
        try:
            value = float(token)
        except ValueError:
            self.fail(f"{self.key}: {name} '{token}' is not a number")
        if not math.isfinite(value):
            self.fail(f"{self.key}: {name} '{token}' is not finite")
        return value

    def integer_of(self, token: str, name: str, low: int, high: int) -> int:
        try:
            value = _integer(token)
        except ValueError:
            self.fail(f"{self.key}: {name} '{token}' is not an integer")
        if not low <= value <= high:
            self.fail(f"{self.key}: {name} {value} outside {low} to {high}")
        return value

    def delay_of(self, token: str, name: str, label: str) -> int:
        if not _is_integer(token):
            self.fail(f"{label}: {name} '{token}' is not a whole number of samples")
        value = _integer(token)
        if value < 0:
            self.fail(f"{label}: {name} {value} below 0")
        if value > MAX_DELAY:
            self.fail(f"{label}: {name} {value} over {MAX_DELAY} samples")
        return value

    def ports_of(self, token: str, name: str) -> List[int]:
        if token == "*":
            return list(range(PORTS))
        return [self.integer_of(token, name, 0, PORTS - 1)]


def parse_description(text: str, title: str = "description") -> Description:
    description = Description()
    reader = _Reader(title)
    counts = {"seed": 1, "path": 9, "delay": 8, "array": 3, "output": 3, "crest": 1}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        reader.number, reader.key = number, fields[0]
        key, values = fields[0], fields[1:]
        if key in ("rxcorr", "txcorr"):
            expected = 3 if values and values[0] == "exp" else 4
        elif key in counts:
            expected = counts[key]
        else:
            reader.fail(f"unknown line kind '{key}'")
        if len(values) != expected:
            reader.fail(f"{key}: {expected} fields expected, {len(values)} given")

        if key == "seed":
            description.seed = reader.integer_of(values[0], "S", 0, (1 << 64) - 1)
        elif key == "path":
            outputs = reader.ports_of(values[0], "J")
            inputs = reader.ports_of(values[1], "I")
            tap = reader.integer_of(values[2], "L", 0, TAPS - 1)
            label = f"path {values[0]} {values[1]} {tap}"
            reader.key = label
            delay = reader.delay_of(values[3], "DELAY", label)
            power = reader.number_of(values[4], "POWER")
            doppler = reader.number_of(values[5], "DOPPLER")
            k = reader.number_of(values[6], "K")
            los_doppler = reader.number_of(values[7], "LOS_DOPPLER")
            phase = reader.number_of(values[8], "PHASE")
            if power < 0:
                reader.fail(f"{label}: POWER {power:g} below 0")
            if not 0 <= doppler <= MAX_DOPPLER_HZ:
                reader.fail(f"{label}: DOPPLER {doppler:g} Hz outside 0 to 1000 Hz")
            if k < 0:
                reader.fail(f"{label}: K {k:g} below 0")
            if abs(los_doppler) > MAX_DOPPLER_HZ:
                reader.fail(f"{label}: LOS_DOPPLER {los_doppler:g} Hz outside -1000 to 1000 Hz")
            for j in outputs:
                for i in inputs:
                    description.paths[j, i, tap] = Path(delay, power, doppler, k, los_doppler, phase, number)
        elif key == "delay":
            j = reader.integer_of(values[0], "J", 0, PORTS - 1)
            i = reader.integer_of(values[1], "I", 0, PORTS - 1)
            reader.key = f"delay {j} {i}"
            for tap in range(TAPS):
                delay = reader.delay_of(values[2 + tap], f"D{tap}", f"delay {j} {i}")
                path = description.paths.get((j, i, tap))
                if path is None:
                    reader.fail(f"delay {j} {i}: tap {tap} has no path line before it")
                path.delay = delay
        elif key == "array":
            tap = reader.integer_of(values[0], "L", 0, TAPS - 1)
            description.arrays[tap] = (reader.number_of(values[1], "AOA"), reader.number_of(values[2], "AOD"))
        elif key in ("rxcorr", "txcorr"):
            entries = description.correlation[key]
            description.correlation_line[key] = number
            if values[0] == "exp":
                rho = reader.number_of(values[1], "RHO")
                angle = math.radians(reader.number_of(values[2], "PHI"))
                if not 0 <= rho <= 1:
                    reader.fail(f"{key} exp: RHO {rho:g} outside 0 to 1")
                entries.clear()
                for r in range(PORTS):
                    for c in range(PORTS):
                        entries[r, c] = rho ** abs(c - r) * cmath.exp(1j * angle * (c - r))
            else:
                r = reader.integer_of(values[0], "R", 0, PORTS - 1)
                c = reader.integer_of(values[1], "C", 0, PORTS - 1)
                entries[r, c] = complex(reader.number_of(values[2], "RE"), reader.number_of(values[3], "IM"))
        elif key == "output":
            outputs = reader.ports_of(values[0], "J")
            gain = reader.number_of(values[1], "GAIN")
            noise = reader.number_of(values[2], "NOISE")
            if noise < 0:
                reader.fail(f"output {values[0]}: NOISE {noise:g} below 0")
            for j in outputs:
                description.outputs[j] = (gain, noise, number)
        elif key == "crest":
            description.crest = reader.number_of(values[0], "F")
            description.crest_line = number
            if description.crest < 1:
                reader.fail(f"crest: F {description.crest:g} below 1")
    if description.seed is None:
        raise DescriptionError(f"{title}: seed: no seed line")
    return description


def _is_integer(token: str) -> bool:
    try:
        _integer(token)
        return True
    except ValueError:
        return False


def _correlation_matrix(description: Description, key: str, title: str) -> List[List[complex]]:
    entries = description.correlation[key]
    where = f"{title}:{description.correlation_line.get(key, 0)}: {key}"
    matrix = [[complex(float(r == c)) for c in range(PORTS)] for r in range(PORTS)]
    for r in range(PORTS):
        for c in range(PORTS):
            if (r, c) in entries:
                matrix[r][c] = entries[r, c]
            elif (c, r) in entries:
                matrix[r][c] = entries[c, r].conjugate()
    for r in range(PORTS):
        if abs(matrix[r][r] - 1) > MATRIX_TOLERANCE:
            raise DescriptionError(f"{where}: diagonal entry ({r}, {r}) is {matrix[r][r]:g}, not 1")
        for c in range(r + 1, PORTS):
            if abs(matrix[r][c] - matrix[c][r].conjugate()) > MATRIX_TOLERANCE:
                raise DescriptionError(f"{where}: entries ({r}, {c}) and ({c}, {r}) are not conjugate, "
                                       f"the matrix is not Hermitian")
    return matrix


def _quantized_root(matrix: List[List[complex]], key: str, where: str) -> List[List[Tuple[int, int]]]:
    root, smallest = hermitian_root(matrix)
    if smallest < -PSD_TOLERANCE:
        raise DescriptionError(f"{where}: {key} is not positive semidefinite "
                               f"(smallest eigenvalue {smallest:.6g})")
    return [[(rnd(65536 * root[r][c].real), rnd(65536 * root[r][c].imag)) for c in range(PORTS)]
            for r in range(PORTS)]


def build_profile(description: Description, title: str = "description") -> Profile:
    profile = Profile(seed=description.seed)

    # Correlation roots, Rrx Rrx^H = Crx and Rtx^H Rtx = Ctx
    for key in ("rxcorr", "txcorr"):
        where = f"{title}:{description.correlation_line.get(key, 0)}"
        root = _quantized_root(_correlation_matrix(description, key, title), key, where)
        if key == "rxcorr":
            profile.rrx = root
        else:
            profile.rtx = root

    # Tap fields, shared by every enabled path of a tap
    enabled: Dict[Tuple[int, int, int], Path] = {}
    for l in range(TAPS):
        paths = {(j, i): p for (j, i, tap), p in description.paths.items() if tap == l and p.power > 0}
        if not paths:
            continue
        first_pair, first = min(paths.items(), key=lambda item: item[1].line)
        diffuse = first.power / (first.k + 1)
        for (j, i), path in paths.items():
            where = f"{title}:{path.line}: path {j} {i} {l}"
            if path.doppler != first.doppler:
                raise DescriptionError(f"{where}: DOPPLER {path.doppler:g} differs from {first.doppler:g} "
                                       f"of pair {first_pair} in the same tap")
            if path.los_doppler != first.los_doppler:
                raise DescriptionError(f"{where}: LOS_DOPPLER {path.los_doppler:g} differs from "
                                       f"{first.los_doppler:g} of pair {first_pair} in the same tap")
            if abs(path.power / (path.k + 1) - diffuse) > 1e-9 * max(diffuse, 1e-30):
                raise DescriptionError(f"{where}: diffuse power POWER / (K + 1) = "
                                       f"{path.power / (path.k + 1):g} differs from {diffuse:g} of pair "
                                       f"{first_pair} in the same tap")
            enabled[j, i, l] = path
        profile.amplitude[l] = rnd(65536 * math.sqrt(diffuse))
        profile.doppler_hz[l] = first.doppler
        profile.los_hz[l] = first.los_doppler

    # Delays and line-of-sight matrices per pair
    for j in range(PORTS):
        for i in range(PORTS):
            for l in range(TAPS):
                path = enabled.get((j, i, l))
                if path is None:
                    profile.delay[j][i][l] = DISABLED_DELAY
                    continue
                profile.delay[j][i][l] = path.delay
                magnitude = math.sqrt(path.power * path.k / (path.k + 1))
                angle = math.radians(path.phase)
                if l in description.arrays:
                    arrival, departure = (math.radians(a) for a in description.arrays[l])
                    angle += math.pi * j * math.sin(arrival) + math.pi * i * math.sin(departure)
                value = (rnd(65536 * magnitude * math.cos(angle)), rnd(65536 * magnitude * math.sin(angle)))
                if not all(PART_MIN <= v <= PART_MAX for v in value):
                    raise DescriptionError(f"{title}:{path.line}: path {j} {i} {l}: line-of-sight part "
                                           f"{magnitude:.5g} does not fit the 18-bit L entry")
                profile.los[l][j][i] = value

    # Outputs
    for j in range(PORTS):
        gain, noise, line = description.outputs.get(j, (1.0, 0.0, 0))
        profile.gain[j] = rnd(16384 * gain)
        profile.noise[j] = rnd(65536 * noise)
        if not -(1 << 17) <= profile.gain[j] < 1 << 17:
            raise DescriptionError(f"{title}:{line}: output {j}: GAIN {gain:g} outside -8 to 8")
        if profile.noise[j] >= 1 << 18:
            raise DescriptionError(f"{title}:{line}: output {j}: NOISE {noise:g} not below 4")

    _check_headroom(profile, description, enabled, title)
    return profile


def _check_headroom(profile: Profile, description: Description, enabled: Dict[Tuple[int, int, int], Path],
                    title: str) -> None:
    """Headroom rule at full-scale input, on the quantized fields

    Each sum-of-sinusoids gain has a mean power of 1, so a product of the
    correlation roots has the root-mean-square value of the norms of the row
    of Rrx and the column of Rtx that form it.
    """
    crest = description.crest
    rx = [math.sqrt(sum(abs(complex(*profile.rrx[r][k])) ** 2 for k in range(PORTS))) / 65536
          for r in range(PORTS)]
    tx = [math.sqrt(sum(abs(complex(*profile.rtx[k][t])) ** 2 for k in range(PORTS))) / 65536
          for t in range(PORTS)]
    rx_line = f"{title}:{description.correlation_line.get('rxcorr', 0)}"
    tx_line = f"{title}:{description.correlation_line.get('txcorr', 0)}"

    for r in range(PORTS):
        if crest * rx[r] >= 8:
            raise DescriptionError(f"{rx_line}: rxcorr: row {r} of Rrx would clamp the product A "
                                   f"({crest:g} x rms {rx[r]:.4f} reaches 8)")
        for t in range(PORTS):
            if crest * rx[r] * tx[t] >= 8:
                raise DescriptionError(f"{tx_line}: txcorr: column {t} of Rtx with row {r} of Rrx would clamp "
                                       f"the product B ({crest:g} x rms {rx[r] * tx[t]:.4f} reaches 8)")

    power = [0.0] * PORTS
    for (j, i, l), path in sorted(enabled.items()):
        diffuse = profile.amplitude[l] / 65536 * rx[j] * tx[i]
        los = abs(complex(*profile.los[l][j][i])) / 65536
        power[j] += diffuse * diffuse + los * los
        if crest * diffuse + los >= 4:
            raise DescriptionError(f"{title}:{path.line}: path {j} {i} {l}: POWER {path.power:g} would clamp "
                                   f"the coefficient ({crest:g} x rms {diffuse:.4f} + {los:.4f} reaches 4)")

    for j in range(PORTS):
        gain, noise = profile.gain[j] / 16384, profile.noise[j] / 65536
        line = description.outputs.get(j, (0, 0, 0))[2]
        paths = sorted(path.line for (jj, _, _), path in enabled.items() if jj == j)
        if crest * math.sqrt(power[j]) >= 8:
            raise DescriptionError(f"{title}:{paths[-1]}: output {j}: POWER of its paths would clamp the "
                                   f"tap sum ({crest:g} x rms {math.sqrt(power[j]):.4f} reaches 8)")
        level = math.sqrt(gain * gain * power[j] + 2 * noise * noise)
        if crest * level >= 1:
            raise DescriptionError(f"{title}:{line}: output {j}: GAIN {gain:g} would clamp the output at "
                                   f"full-scale input ({crest:g} x rms {level:.4f} reaches full scale)")


def build(description_text: str, title: str = "description") -> Profile:
    """Profile of a channel description, or DescriptionError naming the field"""
    return build_profile(parse_description(description_text, title), title)
