# ============================================================================
# reference.py  Expected profile words from a channel description
# ============================================================================

import cmath
import math

PORTS = 4
TAPS = 6
UPDATE_RATE = 100_000.0


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def word(value, width):
    """Two's complement of value in width bits, refused outside the range."""
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} bits signed")
    return value & ((1 << width) - 1)


def unsigned(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits unsigned")
    return value


# ----------------------------------------------------------------------------
# Hermitian matrices
# ----------------------------------------------------------------------------

def hermitian_eigen(matrix):
    """Eigenvalues and eigenvectors of a Hermitian n x n matrix by cyclic
    Jacobi rotations on its real 2n x 2n form. Every eigenvalue appears twice
    in that form, so one of each pair is kept."""
    n = len(matrix)
    size = 2 * n
    a = [[0.0] * size for _ in range(size)]
    for r in range(n):
        for c in range(n):
            value = complex(matrix[r][c])
            a[r][c] = a[r + n][c + n] = value.real
            a[r + n][c] = value.imag
            a[r][c + n] = -value.imag
    v = [[float(r == c) for c in range(size)] for r in range(size)]

    for _ in range(100):
        off = sum(a[r][c] ** 2 for r in range(size) for c in range(size) if r != c)
        if off < 1e-26:
            break
        for p in range(size - 1):
            for q in range(p + 1, size):
                if abs(a[p][q]) < 1e-300:
                    continue
                theta = (a[q][q] - a[p][p]) / (2 * a[p][q])
                t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1))
                cos = 1 / math.sqrt(t * t + 1)
                sin = t * cos
                for k in range(size):
                    akp, akq = a[k][p], a[k][q]
                    a[k][p] = cos * akp - sin * akq
                    a[k][q] = sin * akp + cos * akq
                for k in range(size):
                    apk, aqk = a[p][k], a[q][k]
                    a[p][k] = cos * apk - sin * aqk
                    a[q][k] = sin * apk + cos * aqk
                for k in range(size):
                    vkp, vkq = v[k][p], v[k][q]
                    v[k][p] = cos * vkp - sin * vkq
                    v[k][q] = sin * vkp + cos * vkq
    else:
        raise ArithmeticError("Jacobi rotations did not converge")

    # Each real eigenvector (x, y) is the complex vector x + j y. Vectors of a
    # pair span one complex direction, so a vector is kept unless it is
    # parallel to one already kept.
    order = sorted(range(size), key=lambda k: a[k][k])
    values, vectors = [], []
    for k in order:
        vector = [complex(v[r][k], v[r + n][k]) for r in range(n)]
        for kept in vectors:
            overlap = sum(x.conjugate() * y for x, y in zip(kept, vector))
            vector = [y - overlap * x for x, y in zip(kept, vector)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in vector))
        if norm > 0.5 and len(vectors) < n:
            vectors.append([x / norm for x in vector])
            values.append(a[k][k])
    if len(vectors) != n:
        raise ArithmeticError("eigenvectors not found")
    return values, vectors


def principal_root(matrix):
    """Hermitian square root R with R R = C."""
    values, vectors = hermitian_eigen(matrix)
    n = len(matrix)
    return [[sum(vectors[k][r] * math.sqrt(max(values[k], 0.0)) * vectors[k][c].conjugate() for k in range(n))
             for c in range(n)] for r in range(n)]


def smallest_eigenvalue(matrix):
    return min(hermitian_eigen(matrix)[0])


# ----------------------------------------------------------------------------
# Profile fields, interface specification section 5
# ----------------------------------------------------------------------------

def doppler_field(hertz):
    return unsigned(round_half_away(hertz * 2 ** 32 / UPDATE_RATE), 26)


def los_increment_field(hertz):
    value = round_half_away(hertz * 2 ** 32 / UPDATE_RATE)
    word(value, 27)
    return value


def array_angle(r, t, arrival_deg, departure_deg):
    """theta_r + phi_t for half-wavelength linear arrays."""
    return math.pi * (r * math.sin(math.radians(arrival_deg)) + t * math.sin(math.radians(departure_deg)))


# ----------------------------------------------------------------------------
# Channel description, user guide section 6
# ----------------------------------------------------------------------------

class Refused(Exception):
    """A description that the emulator cannot run, with the field to blame"""

    def __init__(self, field, text):
        super().__init__(f"{field}: {text}")
        self.field = field


class Path:
    def __init__(self):
        self.delay = 0
        self.power = 0.0
        self.doppler = 0.0
        self.k = 0.0
        self.los_doppler = 0.0
        self.phase = 0.0
        self.given = False

    @property
    def enabled(self):
        return self.given and self.power > 0


class Description:
    def __init__(self):
        self.seed = None
        self.paths = {(j, i, l): Path() for j in range(PORTS) for i in range(PORTS) for l in range(TAPS)}
        self.arrays = {}
        self.correlation = {"rxcorr": {}, "txcorr": {}}
        self.exponential = {"rxcorr": None, "txcorr": None}
        self.gain = [1.0] * PORTS
        self.noise = [0.0] * PORTS
        self.crest = 4.0

    def matrix(self, kind):
        """Correlation matrix from its entries, the mirror and the identity"""
        if self.exponential[kind] is not None:
            rho, phi = self.exponential[kind]
            c = [[rho ** abs(col - row) * cmath.exp(1j * math.radians(phi) * (col - row)) for col in range(PORTS)]
                 for row in range(PORTS)]
        else:
            c = [[complex(row == col) for col in range(PORTS)] for row in range(PORTS)]
        given = self.correlation[kind]
        for (row, col), value in given.items():
            c[row][col] = value
            if (col, row) not in given and row != col:
                c[col][row] = value.conjugate()
        return c


def ports(token):
    if token == "*":
        return list(range(PORTS))
    value = int(token)
    if not 0 <= value < PORTS:
        raise ValueError(token)
    return [value]


def number(token):
    value = float(token)
    if not math.isfinite(value):
        raise ValueError(token)
    return value


def parse(text):
    """Description from its text. Syntax errors are Refused('line')."""
    d = Description()
    for count, raw in enumerate(text.splitlines(), 1):
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        kind, args = fields[0], fields[1:]
        try:
            if kind == "seed" and len(args) == 1:
                seed = int(args[0], 0)
                if not 0 <= seed < 2 ** 64:
                    raise Refused("seed", f"line {count}: seed out of range")
                d.seed = seed
            elif kind == "path" and len(args) == 9:
                l = int(args[2])
                if not 0 <= l < TAPS:
                    raise ValueError(args[2])
                values = [number(a) for a in args[3:]]
                if not values[0].is_integer() or not 0 <= values[0] <= 2048:
                    raise Refused("DELAY", f"line {count}")
                if values[1] < 0:
                    raise Refused("POWER", f"line {count}")
                if not 0 <= values[2] <= 1000:
                    raise Refused("DOPPLER", f"line {count}")
                if values[3] < 0:
                    raise Refused("K", f"line {count}")
                if not -1000 <= values[4] <= 1000:
                    raise Refused("LOS_DOPPLER", f"line {count}")
                for j in ports(args[0]):
                    for i in ports(args[1]):
                        p = d.paths[(j, i, l)]
                        p.delay, p.power, p.doppler, p.k, p.los_doppler, p.phase = \
                            int(values[0]), values[1], values[2], values[3], values[4], values[5]
                        p.given = True
            elif kind == "delay" and len(args) == 8:
                delays = [number(a) for a in args[2:]]
                for value in delays:
                    if not value.is_integer() or not 0 <= value <= 2048:
                        raise Refused("DELAY", f"line {count}")
                for j in ports(args[0]):
                    for i in ports(args[1]):
                        for l in range(TAPS):
                            d.paths[(j, i, l)].delay = int(delays[l])
            elif kind == "array" and len(args) == 3:
                l = int(args[0])
                if not 0 <= l < TAPS:
                    raise ValueError(args[0])
                d.arrays[l] = (number(args[1]), number(args[2]))
            elif kind in ("rxcorr", "txcorr") and len(args) == 3 and args[0] == "exp":
                d.exponential[kind] = (number(args[1]), number(args[2]))
                d.correlation[kind] = {}
            elif kind in ("rxcorr", "txcorr") and len(args) == 4:
                row, col = ports(args[0])[0], ports(args[1])[0]
                d.correlation[kind][(row, col)] = complex(number(args[2]), number(args[3]))
            elif kind == "output" and len(args) == 3:
                for j in ports(args[0]):
                    d.gain[j], d.noise[j] = number(args[1]), number(args[2])
            elif kind == "crest" and len(args) == 1:
                d.crest = number(args[0])
                if d.crest < 1:
                    raise Refused("crest", f"line {count}")
            else:
                raise Refused("line", f"line {count}: not understood")
        except ValueError:
            raise Refused("line", f"line {count}: not a number") from None
    if d.seed is None:
        raise Refused("seed", "no seed line")
    return d


# ----------------------------------------------------------------------------
# Fields and words
# ----------------------------------------------------------------------------

def rnd(x):
    """Half up, the builder's rounding of amplitudes, entries and gains"""
    return int(math.floor(x + 0.5))


def root_fields(d, kind):
    c = d.matrix(kind)
    for r in range(PORTS):
        if c[r][r] != 1:
            raise Refused(kind, f"diagonal entry {r} is not 1")
        for col in range(PORTS):
            if c[r][col] != c[col][r].conjugate():
                raise Refused(kind, f"entry ({r}, {col}) is not the conjugate of its mirror")
    if smallest_eigenvalue(c) < -1e-9:
        raise Refused(kind, "not positive semidefinite")
    root = principal_root(c)
    fields = [[(rnd(65536 * v.real), rnd(65536 * v.imag)) for v in row] for row in root]
    for row in fields:
        for re, im in row:
            word(re, 18)
            word(im, 18)
    return fields


def fields(d):
    """Profile fields of a description, refused where the guide refuses"""
    out = {"seed": d.seed, "amplitude": [0] * TAPS, "doppler": [0] * TAPS, "los_increment": [0] * TAPS,
           "delay": {}, "los": {}, "gain": [], "noise": []}

    for l in range(TAPS):
        enabled = [p for (j, i, tap), p in sorted(d.paths.items()) if tap == l and p.enabled]
        if enabled:
            first = enabled[0]
            for p in enabled[1:]:
                if p.doppler != first.doppler:
                    raise Refused("DOPPLER", f"tap {l} paths differ")
                if p.los_doppler != first.los_doppler:
                    raise Refused("LOS_DOPPLER", f"tap {l} paths differ")
                if rnd(65536 * math.sqrt(p.power / (p.k + 1))) != rnd(65536 * math.sqrt(first.power / (first.k + 1))):
                    raise Refused("POWER", f"tap {l} diffuse powers differ")
            out["amplitude"][l] = unsigned(rnd(65536 * math.sqrt(first.power / (first.k + 1))), 18)
            out["doppler"][l] = doppler_field(first.doppler)
            out["los_increment"][l] = los_increment_field(first.los_doppler)

    for (j, i, l), p in d.paths.items():
        out["delay"][(j, i, l)] = p.delay if p.enabled else 4095
        if p.enabled and p.k > 0:
            magnitude = math.sqrt(p.power * p.k / (p.k + 1))
            angle = math.radians(p.phase)
            if l in d.arrays:
                angle += array_angle(j, i, *d.arrays[l])
            re, im = rnd(65536 * magnitude * math.cos(angle)), rnd(65536 * magnitude * math.sin(angle))
            if not (-131072 <= re < 131072 and -131072 <= im < 131072):
                raise Refused("POWER", f"LOS entry of path {j} {i} {l} beyond 18 bits")
            out["los"][(j, i, l)] = (re, im)
        else:
            out["los"][(j, i, l)] = (0, 0)

    out["rrx"] = root_fields(d, "rxcorr")
    out["rtx"] = root_fields(d, "txcorr")
    for j in range(PORTS):
        g, s = rnd(16384 * d.gain[j]), rnd(65536 * d.noise[j])
        if not -131072 <= g < 131072:
            raise Refused("GAIN", f"output {j} beyond 18 bits")
        if not 0 <= s < 262144:
            raise Refused("NOISE", f"output {j} beyond 18 bits")
        out["gain"].append(g)
        out["noise"].append(s)
    headroom(d, out)
    return out


def headroom(d, f):
    """User guide section 6.3, on the rounded fields"""
    crest = d.crest
    rx = [math.sqrt(sum((re * re + im * im) for re, im in f["rrx"][r])) / 65536 for r in range(PORTS)]
    tx = [math.sqrt(sum(f["rtx"][k][t][0] ** 2 + f["rtx"][k][t][1] ** 2 for k in range(PORTS))) / 65536
          for t in range(PORTS)]
    for r in range(PORTS):
        if not crest * rx[r] < 8:
            raise Refused("crest", f"product A of row {r}")
        for t in range(PORTS):
            if not crest * rx[r] * tx[t] < 8:
                raise Refused("crest", f"product B of ({r}, {t})")
    for j in range(PORTS):
        total = 0.0
        for i in range(PORTS):
            for l in range(TAPS):
                a = f["amplitude"][l] / 65536
                re, im = f["los"][(j, i, l)]
                los = math.hypot(re, im) / 65536
                if not crest * a * rx[j] * tx[i] + los < 4:
                    raise Refused("POWER", f"coefficient of path {j} {i} {l}")
                if d.paths[(j, i, l)].enabled:
                    total += (a * rx[j] * tx[i]) ** 2 + los ** 2
        if not crest * math.sqrt(total) < 8:
            raise Refused("POWER", f"tap sum of output {j}")
        g, s = f["gain"][j] / 16384, f["noise"][j] / 65536
        if not crest * math.sqrt(g * g * total + 2 * s * s) < 1:
            raise Refused("GAIN", f"output {j}")


def words(f):
    """The 512 profile words, interface specification section 5.1"""
    w = [0] * 512
    for l in range(TAPS):
        w[0x00 + l] = f["amplitude"][l]
        w[0x08 + l] = f["doppler"][l]
        w[0x60 + l] = word(f["los_increment"][l], 27)
    for r in range(PORTS):
        for c in range(PORTS):
            for base, name in ((0x10, "rrx"), (0x30, "rtx")):
                re, im = f[name][r][c]
                w[base + 2 * (4 * r + c)] = word(re, 18)
                w[base + 2 * (4 * r + c) + 1] = word(im, 18)
    for j in range(PORTS):
        w[0x50 + j] = word(f["gain"][j], 18)
        w[0x54 + j] = unsigned(f["noise"][j], 18)
    w[0x58] = f["seed"] & 0xFFFFFFFF
    w[0x59] = f["seed"] >> 32
    for (j, i, l), delay in f["delay"].items():
        w[0x80 + 8 * (4 * j + i) + l] = delay
        re, im = f["los"][(j, i, l)]
        w[0x100 + 2 * (16 * l + 4 * j + i)] = word(re, 18)
        w[0x100 + 2 * (16 * l + 4 * j + i) + 1] = word(im, 18)
    return w


def field_name(address):
    """Field of a profile word, for messages"""
    if address < 0x06:
        return f"a_{address}"
    if 0x08 <= address < 0x0E:
        return f"D_{address - 0x08}"
    for base, name in ((0x10, "Rrx"), (0x30, "Rtx")):
        if base <= address < base + 32:
            n = address - base
            return f"{name}[{n // 8}][{n // 2 % 4}] {'im' if n % 2 else 're'}"
    if 0x50 <= address < 0x54:
        return f"g_{address - 0x50}"
    if 0x54 <= address < 0x58:
        return f"s_{address - 0x54}"
    if address in (0x58, 0x59):
        return "seed " + ("63:32" if address & 1 else "31:0")
    if 0x60 <= address < 0x66:
        return f"Phi_{address - 0x60}"
    if 0x80 <= address < 0x100:
        n = address - 0x80
        return f"d_{n // 32}{n // 8 % 4}{n % 8}"
    if 0x100 <= address < 0x1C0:
        n = (address - 0x100) // 2
        return f"L_{n // 16}[{n // 4 % 4}][{n % 4}] {'im' if address & 1 else 're'}"
    return "unused"
