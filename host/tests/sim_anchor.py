#!/usr/bin/env python3
# ============================================================================
# sim_anchor.py  Bring-up and restore with an anchor in the keep-out
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "host"))

from wobbegong.device import Device  # noqa: E402
from wobbegong.procedures import Constants, ProcedureError, bringup, restore, signed16  # noqa: E402
from wobbegong.transport import SimTransport, TransportError  # noqa: E402

# Transmit anchor 0.25 ns inside a 1 ns keep-out without calibration, the
# testbench's anchor_cal_tx_2100 case, whose own search steps PLL A by -9
# and PLL B by 4
KEEPOUT = ["+anchor_keepout_ps=1000", "+tx_anchor_route_ps=2250", "+tx_insertion_ps=2100"]
EXPECTED = (-9, 4)

# Trials with a fault (x), as the device-time bring-up first read them
EXPECTED_MAPS = ["anchor search PLL A: xxxxxxxxx..............x",
                 "anchor search PLL B: ..........xxxxx....."]


def host_time_waits(transport):
    """Planted fault of review finding R18: every wait a sleep of the host"""
    transport.wait = lambda seconds: time.sleep(seconds)


def run_bringup(binary, log, planted, relocks):
    with SimTransport(binary, plusargs=KEEPOUT, log=log) as transport:
        if planted:
            host_time_waits(transport)
        device = Device(transport)
        constants = bringup(device, training=False, relocks=relocks, report=lambda text: None)
        maps = [line for line in device.log if line.startswith("anchor search")]
        transport.finish()
    offsets = (signed16(constants.phase_offset & 0xFFFF), signed16(constants.phase_offset >> 16))
    return constants, offsets, maps


def bringup_case(binary, work, planted, relocks):
    name = "planted" if planted else "device_time"
    try:
        constants, offsets, maps = run_bringup(binary, work / f"anchor_{name}.log", planted, relocks)
    except (ProcedureError, TransportError) as error:
        return name, False, f"bring-up stopped: {error}", None
    passed = offsets == EXPECTED and maps == EXPECTED_MAPS
    text = f"offsets PLL A {offsets[0]}, PLL B {offsets[1]}, expected {EXPECTED}; " + "; ".join(maps)
    return name, passed, text, constants


def restore_case(binary, work, constants, name):
    try:
        with SimTransport(binary, plusargs=KEEPOUT, log=work / f"restore_{name}.log") as transport:
            restore(Device(transport), constants, report=lambda text: None)
            transport.finish()
    except (ProcedureError, TransportError) as error:
        return False, str(error)
    return True, "restored"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--relocks", type=int, default=2)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda planted: bringup_case(args.binary, work, planted, args.relocks),
                             (False, True)))
    failed = 0
    (name, passed, text, constants), (_, planted_passed, planted_text, _) = runs
    print(f"{'PASS' if passed else 'FAIL'}  bring-up in device time: {text}")
    failed += not passed
    print(f"{'PASS' if not planted_passed else 'FAIL'}  bring-up with host-time waits must miss the "
          f"keep-out: {planted_text}")
    failed += planted_passed

    # The stored calibration after a fresh power-up, and no calibration
    cases = [("stored", constants, True)] if constants else []
    cases.append(("unstepped", Constants(phase_offset=0, release=[(0, 0), (0, 0), (1, 0), (1, 0)]), False))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda case: restore_case(args.binary, work, case[1], case[0]), cases))
    for (name, _, expected), (restored, text) in zip(cases, results):
        good = restored == expected and (expected or "TX_ANCHOR_FAULT" in text)
        print(f"{'PASS' if good else 'FAIL'}  restore of the {name} calibration: {text}")
        failed += not good

    total = 2 + len(cases)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
