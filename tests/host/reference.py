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


def cholesky_root(matrix):
    """Lower triangular L with L L^H = C."""
    n = len(matrix)
    lower = [[0j] * n for _ in range(n)]
    for r in range(n):
        for c in range(r + 1):
            total = complex(matrix[r][c]) - sum(lower[r][k] * lower[c][k].conjugate() for k in range(c))
            if r == c:
                if total.real <= 0:
                    raise ArithmeticError("matrix is not positive definite")
                lower[r][c] = complex(math.sqrt(total.real), 0)
            else:
                lower[r][c] = total / lower[c][c]
    return lower


def smallest_eigenvalue(matrix):
    return min(hermitian_eigen(matrix)[0])


def multiply(a, b):
    n = len(a)
    return [[sum(a[r][k] * b[k][c] for k in range(n)) for c in range(n)] for r in range(n)]


def adjoint(a):
    n = len(a)
    return [[complex(a[c][r]).conjugate() for c in range(n)] for r in range(n)]


def exponential_correlation(rho, ports=PORTS):
    """C[r][c] = rho^(c - r) above the diagonal and its conjugate below."""
    return [[rho ** (c - r) if c >= r else (rho ** (r - c)).conjugate() for c in range(ports)] for r in range(ports)]


# ----------------------------------------------------------------------------
# Profile fields, interface specification section 5
# ----------------------------------------------------------------------------

def amplitude_field(power, k):
    return unsigned(round_half_away(65536 * math.sqrt(power / (k + 1))), 18)


def los_magnitude(power, k):
    return math.sqrt(power * k / (k + 1))


def los_entry(magnitude, angle):
    re = round_half_away(65536 * magnitude * math.cos(angle))
    im = round_half_away(65536 * magnitude * math.sin(angle))
    word(re, 18)
    word(im, 18)
    return re, im


def doppler_field(hertz):
    return unsigned(round_half_away(hertz * 2 ** 32 / UPDATE_RATE), 26)


def los_increment_field(hertz):
    value = round_half_away(hertz * 2 ** 32 / UPDATE_RATE)
    word(value, 27)
    return value


def matrix_fields(root):
    """Entries at 2^-16, 18 bits each part."""
    fields = []
    for row in root:
        out = []
        for value in row:
            re, im = round_half_away(65536 * value.real), round_half_away(65536 * value.imag)
            word(re, 18)
            word(im, 18)
            out.append((re, im))
        fields.append(out)
    return fields


def gain_field(gain):
    value = round_half_away(16384 * gain)
    word(value, 18)
    return value


def noise_field(level):
    return unsigned(round_half_away(65536 * level), 18)


def array_angle(r, t, arrival_deg, departure_deg):
    """theta_r + phi_t for half-wavelength linear arrays."""
    return math.pi * (r * math.sin(math.radians(arrival_deg)) + t * math.sin(math.radians(departure_deg)))


def decibels(db):
    return 10 ** (db / 10)


def polar(magnitude, angle):
    return cmath.rect(magnitude, angle)
