# ============================================================================
# cli.py  The wobbegong command
# ============================================================================

import argparse
import pathlib
import shlex
import sys

from . import regmap
from .device import Device, DeviceError
from .procedures import ProcedureError, bringup, pattern_test, read_constants, restore
from .profile import DescriptionError, ProfileTextError, build, write_words
from .scenario import ScenarioError, plan_lines, play, read_scenario
from .transmitter import CommandTransmitter, PromptTransmitter
from .transport import FtdiTransport, SimTransport, TransportError

# Traffic compared after a --sim command with --compare: every delay line
# filled, three updates and the pipeline, as the testbench's short case
COMPARE_SAMPLES = 2048 + 3 * 250 + 128


def parser() -> argparse.ArgumentParser:
    top = argparse.ArgumentParser(prog="wobbegong", description="Wobbegong FCE host tool")
    link = top.add_mutually_exclusive_group()
    link.add_argument("--ftdi", metavar="URL", help="board behind the FT232H at URL")
    link.add_argument("--sim", metavar="BINARY", help="top-level testbench binary")
    top.add_argument("--plusargs", action="append", default=[], metavar="ARGS",
                     help="testbench plusargs for --sim")
    top.add_argument("--sim-log", default="wobbegong_sim.log", metavar="FILE",
                     help="testbench output and run record of --sim")
    top.add_argument("--compare", action="store_true",
                     help="with --sim, compare every output sample with the model after the command")
    sender = top.add_mutually_exclusive_group()
    sender.add_argument("--transmitter-command", metavar="COMMAND",
                        help="command that sets a transmitter, {port}, {pattern} and {word} replaced")
    sender.add_argument("--transmitter-prompt", action="store_true",
                        help="ask on the terminal for every transmitter setting")
    commands = top.add_subparsers(dest="command", required=True)

    command = commands.add_parser("build", help="channel description to profile text")
    command.add_argument("description")
    command.add_argument("-o", "--output", required=True, metavar="PROFILE")
    command.add_argument("--words", metavar="FILE", help="also the 512 profile words")

    command = commands.add_parser("load", help="profile into the shadow bank")
    command.add_argument("profile")
    command.add_argument("--switch", action="store_true", help="switch the profile in")

    commands.add_parser("switch", help="switch to the shadow bank")
    commands.add_parser("status", help="STATUS, STICKY and counters")

    command = commands.add_parser("read", help="register or field by name")
    command.add_argument("name")

    command = commands.add_parser("write", help="register or field by name")
    command.add_argument("name")
    command.add_argument("value")

    command = commands.add_parser("scenario", help="play a scenario of timed switches")
    command.add_argument("file")
    command.add_argument("--check", action="store_true", help="read and plan the scenario, without a device")

    command = commands.add_parser("bringup", help="board bring-up")
    command.add_argument("-o", "--output", required=True, metavar="CONSTANTS")
    command.add_argument("--board", default="", help="identifier of the board")
    command.add_argument("--image", default="", help="identifier of the image")
    command.add_argument("--pattern", choices=("ramp", "fixed"), default="ramp")
    command.add_argument("--word", default="0", help="fixed word, bits 15:0 data_i, 31:16 data_q")
    command.add_argument("--no-training", action="store_true", help="leave out the data-lane training")
    command.add_argument("--relocks", type=int, default=16, help="relocks of the release step")

    command = commands.add_parser("restore", help="board constants after a power-up")
    command.add_argument("constants")

    command = commands.add_parser("pattern-test", help="bit errors against a pattern")
    command.add_argument("--port", type=int, required=True)
    command.add_argument("--pattern", choices=("ramp", "prbs", "fixed"), required=True)
    command.add_argument("--seconds", type=float, required=True)
    command.add_argument("--word", default="0", help="fixed word, bits 15:0 data_i, 31:16 data_q")
    command.add_argument("--inject-errors", type=int, metavar="COUNT",
                         help="with --sim and prbs, bit errors sent on one lane and checked in the count")
    command.add_argument("--inject-lane", choices=("data_i", "data_q"), default="data_i")
    return top


def transmitter_of(args, transport):
    """The transmitter control that the options name. On the board the
    operator is asked unless a command is given. In simulation the
    transport's side channel serves unless an option names another."""
    if args.transmitter_command:
        return CommandTransmitter(args.transmitter_command)
    if args.transmitter_prompt or (not transport.simulated and sys.stdin.isatty()):
        return PromptTransmitter()
    return None


def open_transport(args):
    if args.sim:
        plusargs = [item for text in args.plusargs for item in shlex.split(text)]
        return SimTransport(args.sim, plusargs=plusargs, log=args.sim_log)
    if args.ftdi:
        if args.plusargs or args.compare:
            raise TransportError("--plusargs and --compare need --sim")
        return FtdiTransport(args.ftdi)
    raise TransportError(f"{args.command} needs --ftdi URL or --sim BINARY")


def run_build(args) -> None:
    path = pathlib.Path(args.description)
    profile = build(path.read_text(), str(path))
    pathlib.Path(args.output).write_text(profile.text(path.name))
    if args.words:
        pathlib.Path(args.words).write_text(write_words(profile.words()))
    print(f"profile {args.output} built from {path}")


def run_device(args, device: Device) -> None:
    if args.command == "load":
        device.connect()
        count = device.load_profile_file(args.profile)
        print(f"profile {args.profile}: {count} words written and read back")
        if args.switch:
            start = device.switch()
            print(f"switch: bank {device.read('STATUS.ACTIVE_BANK')} active from update boundary {start}")
    elif args.command == "switch":
        device.connect()
        start = device.switch()
        print(f"switch: bank {device.read('STATUS.ACTIVE_BANK')} active from update boundary {start}")
    elif args.command == "status":
        print("\n".join(device.status_report()))
    elif args.command == "read":
        location = regmap.locate(args.name)
        value = device.read(args.name)
        print(f"{args.name} = 0x{value:0{8 if location.field is None else 1}X}")
    elif args.command == "write":
        device.connect()
        device.write(args.name, regmap.parse_integer(args.value))
    elif args.command == "scenario":
        play(device, args.scenario)
    elif args.command == "bringup":
        constants = bringup(device, args.board, args.image, args.pattern, regmap.parse_integer(args.word),
                            training=not args.no_training, relocks=args.relocks,
                            transmitter=transmitter_of(args, device.transport))
        pathlib.Path(args.output).write_text(constants.text())
        print(f"board constants written to {args.output}")
    elif args.command == "restore":
        path = pathlib.Path(args.constants)
        restore(device, read_constants(path.read_text(), str(path)))
    elif args.command == "pattern-test":
        inject = None if args.inject_errors is None else (args.inject_lane, args.inject_errors)
        result = pattern_test(device, args.port, args.pattern, args.seconds, regmap.parse_integer(args.word),
                              transmitter=transmitter_of(args, device.transport), inject=inject)
        print(result.text())


def main(argv=None) -> int:
    args = parser().parse_args(argv)
    try:
        if args.command == "build":
            run_build(args)
            return 0
        if args.command == "scenario":
            args.scenario = read_scenario(args.file)
            if args.check:
                print("\n".join(plan_lines(args.scenario)))
                return 0
        transport = open_transport(args)
        try:
            run_device(args, Device(transport))
        except BaseException:
            transport.close()
            raise
        if isinstance(transport, SimTransport):
            transport.finish(compare_samples=COMPARE_SAMPLES if args.compare else None)
            if args.compare:
                print(f"model comparison passed, log {transport.log_path}")
        else:
            transport.close()
        return 0
    except (DescriptionError, ProfileTextError, ProcedureError, ScenarioError, DeviceError, TransportError,
            KeyError, ValueError, OSError) as error:
        text = error.args[0] if isinstance(error, KeyError) and error.args else str(error)
        print(f"wobbegong: {text}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
