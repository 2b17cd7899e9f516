#!/usr/bin/env python3
# ============================================================================
# release_rule.py  Receive release cycle and sample age calibration
# ============================================================================

import argparse
import itertools
import sys

CYCLES = 5                       # datapath cycles per sample
CYCLE_NS = 8.0
PORT_OFFSETS = (0, 0, 1, 1)      # whole cycles that the gearing of each port adds
SPAN_LIMIT = 2                   # pin-referred readings of one sample span three cycles at most
MARGINS = (3, 2)                 # release after arrival, preferred first


class RuleError(ValueError):
    pass


# ============================================================================
# Rule
# ============================================================================

def choose(readings, offsets=PORT_OFFSETS):
    """Release cycle R and sample age d per port from the arrival readings.

    readings holds, per port, every arrival cycle a read during calibration.
    Returns a list of (R, d) and raises RuleError when no setting exists.
    """
    if len(readings) != len(offsets):
        raise RuleError(f"{len(readings)} ports given, {len(offsets)} expected")

    # Border ports
    lows, borders = [], []
    for port, values in enumerate(readings):
        values = sorted(set(values))
        if not values or any(not isinstance(v, int) or not 0 <= v < CYCLES for v in values):
            raise RuleError(f"port {port}: arrival readings {values} are not cycles 0 to {CYCLES - 1}")
        if len(values) == 1:
            lows.append(values[0])
            borders.append(0)
        elif len(values) == 2 and (values[0] + 1) % CYCLES == values[1]:
            lows.append(values[0])
            borders.append(1)
        elif len(values) == 2 and (values[1] + 1) % CYCLES == values[0]:
            lows.append(values[1])
            borders.append(1)
        else:
            raise RuleError(f"port {port}: arrival readings {values} are not one cycle or two adjacent ones")

    # Pin-referred readings and the widest gap
    referred = sorted({(low - offset + step) % CYCLES
                       for low, border, offset in zip(lows, borders, offsets)
                       for step in range(border + 1)})
    gaps = [((referred[(k + 1) % len(referred)] - value - 1) % CYCLES) + 1 for k, value in enumerate(referred)]
    widest = max(gaps)
    span = CYCLES - widest if len(referred) > 1 else 0
    if span > SPAN_LIMIT:
        raise RuleError(f"pin-referred arrivals {referred} span {span} cycles, beyond the accepted skew")
    first = referred[(gaps.index(widest) + 1) % len(referred)]

    # Positions on one time line
    earliest = [first + (low - offset - first) % CYCLES + offset for low, offset in zip(lows, offsets)]
    latest = [position + border for position, border in zip(earliest, borders)]

    # Target tick: the first that the latest port reaches with age 0
    target = max((position + min(MARGINS)) // CYCLES for position in latest)

    settings = []
    for port, (low, high) in enumerate(zip(earliest, latest)):
        chosen = None
        for margin in MARGINS:
            release = low + margin if margin == max(MARGINS) else high + margin
            if release - high < min(MARGINS) or release - low > max(MARGINS):
                continue
            age = target - release // CYCLES
            if age in (0, 1):
                chosen = (release % CYCLES, age)
                break
        if chosen is None:
            raise RuleError(f"port {port}: no release cycle and age reach tick {target}")
        settings.append(chosen)
    return settings


# ============================================================================
# Exhaustive check
# ============================================================================

def tick_of(arrival, release, age):
    """Tick at which the sample that arrived in absolute cycle arrival enters
    the delay lines, or None when the margin rule is broken."""
    distance = (release - arrival) % CYCLES
    if distance not in MARGINS:
        return None
    return (arrival + distance) // CYCLES + 1 + age


def earliest_tick(truth):
    """First tick that every port can reach with some legal R and d."""
    reachable = []
    for arrivals in truth:
        ticks = set()
        for release in range(CYCLES):
            for age in (0, 1):
                found = {tick_of(arrival, release, age) for arrival in arrivals}
                if None not in found and len(found) == 1:
                    ticks |= found
        reachable.append(ticks)
    common = set.intersection(*reachable)
    return min(common) if common else None


def check(offsets, show):
    """Every phase, every pin-referred reading within three adjacent cycles
    and every border port, against a time line that knows the true cycles."""
    cases = failures = 0
    choices = [(u, b) for u in range(SPAN_LIMIT + 1) for b in range(2) if u + b <= SPAN_LIMIT]
    for start in range(CYCLES):
        for combination in itertools.product(choices, repeat=len(PORT_OFFSETS)):
            cases += 1
            lows = [start + u + offset for (u, _), offset in zip(combination, PORT_OFFSETS)]
            readings = [[low % CYCLES, (low + border) % CYCLES]
                        for low, (_, border) in zip(lows, combination)]
            truth = [[low, low + border] for low, (_, border) in zip(lows, combination)]
            try:
                settings = choose(readings, offsets)
                ticks = {tick_of(arrival, release, age)
                         for arrivals, (release, age) in zip(truth, settings) for arrival in arrivals}
                problem = None
                if any(age not in (0, 1) for _, age in settings):
                    problem = f"sample age outside 0 and 1 in {settings}"
                elif None in ticks:
                    problem = "margin rule broken"
                elif len(ticks) != 1:
                    problem = f"ticks {sorted(ticks)}"
                elif ticks != {earliest_tick(truth)}:
                    problem = f"tick {ticks.pop()}, but tick {earliest_tick(truth)} is reachable"
            except RuleError as error:
                problem = str(error)
            if problem:
                failures += 1
                if failures <= show:
                    print(f"FAIL: arrivals {truth} (readings {readings}): {problem}")
    return cases, failures


def coverage_of_age():
    """Largest arrival spread, in cycles, for which ages 0 and 1 give every
    phase a common tick, with the arrivals known on one time line."""
    covered = 0
    for spread in range(1, 2 * CYCLES):
        for start in range(CYCLES):
            low, high = start, start + spread
            target = (high + min(MARGINS)) // CYCLES
            if (low + max(MARGINS)) // CYCLES < target - 1:
                return covered
        covered = spread
    return covered


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readings", nargs="*",
                        help="arrival readings per port, ports 0 to 3, border ports as a,b (for example 1 1 3,4 3)")
    parser.add_argument("--check", action="store_true", help="check the rule over every arrival combination")
    parser.add_argument("--offsets", type=int, nargs=len(PORT_OFFSETS), default=PORT_OFFSETS,
                        help="port offsets that the rule assumes, in cycles")
    parser.add_argument("--show", type=int, default=5, help="failing combinations printed")
    args = parser.parse_args()

    if args.check:
        cases, failures = check(tuple(args.offsets), args.show)
        print(f"release_rule: {cases} arrival combinations, {failures} failed")
        print(f"release_rule: ages 0 and 1 cover an arrival spread of {coverage_of_age()} cycles at every phase")
        return 1 if failures or cases == 0 else 0

    if len(args.readings) != len(PORT_OFFSETS):
        parser.error(f"give the arrival readings of {len(PORT_OFFSETS)} ports, or --check")
    try:
        readings = [[int(value) for value in text.split(",")] for text in args.readings]
        settings = choose(readings, tuple(args.offsets))
    except ValueError as error:
        print(f"release_rule: error: {error}", file=sys.stderr)
        return 1
    for port, (release, age) in enumerate(settings):
        print(f"port {port}: R {release}, d {age}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
