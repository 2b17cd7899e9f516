#!/usr/bin/env python3
# ============================================================================
# memory_crossings.py  Routed bounds of crossings through memories
# ============================================================================
"""Usage: memory_crossings.py ROUTED_SDF [--expect NAME ...]

Finds every distributed RAM (TRELLIS_COMB in RAM mode) and block RAM
(DP16KD) of a routed delay file, and every clock that captures its read
data. For each memory it sums, from the delay file, the write leg (launch
flop, routing and logic up to the write pins, with their setup) and the read
leg (read output through routing and logic to each capture flop, with its
setup), and adds the memory's own write-to-read time, which the delay file
does not hold. Crossings are checked against the separation of their
publication rule, and reads in the write clock against one period. Exits 1
when a figure exceeds its bound, a memory crossing has no entry in the table
below, a listed crossing is missing, or a line cannot be parsed. --expect
names the crossings that must be present, by default every listed one.
"""

import argparse
import re
import sys
from collections import defaultdict

# Write-to-read time of the memory itself, in ns. nextpnr has no arc from a
# RAM's write clock to its read data, so neither the timing report nor the
# delay file holds these.
#   Distributed RAM: WCK to F, the maximum of cell SDPRAME in the Trellis
#   speed-grade 8 timing database (0.706 to 0.717 ns).
#   Block RAM: assumed, not taken from a document. One minimum DP16KD clock
#   period (twice its 1.842 ns minimum pulse width in the same database).
LUT_RAM_WRITE_TO_READ = 0.72
BLOCK_RAM_WRITE_TO_READ = 3.68

# Clock nets to domains and periods in ns
CLOCKS = [
    (r"dp_clk$", "dp", 8.0),
    (r"coef_clk$", "coef", 1000 / 75),
    (r"usb_clk", "host", 1000 / 60),
    (r"tx_word_clk$", "tx", 10.0),
    (r"rx_word_clk\[(\d)\]$", "rx{}", 10.0),
    (r"rx_port(\d)\.looped\.fast_clk$", "rx{}fast", 5.0),
]

# Crossings through memories and the separation, in ns, from the write edge
# to the first read-side capture edge that may use the entry, derived in the
# clock and reset plan, section 6
CROSSINGS = [
    # name, instance pattern, write domain, read domain, separation
    ("receive ring {}", r"rx_port(\d)\.ring\.entry\.", "rx{}", "dp", 44.0),
    ("output ring", r"transmit\.ring\.entry\.", "dp", "tx", 46.0),
    ("coefficient sets", r"control\.interpolators\.unit\[\d+\]\.sets\.", "coef", "dp", 840.0),
    ("profile copy, datapath", r"host\.profiles\.dp_copy\.", "host", "dp", 48.0),
    ("profile copy, coefficients", r"host\.profiles\.coef_copy\.", "host", "coef", 48.0),
    ("line-of-sight matrices", r"host\.los_matrices\.words\.", "host", "coef", 48.0),
]
EXPECTED = ["receive ring 0", "receive ring 1", "receive ring 2", "receive ring 3", "output ring",
            "coefficient sets", "profile copy, datapath", "profile copy, coefficients",
            "line-of-sight matrices"]

TRIPLE = r"\((-?\d*)(?::(-?\d*):(-?\d*))?\)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"(?:\s+" + TRIPLE + r")?\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"(?:\s+" + TRIPLE + r")?\)\s*$")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                       + TRIPLE + r"\s+" + TRIPLE + r"\)\s*$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]*)"\)\s*$')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)\s*$")

WRITE_PINS = re.compile(r"^(WD|WAD\d|WRE)$")
BLOCK_WRITE_DATA = re.compile(r"^DI[AB]\d+$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    inst, _, pin = unescape(text).rpartition("/")
    return inst, pin


def worst(groups):
    values = [int(v) for v in groups if v not in (None, "")]
    return max(values) / 1000 if values else None


class DelayFile:
    def __init__(self, path):
        self.failures = []
        self.cell_type = {}
        self.net_in = defaultdict(list)
        self.net_out = defaultdict(list)
        self.arc_in = defaultdict(list)
        self.arc_out = defaultdict(list)
        self.checks = defaultdict(list)
        self.clock_pins = defaultdict(set)
        self.read(path)

    def fail(self, number, line):
        self.failures.append(f"line {number}: cannot parse {line.strip()[:120]}")

    def read(self, path):
        inst = None
        cell_type = None
        timescale = None
        with open(path) as sdf:
            for number, line in enumerate(sdf, 1):
                if "INTERCONNECT" in line:
                    match = INTERCONNECT.match(line)
                    delay = worst(match.groups()[2:]) if match else None
                    if delay is None:
                        self.fail(number, line)
                        continue
                    source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                    self.net_out[source].append((sink, delay))
                    self.net_in[sink].append((source, delay))
                elif "IOPATH" in line:
                    match = IOPATH.match(line)
                    delay = worst(match.groups()[2:]) if match else None
                    if delay is None or inst is None:
                        self.fail(number, line)
                        continue
                    self.arc_out[(inst, match.group(1))].append((match.group(2), delay))
                    self.arc_in[(inst, match.group(2))].append((match.group(1), delay))
                elif "SETUPHOLD" in line:
                    match = SETUPHOLD.match(line)
                    setup = worst(match.groups()[4:7]) if match else None
                    if setup is None or inst is None:
                        self.fail(number, line)
                        continue
                    pin, clock = match.group(2), match.group(4)
                    self.checks[(inst, pin)].append((clock, match.group(3), setup))
                    self.clock_pins[inst].add(clock)
                elif "CELLTYPE" in line:
                    match = CELLTYPE.match(line)
                    if not match:
                        self.fail(number, line)
                    cell_type = match.group(1) if match else None
                elif "INSTANCE" in line:
                    match = INSTANCE.match(line)
                    if not match:
                        self.fail(number, line)
                        inst = None
                        continue
                    inst = unescape(match.group(1))
                    self.cell_type[inst] = cell_type
                elif "TIMESCALE" in line:
                    timescale = line.split()[-1].rstrip(")")
                elif re.search(r"\((SETUP|HOLD|WIDTH|PERIOD|RECOVERY|REMOVAL|COND)\b", line):
                    self.fail(number, line)
        if timescale != "1ps":
            self.failures.append(f"timescale {timescale} is not 1ps")
        if not self.cell_type:
            self.failures.append("no cell in the delay file")

    def clock_of(self, inst, pin):
        drivers = self.net_in.get((inst, pin), [])
        if len(drivers) != 1:
            return None
        driver_inst, driver_pin = drivers[0][0]
        if driver_inst.startswith("$gbuf$"):
            return driver_inst[len("$gbuf$"):]
        return f"{driver_inst}/{driver_pin}"

    # Latest arrival at a pin after the launch edge, with the launch clocks.
    # A LUT without inputs drives a constant (the packer's ground and supply
    # nets are routed across the die), so it launches nothing.
    def arrival(self, key, memo, busy):
        if key in memo:
            return memo[key]
        if key in busy:
            self.failures.append(f"combinational loop through {key[0]}/{key[1]}")
            return None, set()
        busy.add(key)
        inst, pin = key
        best, clocks = None, set()
        if key in self.net_in:
            for source, delay in self.net_in[key]:
                time, launch = self.arrival(source, memo, busy)
                if time is not None:
                    best = max(best or 0.0, time + delay)
                clocks |= launch
        elif key in self.arc_in:
            for from_pin, delay in self.arc_in[key]:
                if from_pin in self.clock_pins[inst] or re.fullmatch(r"CLK[AB0-3]?", from_pin):
                    best = max(best or 0.0, delay)
                    clocks.add(self.clock_of(inst, from_pin) or f"{inst}/{from_pin}")
                else:
                    time, launch = self.arrival((inst, from_pin), memo, busy)
                    if time is not None:
                        best = max(best or 0.0, time + delay)
                    clocks |= launch
        elif key in self.net_out and self.cell_type.get(inst) != "TRELLIS_COMB":
            best = 0.0
            clocks.add(self.clock_of(inst, "CLK") or f"unclocked {inst}")
        busy.discard(key)
        memo[key] = (best, clocks)
        return best, clocks

    # Latest arrival, with setup, at every capture pin reachable from the
    # given output pins, by capture clock and edge
    def captures(self, starts):
        order = []
        seen = set()
        stack = [(s, False) for s in starts]
        while stack:
            key, done = stack.pop()
            if done:
                order.append(key)
                continue
            if key in seen:
                continue
            seen.add(key)
            stack.append((key, True))
            for nxt in self.successors(key):
                if nxt not in seen:
                    stack.append((nxt, False))
        order.reverse()
        time = {s: 0.0 for s in starts}
        result = {}
        for key in order:
            if key not in time:
                continue
            inst, pin = key
            if key not in self.checks and not self.edges(key):
                # An unused output, or a logic input whose output is unused
                if key not in self.net_in or self.cell_type.get(inst) in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                    continue
                self.failures.append(f"read path ends at {inst}/{pin}, which has no timing check")
                continue
            if key in self.checks:
                for clock_pin, edge, setup in self.checks[key]:
                    clock = self.clock_of(inst, clock_pin) or f"{inst}/{clock_pin}"
                    slot = (clock, edge)
                    if slot not in result or time[key] + setup > result[slot][0]:
                        result[slot] = (time[key] + setup, inst)
                continue
            for nxt, delay in self.edges(key):
                time[nxt] = max(time.get(nxt, 0.0), time[key] + delay)
        return result

    def edges(self, key):
        if key in self.net_out:
            return self.net_out[key]
        if key in self.checks:
            return []
        inst, pin = key
        return [((inst, to_pin), delay) for to_pin, delay in self.arc_out.get(key, [])]

    def successors(self, key):
        return [nxt for nxt, _ in self.edges(key)]


def domain_of(clock):
    name = clock or ""
    for pattern, label, period in CLOCKS:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups()), period
    return None, None


def table(headers, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def memory_name(inst):
    base = re.sub(r"\$DPRAM_COMB\d$", "", inst)
    base = re.sub(r"(\.\d+)+$", "", base)
    return re.sub(r"\d+", "N", base)


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--expect", action="append")
    args = parser.parse_args(argv[1:])
    sys.setrecursionlimit(20000)
    sdf = DelayFile(args.sdf)
    failures = sdf.failures

    # Memory cells and their write pins
    memories = []
    for inst, cell_type in sdf.cell_type.items():
        if cell_type == "TRELLIS_COMB" and "WCK" in sdf.clock_pins[inst]:
            pins = [p for (i, p) in [(inst, p) for p in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")]
                    if (i, p) in sdf.checks]
            memories.append((inst, "distributed", "WCK", pins, [(inst, "F")]))
        elif cell_type == "DP16KD":
            # Reads of a block RAM in its write clock are synchronous and timed by nextpnr
            write_clocks = {c for (i, p), checks in sdf.checks.items() if i == inst and BLOCK_WRITE_DATA.match(p)
                            for c, _, _ in checks}
            if len(write_clocks) != 1:
                if write_clocks:
                    failures.append(f"{inst}: write data on more than one clock pin")
                continue
            write_pin = write_clocks.pop()
            pins = [p for (i, p), checks in sdf.checks.items()
                    if i == inst and any(c == write_pin for c, _, _ in checks)]
            outputs = [(inst, p) for (i, p) in sdf.net_out if i == inst and p.startswith("DO")]
            memories.append((inst, "block", write_pin, pins, outputs))

    # Figures per memory and capture clock
    memo = {}
    groups = {}
    for inst, kind, write_pin, pins, outputs in memories:
        write_clock = sdf.clock_of(inst, write_pin)
        write_domain, write_period = domain_of(write_clock)
        write_leg, launches = 0.0, set()
        for pin in pins:
            time, launch = sdf.arrival((inst, pin), memo, set())
            setup = max(s for c, _, s in sdf.checks[(inst, pin)] if c == write_pin)
            if time is not None:
                write_leg = max(write_leg, time + setup)
            launches |= launch
        if kind == "distributed":
            captured = sdf.captures(outputs)
            memory = LUT_RAM_WRITE_TO_READ
        else:
            captured = {}
            for key in outputs:
                for from_pin, _ in sdf.arc_in.get(key, []):
                    clock = sdf.clock_of(inst, from_pin)
                    if clock != write_clock:
                        captured[(clock, "posedge")] = (0.0, inst)
            memory = BLOCK_RAM_WRITE_TO_READ
        for (clock, edge), (read_leg, sink) in captured.items():
            read_domain, read_period = domain_of(clock)
            listed = None
            for name, pattern, write_rule, read_rule, separation in CROSSINGS:
                match = re.search(pattern, inst)
                if match:
                    label = name.format(*match.groups())
                    listed = (label, write_rule.format(*match.groups()), read_rule, separation)
            same = clock == write_clock
            key = listed[0] if listed and not same else f"{memory_name(inst)} ({read_domain or clock})"
            group = groups.setdefault(key, {
                "cells": 0, "write": write_domain or write_clock, "read": read_domain or clock,
                "write_period": write_period, "write_leg": 0.0, "launches": set(), "memory": memory,
                "read_leg": 0.0, "sink": "", "listed": listed, "same": same, "edges": set(), "kind": kind,
                "read_period": read_period})
            group["cells"] += 1
            group["write_leg"] = max(group["write_leg"], write_leg)
            group["launches"] |= {domain_of(c)[0] or c for c in launches}
            group["edges"].add(edge)
            if read_leg >= group["read_leg"]:
                group["read_leg"], group["sink"] = read_leg, sink

    # Checks
    rows = []
    found = set()
    for key in sorted(groups):
        group = groups[key]
        crossing = group["memory"] + group["read_leg"]
        problems = []
        if group["write_period"] is None or group["read_period"] is None:
            problems.append(f"unknown clock ({group['write']} to {group['read']})")
        if group["same"]:
            bound = group["read_period"]
        elif group["listed"] is None:
            bound = None
            problems.append("memory crossing with no bound")
        else:
            label, write_rule, read_rule, bound = group["listed"]
            found.add(label)
            if group["write"] != write_rule or group["read"] != read_rule:
                problems.append(f"clocks {group['write']} to {group['read']}, expected {write_rule} to {read_rule}")
        if group["write_period"] is not None and group["write_leg"] > group["write_period"]:
            problems.append(f"write leg {group['write_leg']:.2f} ns exceeds the write period")
        other = group["launches"] - {group["write"], None}
        if other:
            problems.append(f"write pins launched from {', '.join(sorted(other))}")
        if "negedge" in group["edges"]:
            problems.append("captured on a falling edge, separation not derived")
        if bound is not None and crossing > bound:
            problems.append(f"{crossing:.2f} ns exceeds its separation of {bound:.2f} ns")
        for problem in problems:
            failures.append(f"{key}: {problem}")
        rows.append((key, str(group["cells"]), f"{group['write']} to {group['read']}",
                     f"{group['write_leg']:.2f}", f"{group['memory']:.2f}",
                     f"{group['read_leg']:.2f}" if group["kind"] == "distributed" else "in block",
                     f"{crossing:.2f}", "none" if bound is None else f"{bound:.1f}",
                     "met" if not problems else "MISSED"))

    for label in args.expect or EXPECTED:
        if label not in found:
            failures.append(f"{label}: listed crossing not found in the delay file")

    print("Writes and reads through memories, in ns. Write leg from the launch edge to the write\n"
          "pins with setup; memory is the write-to-read time that the delay file does not hold;\n"
          "read leg from the read output to the capture flops with setup. A crossing is bounded\n"
          "by its separation, a read in the write clock by one period.\n")
    print(table(("Memory", "Cells", "Clocks", "Write leg", "Memory", "Read leg", "Total", "Bound", "Result"),
                rows or [("none",) * 9]))

    for failure in failures:
        print(f"memory_crossings: error: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
