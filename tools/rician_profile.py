#!/usr/bin/env python3
# ============================================================================
# rician_profile.py  Rician test profile from a Rayleigh profile
# ============================================================================

import argparse
import cmath
import math
import pathlib
import shlex
import sys

FULL_SCALE = 131071          # largest 18-bit LOS part, 2^-16
LOS_LIMIT_HZ = 1000.0


def fail(text):
    sys.exit(f"rician_profile: {text}")


def read_base(path):
    """Field lines of the base profile and the tap amplitudes and Dopplers"""
    lines, taps = [], {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] in ("los", "lmat"):
            fail(f"{path}:{number}: the base profile must be a Rayleigh profile")
        if fields[0] == "tap":
            if len(fields) != 4:
                fail(f"{path}:{number}: cannot parse")
            taps[int(fields[1])] = [int(fields[2], 0), fields[3]]
            continue
        lines.append(fields)
    if sorted(taps) != list(range(6)):
        fail(f"{path}: taps 0 to 5 expected")
    return lines, taps


def los_matrix(magnitude, arrival_deg, departure_deg):
    """Array response of two half-wavelength linear arrays"""
    sin_a = math.sin(math.radians(arrival_deg))
    sin_d = math.sin(math.radians(departure_deg))
    matrix = {}
    for r in range(4):
        for t in range(4):
            value = magnitude * cmath.exp(1j * math.pi * (r * sin_a + t * sin_d))
            parts = (round(value.real), round(value.imag))
            if max(abs(p) for p in parts) > FULL_SCALE:
                fail(f"L[{r}][{t}] = {parts} exceeds 18 bits")
            matrix[r, t] = parts
    return matrix


def check(paths):
    """Each file must equal the output of the command in its header"""
    import subprocess
    failures = 0
    for path in paths:
        lines = pathlib.Path(path).read_text().splitlines()
        try:
            first = next(i for i, line in enumerate(lines) if line.startswith("#   tools/rician_profile.py"))
        except StopIteration:
            print(f"rician_profile: FAIL: {path}: no generator command in the header")
            failures += 1
            continue
        text = ""
        for line in lines[first:]:
            if line.strip() == "#":
                break
            text += " " + line[1:].rstrip().removesuffix("\\")
        command = [sys.executable] + shlex.split(text)
        made = subprocess.run(command, capture_output=True, text=True)
        if made.returncode != 0 or made.stdout.splitlines() != lines:
            print(f"rician_profile: FAIL: {path} differs from the output of its command")
            failures += 1
        else:
            print(f"rician_profile: {path} matches its command")
    return 1 if failures else 0


def main():
    if sys.argv[1:2] == ["--check"]:
        sys.exit(check(sys.argv[2:]) if sys.argv[2:] else "rician_profile: --check needs files")
    parser = argparse.ArgumentParser(description="Writes a Rician profile to stdout.")
    parser.add_argument("base", help="Rayleigh profile whose fields are kept")
    parser.add_argument("--name", required=True, help="file name for the banner")
    parser.add_argument("--title", required=True, help="banner description")
    parser.add_argument("--seed", help="replaces the base seed")
    parser.add_argument("--amplitude", nargs=2, action="append", default=[], metavar=("L", "A"),
                        help="total tap amplitude A (2^-16) of tap L before the split")
    parser.add_argument("--gain", nargs=2, action="append", default=[], metavar=("J", "G"),
                        help="output gain G (2^-14) of output J")
    parser.add_argument("--los", nargs=5, action="append", default=[],
                        metavar=("L", "K", "F_HZ", "AOA_DEG", "AOD_DEG"),
                        help="K-factor, LOS Doppler and array angles of tap L")
    parser.add_argument("--note", action="append", default=[], help="comment line for the header")
    args = parser.parse_args()

    lines, taps = read_base(args.base)
    for l, amplitude in args.amplitude:
        taps[int(l)][0] = int(amplitude, 0)
    gains = {int(j): int(g, 0) for j, g in args.gain}

    los = {}
    for l, k, f, aoa, aod in args.los:
        l, k, f = int(l), float(k), float(f)
        if l not in taps or l in los:
            fail(f"tap {l} missing or given twice")
        if abs(f) > LOS_LIMIT_HZ or k < 0:
            fail(f"tap {l}: K {k} or f_los {f} Hz outside the specification")
        total = taps[l][0]
        diffuse = round(total / math.sqrt(k + 1))
        magnitude = total * math.sqrt(k / (k + 1))
        los[l] = (k, f, float(aoa), float(aod), diffuse, los_matrix(magnitude, float(aoa), float(aod)))

    out = []
    rule = "=" * 76
    out += [f"# {rule}", f"# {args.name}  {args.title}", f"# {rule}", "#"]
    command = ["tools/rician_profile.py"] + [shlex.quote(a) for a in sys.argv[1:]]
    out += ["# Generated file, do not edit. Written by", "#"]
    text = "#  "
    for word in command:
        if len(text) + len(word) > 76:
            out.append(text + " \\")
            text = "#    "
        text += " " + word
    out += [text, "#"]
    out += ["# Each LOS tap of total amplitude A and K-factor K gets a_l = A / sqrt(K + 1)",
            "# and L_l[r][t] = A sqrt(K / (K + 1)) exp(j pi (r sin(aoa) + t sin(aod))),",
            "# rounded to 2^-16, so the diffuse part carries 1 / (K + 1) of the tap power",
            "# and the LOS part the rest. The other fields are those of the base profile."]
    if args.note:
        out.append("#")
        out += [f"# {n}" for n in args.note]
    out.append("")

    for fields in lines:
        if fields[0] == "seed" and args.seed:
            fields = ["seed", args.seed]
        if fields[0] == "output" and int(fields[1]) in gains:
            fields = ["output", fields[1], str(gains[int(fields[1])]), fields[3]]
        indices = {"rrx": 2, "rtx": 2, "delay": 2, "output": 1, "word": 1}.get(fields[0], 0)
        out.append(f"{fields[0]:<7} " + "".join(f"{f:<4}" for f in fields[1:1 + indices]) +
                   " ".join(f"{f:>6}" for f in fields[1 + indices:]))
    out.append("")

    out.append("# Taps and LOS Dopplers")
    for l in range(6):
        amplitude = los[l][4] if l in los else taps[l][0]
        comment = f"  # K {los[l][0]:g}, total {taps[l][0]}" if l in los else ""
        out.append(f"tap     {l:<4}{amplitude:>6} {taps[l][1]:>6}{comment}")
    for l in sorted(los):
        k, f, aoa, aod, _, _ = los[l]
        out.append(f"los     {l:<4}{f:>6g}  # aoa {aoa:g}, aod {aod:g} degrees")
    for l in sorted(los):
        out.append("")
        out.append(f"# L_{l}")
        for (r, t), (re, im) in sorted(los[l][5].items()):
            out.append(f"lmat    {l:<4}{r:<4}{t:<4}{re:>6} {im:>6}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
