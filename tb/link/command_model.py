#!/usr/bin/env python3
# ----------------------------------------------------------------------
# command_model.py  Command-lane lock and commands from the model
# ----------------------------------------------------------------------
"""Run the model's fast-command receiver over the words tb_link sends.

The testbench writes its scenario (first crossing, count loads, crossings in
which the receiver is held) and the intended command-lane words. This file
answers with one byte per crossing for the testbench to read.
"""
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf.link import CommandReceiver  # noqa: E402

# reference byte
DELIVERED = 0x01
BC0       = 0x02
L1A       = 0x04
TRAIN     = 0x08
RESYNC    = 0x10


def read_scenario(path):
    first = None
    loads = set()
    holds = []
    words = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "first":
                first = int(fields[1])
            elif fields[0] == "load":
                loads.add(int(fields[1]))
            elif fields[0] == "hold":
                holds.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "word":
                words.append(int(fields[1], 16))
            else:
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
    if first is None or not loads or not words:
        raise SystemExit(f"{path}: no first crossing, count load or words")
    return first, loads, holds, words


def reference(first, loads, holds, words):
    """Return the reference byte of every crossing from first on."""
    receiver = CommandReceiver(l1_latency=0)
    loaded = False
    result = []
    for crossing, word in enumerate(words, first):
        if crossing in loads:
            receiver.force_lock()
            loaded = True
        if not loaded or any(start <= crossing < end for start, end in holds):
            receiver.halt()
            result.append(0)
            continue

        command = receiver.receive(crossing, word)
        value = DELIVERED if receiver.delivering else 0
        if command is not None:
            value |= (BC0 * command.bc0 | L1A * (command.l1a_window >= 0)
                      | TRAIN * command.train | RESYNC * command.resync)
        result.append(value)
    return result


def write_reference(scenario, output):
    values = reference(*read_scenario(scenario))
    pathlib.Path(output).write_text("".join(f"{value:02x}\n" for value in values))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario")
    parser.add_argument("output")
    arguments = parser.parse_args()
    write_reference(arguments.scenario, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
