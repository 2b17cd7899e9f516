#!/usr/bin/env python3
# ============================================================================
# check_regmap.py  Register map agreement of RTL, interface and host package
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "host"))

from wobbegong import regmap  # noqa: E402

# RTL localparams whose names shorten the interface's
RTL_NAMES = {
    "COMMAND_IDLE": "COMMAND_IDLE_LIMIT",
    "SNAP_UPDATES": "SNAP_UPDATE_COUNT",
    "SNAP_START": "SNAP_PROFILE_START",
    "PHASE_REFUSED": "PHASE_STEP_REFUSED",
    "RX_PLACE_FAILS": "RX_PLACE_FAILURES",
}


# Registers whose interface row names each bit as "bit N NAME:", filled by
# interface_registers
BIT_ROWS = {"CONTROL": {}}


class CheckError(Exception):
    pass


# ============================================================================
# Interface tables
# ============================================================================

def table_after(lines, heading, path):
    """Rows of the first simple table after a heading, as lists of cells"""
    try:
        start = lines.index(heading)
    except ValueError:
        raise CheckError(f"{path}: no section '{heading}'") from None
    border = next((k for k in range(start, len(lines)) if re.match(r"^=+(  +=+)+\s*$", lines[k])), None)
    if border is None:
        raise CheckError(f"{path}: no table in section '{heading}'")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[border])]
    body = next(k for k in range(border + 1, len(lines)) if lines[k].startswith("="))
    end = next((k for k in range(body + 1, len(lines)) if lines[k].startswith("=")), None)
    if end is None:
        raise CheckError(f"{path}: table of '{heading}' not closed")

    rows = []
    for number in range(body + 1, end):
        line = lines[number]
        if not line.strip():
            continue
        cells = [line[a:b if k < len(spans) - 1 else None].strip()
                 for k, (a, b) in enumerate(spans)]
        if cells[0]:
            rows.append((number + 1, cells))
        elif not rows:
            raise CheckError(f"{path}:{number + 1}: continuation line before the first row")
        else:
            last = rows[-1][1]
            for k, text in enumerate(cells):
                if text:
                    last[k] = f"{last[k]} {text}".strip()
    return rows


def interface_registers(path):
    lines = path.read_text().splitlines()
    registers = {}
    for number, cells in table_after(lines, "4.1 Map", path):
        match = re.match(r"^0x([0-9A-Fa-f]{4})(?:-0x([0-9A-Fa-f]{4}))?$", cells[0])
        name = re.match(r"^([A-Z_0-9]+)(\[[a-z]\])?$", cells[1])
        if not match or not name:
            raise CheckError(f"{path}:{number}: cannot parse register row '{cells[0]}  {cells[1]}'")
        first = int(match.group(1), 16)
        last = int(match.group(2), 16) if match.group(2) else first
        if last < first:
            raise CheckError(f"{path}:{number}: address range {cells[0]} runs backwards")
        registers[name.group(1)] = (first, last - first + 1, cells[2], number)
        if name.group(1) in BIT_ROWS:
            bits = {field: int(bit) for bit, field in re.findall(r"\b[Bb]it (\d+) ([A-Z][A-Z_]+):", cells[3])}
            if not bits:
                raise CheckError(f"{path}:{number}: no 'bit N NAME:' in the row of {name.group(1)}")
            BIT_ROWS[name.group(1)] = bits
    return registers


def interface_bits(path, heading):
    lines = path.read_text().splitlines()
    bits = {}
    for number, cells in table_after(lines, heading, path):
        match = re.match(r"^(\d+)(?::(\d+))?$", cells[0])
        if not match or not re.match(r"^[A-Z_]+$", cells[1]):
            raise CheckError(f"{path}:{number}: cannot parse bit row '{cells[0]}  {cells[1]}'")
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        bits[cells[1]] = (low, high - low + 1, number)
    return bits


# ============================================================================
# RTL localparams
# ============================================================================

def rtl_map(path):
    """Addresses of A_ localparams and bits of S_ localparams"""
    addresses, bits = {}, {}
    pattern = re.compile(r"^\s*localparam\s+(logic\s*\[(\d+):0\]|int)\s+([AS])_(\w+)\s*=\s*([^;]+);")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = pattern.match(line)
        if not match:
            continue
        kind, name, text = match.group(3), match.group(4), match.group(5).strip()
        value = re.match(r"^(?:(\d+)'h([0-9A-Fa-f_]+)|(\d+))$", text)
        if not value:
            raise CheckError(f"{path}:{number}: cannot parse the value '{text}' of {kind}_{name}")
        number_value = int(value.group(2).replace("_", ""), 16) if value.group(2) else int(value.group(3))
        if kind == "A":
            if match.group(2) is None:
                raise CheckError(f"{path}:{number}: address A_{name} has no width")
            width = int(match.group(2)) + 1
            if width > 16:
                raise CheckError(f"{path}:{number}: address A_{name} is wider than 16 bits")
            span = 1 << (16 - width)
            addresses[RTL_NAMES.get(name, name)] = (number_value * span, span, number)
        else:
            bits[RTL_NAMES.get(name, name)] = (number_value, number)
    if not addresses:
        raise CheckError(f"{path}: no address localparams (A_*) found")
    return addresses, bits


# ============================================================================
# Comparison
# ============================================================================

def span_text(first, count):
    return f"0x{first:04X}" if count == 1 else f"0x{first:04X}-0x{first + count - 1:04X}"


def compare(interface_path, rtl_path, complete):
    findings, pending = [], []
    interface = interface_registers(interface_path)
    package = {r.name: (r.address, r.count, r.access) for r in regmap.REGISTERS}

    # Interface against the package, always in full
    for name, (first, count, access, number) in interface.items():
        if name not in package:
            findings.append(f"{name} {span_text(first, count)}: in the interface "
                            f"({interface_path}:{number}), missing in the package")
        elif package[name] != (first, count, access):
            p_first, p_count, p_access = package[name]
            findings.append(f"{name}: interface {span_text(first, count)} {access}, "
                            f"package {span_text(p_first, p_count)} {p_access}")
    for name, (first, count, _) in package.items():
        if name not in interface:
            findings.append(f"{name} {span_text(first, count)}: in the package, missing in the interface")

    for name, bits in BIT_ROWS.items():
        fields = regmap.BY_NAME[name].fields
        for field, bit in bits.items():
            item = fields.get(field)
            if item is None:
                findings.append(f"{name}.{field}: in the interface, missing in the package")
            elif (item.low, item.width) != (bit, 1):
                findings.append(f"{name}.{field}: interface bit {bit}, package bits "
                                f"{item.low + item.width - 1}:{item.low}")
        for field in fields:
            if field not in bits:
                findings.append(f"{name}.{field}: in the package, missing in the interface")

    for heading, fields, label in (("4.2 Status", regmap.STATUS_FIELDS, "STATUS"),
                                   ("4.3 Sticky bits", regmap.STICKY_FIELDS, "STICKY")):
        bits = interface_bits(interface_path, heading)
        for name, (low, width, number) in bits.items():
            item = fields.get(name)
            if item is None:
                findings.append(f"{label}.{name}: in the interface, missing in the package")
            elif (item.low, item.width) != (low, width):
                findings.append(f"{label}.{name}: interface bits {low + width - 1}:{low}, "
                                f"package bits {item.low + item.width - 1}:{item.low}")
        for name in fields:
            if name not in bits:
                findings.append(f"{label}.{name}: in the package, missing in the interface")

    # RTL against the interface, for every address that the RTL has
    if rtl_path is None:
        return findings, pending, interface, {}
    addresses, sticky_bits = rtl_map(rtl_path)
    decoded = set()
    for name, (first, span, number) in sorted(addresses.items(), key=lambda item: item[1][0]):
        row = interface.get(name)
        where = f"{rtl_path}:{number}"
        if row is None:
            findings.append(f"A_{name} {span_text(first, span)} ({where}): no register {name} in the interface")
            continue
        if not (row[0] <= first and first + span <= row[0] + row[1]):
            findings.append(f"{name}: RTL {span_text(first, span)} ({where}), "
                            f"interface {span_text(row[0], row[1])}")
            continue
        decoded.add(name)
    for name, (bit, number) in sticky_bits.items():
        fields = regmap.STICKY_FIELDS
        if name in fields and fields[name].low != bit:
            findings.append(f"STICKY.{name}: RTL bit {bit} ({rtl_path}:{number}), interface bit {fields[name].low}")
        elif name not in fields:
            findings.append(f"S_{name} ({rtl_path}:{number}): no sticky bit {name} in the interface")
    for name, (first, count, _, _) in sorted(interface.items(), key=lambda item: item[1][0]):
        if name not in decoded:
            pending.append(f"{name} {span_text(first, count)}")
    if complete:
        findings += [f"{text}: in the interface, not decoded by the RTL" for text in pending]
    return findings, pending, interface, addresses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "host" / "host_regs.sv"))
    parser.add_argument("--complete", action="store_true",
                        help="every interface register must also be decoded by the RTL")
    args = parser.parse_args()

    try:
        findings, pending, interface, addresses = compare(pathlib.Path(args.interface), pathlib.Path(args.rtl),
                                                          args.complete)
    except (CheckError, OSError) as error:
        print(f"check_regmap: FAIL: {error}")
        return 1
    for text in findings:
        print(f"check_regmap: FAIL: {text}")
    if pending and not args.complete:
        print(f"check_regmap: not decoded by the RTL: {', '.join(pending)}")
    print(f"check_regmap: {len(interface)} interface registers, {len(regmap.REGISTERS)} package registers, "
          f"{len(addresses)} RTL addresses, {len(findings)} disagreements")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
