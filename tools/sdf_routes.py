#!/usr/bin/env python3
# ============================================================================
# sdf_routes.py  Routed reference and anchor delays from a delay file
# ============================================================================
"""Usage: sdf_routes.py ROUTED_SDF

Prints, as a reStructuredText table, the routed interconnect delays (min to
max, ns) of the reference input to both core PLLs and of the two anchor
clocks to the flops that sample them, with the lag of core PLL B's reference
behind core PLL A's. nextpnr does not time these routes, because their
sources are clocks. Exits 1 when a route is missing from the file, a line of
interest cannot be parsed, or a route or the lag lies outside its window.
"""

import re
import sys

# Route name, source pin, sink pattern, window (ns) or None
ROUTES = [
    ("reference to core PLL A CLKI", r"ref_clk\\\$tr_io/O", r"clocks\.pll_a/CLKI", None),
    ("reference to core PLL B CLKI", r"ref_clk\\\$tr_io/O", r"clocks\.pll_b/CLKI", None),
    ("PLL A CLKOS2 to the transmit anchor flops", r"clocks\.pll_a/CLKOS2", r"transmit\.core\.anchor_\w+/M", (1.38, 4.37)),
    ("PLL B CLKOS to the datapath anchor flop", r"clocks\.pll_b/CLKOS", r"control\.timing\.anchor_sync\.\S+/M", (1.00, 7.00)),
]

# The anchor windows keep each anchor edge 1 ns from every sampling edge
# with the power-up phase values and t_W of 1.0 ns. The reference lag window
# holds both release points with the board constants and READ_CYCLE = 2.
LAG = "reference lag of core PLL B behind core PLL A"
LAG_WINDOW = (1.50, 9.75)

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((\d+):(\d+):(\d+)\)")


def window_text(window):
    return "none" if window is None else f"{window[0]:.2f} to {window[1]:.2f} ns"


def judge(name, low, high, window, failures):
    if window is None:
        return "by the lag"
    if window[0] <= round(low, 3) and round(high, 3) <= window[1]:
        return "inside"
    failures.append(f"{name}: {low:.2f} to {high:.2f} ns outside its window of {window_text(window)}")
    return "outside"


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    found = {name: [] for name, _, _, _ in ROUTES}
    failures = []
    with open(argv[1]) as sdf:
        for number, line in enumerate(sdf, 1):
            if "INTERCONNECT" not in line:
                continue
            if not any(re.search(source, line) for _, source, _, _ in ROUTES):
                continue
            match = INTERCONNECT.match(line)
            if not match:
                failures.append(f"line {number}: cannot parse {line.strip()}")
                continue
            source, sink, low, _, high = match.groups()
            for name, source_pattern, sink_pattern, _ in ROUTES:
                if re.fullmatch(source_pattern, source) and re.fullmatch(sink_pattern, sink):
                    found[name].append((int(low), int(high)))

    rows = []
    spans = {}
    for name, _, _, window in ROUTES:
        delays = found[name]
        if not delays:
            failures.append(f"route missing: {name}")
            rows.append((name, "missing", "0", window_text(window), "missing"))
            continue
        low = min(d[0] for d in delays) / 1000
        high = max(d[1] for d in delays) / 1000
        spans[name] = (low, high)
        rows.append((name, f"{low:.2f} to {high:.2f} ns", str(len(delays)), window_text(window),
                     judge(name, low, high, window, failures)))

    # Lag from the earliest arrival at B less the latest at A, to the latest
    # at B less the earliest at A
    route_a, route_b = "reference to core PLL A CLKI", "reference to core PLL B CLKI"
    if route_a in spans and route_b in spans:
        low = spans[route_b][0] - spans[route_a][1]
        high = spans[route_b][1] - spans[route_a][0]
        rows.append((LAG, f"{low:.2f} to {high:.2f} ns", "", window_text(LAG_WINDOW),
                     judge(LAG, low, high, LAG_WINDOW, failures)))
    else:
        rows.append((LAG, "missing", "", window_text(LAG_WINDOW), "missing"))

    headers = ("Route", "Routed delay", "Sinks", "Window", "Result")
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
