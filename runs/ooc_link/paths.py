#!/usr/bin/env python3
# ============================================================================
# paths.py  Worst routed path between two groups of flops
# ============================================================================
"""Usage: paths.py ROUTED_SDF FROM TO [FROM TO ...]

FROM and TO are regular expressions on instance names. For each pair the
script prints the latest arrival, clock to output and setup included, over
every path from the clock pin of a FROM flop to a data pin of a TO flop,
with the two flops that set it. The delays are the slow figures of the
delay file, which are those of nextpnr's own report. Exits 1 when the file
cannot be read whole, a group matches no flop or no path joins a pair.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
from memory_crossings import DelayFile  # noqa: E402


def main(argv):
    if len(argv) < 4 or len(argv) % 2 != 0:
        sys.exit(__doc__)
    delays = DelayFile(argv[1])
    if delays.failures:
        print("\n".join(f"paths: {failure}" for failure in delays.failures))
        return 1
    sys.setrecursionlimit(100000)
    flops = sorted(inst for inst, kind in delays.cell_type.items() if kind == "TRELLIS_FF")
    status = 0

    for source, sink in zip(argv[2::2], argv[3::2]):
        starts = [inst for inst in flops if re.search(source, inst)]
        ends = {inst for inst in flops if re.search(sink, inst)}
        if not starts or not ends:
            print(f"paths: no flop matches {source if not starts else sink}")
            status = 1
            continue

        # Latest time from a pin to the setup of a TO flop, and that flop
        memo = {}

        def remaining(key):
            if key in memo:
                return memo[key]
            inst, pin = key
            best = (None, None)
            if pin in delays.clock_pins[inst]:
                pass
            elif key in delays.checks:
                if inst in ends:
                    best = (max(setup for _, _, setup in delays.checks[key]), inst)
            else:
                for following, delay in delays.edges(key):
                    time, end = remaining(following)
                    if time is not None and (best[0] is None or time + delay > best[0]):
                        best = (time + delay, end)
            memo[key] = best
            return best

        worst = (None, None, None)
        for inst in starts:
            for output, clock_to_output in delays.arc_out.get((inst, "CLK"), []):
                time, end = remaining((inst, output))
                if time is not None and (worst[0] is None or clock_to_output + time > worst[0]):
                    worst = (clock_to_output + time, inst, end)
        if worst[0] is None:
            print(f"paths: no path from {source} to {sink}")
            status = 1
            continue
        print(f"{worst[0]:6.2f} ns  {worst[1]} -> {worst[2]}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
