#!/usr/bin/env python3
# ============================================================================
# sdf_routes.py  Routed reference and anchor delays from a delay file
# ============================================================================
"""Usage: sdf_routes.py ROUTED_SDF

Prints, as a reStructuredText table, the routed interconnect delays (min to
max, ns) of the reference input to both core PLLs and of the two anchor
clocks to the flops that sample them. nextpnr does not time these routes,
because their sources are clocks. Exits 1 when a route is missing from the
file or a line of interest cannot be parsed.
"""

import re
import sys

# Route name, source pin, sink pattern
ROUTES = [
    ("reference to core PLL A CLKI", r"ref_clk\\\$tr_io/O", r"clocks\.pll_a/CLKI"),
    ("reference to core PLL B CLKI", r"ref_clk\\\$tr_io/O", r"clocks\.pll_b/CLKI"),
    ("PLL A CLKOS2 to the transmit anchor flops", r"clocks\.pll_a/CLKOS2", r"transmit\.core\.anchor_\w+/M"),
    ("PLL B CLKOS to the datapath anchor flop", r"clocks\.pll_b/CLKOS", r"control\.timing\.anchor_sync\.\S+/M"),
]

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((\d+):(\d+):(\d+)\)")


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    found = {name: [] for name, _, _ in ROUTES}
    failures = []
    with open(argv[1]) as sdf:
        for number, line in enumerate(sdf, 1):
            if "INTERCONNECT" not in line:
                continue
            if not any(re.search(source, line) for _, source, _ in ROUTES):
                continue
            match = INTERCONNECT.match(line)
            if not match:
                failures.append(f"line {number}: cannot parse {line.strip()}")
                continue
            source, sink, low, _, high = match.groups()
            for name, source_pattern, sink_pattern in ROUTES:
                if re.fullmatch(source_pattern, source) and re.fullmatch(sink_pattern, sink):
                    found[name].append((int(low), int(high)))

    rows = []
    for name, _, _ in ROUTES:
        delays = found[name]
        if not delays:
            failures.append(f"route missing: {name}")
            rows.append((name, "missing", "0"))
            continue
        low = min(d[0] for d in delays) / 1000
        high = max(d[1] for d in delays) / 1000
        rows.append((name, f"{low:.2f} to {high:.2f} ns", str(len(delays))))

    headers = ("Route", "Routed delay", "Sinks")
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(headers, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)

    for failure in failures:
        print(f"sdf_routes: error: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
