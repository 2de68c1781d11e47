#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sync_check.py  Synchronizer inputs driven straight from flip-flops
# ----------------------------------------------------------------------
"""Check that no logic lies between a clock crossing and its synchronizer.

The design is read with Yosys (read_slang, hierarchy kept) and every input
bit of every synchronizer instance is traced back through wires, buffers and
module ports to its source. A flip-flop output, a device primitive output, an
input pin or a constant passes. Any other cell fails and is named with its
source position, because the first stage of a synchronizer can take a glitch
or a mix of old and new bits of the logic in front of it.

A reset synchronizer may take an OR of reset sources and the inversion of a
single bit. Such a gate never rises while all its sources stay inactive, and
a short drop of an asserted reset cannot release the synchronizer, which
needs two clock edges with its input low.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "sync"

# synchronizer module -> ports that cross into its clock
SYNCHRONIZERS = {
    "bit_sync":         ["data_in"],
    "reset_sync":       ["reset_in"],
    "side_phase_probe": ["right_toggle"],
    "count_follower":   ["right_mark", "right_window"],
}

FLIP_FLOP = re.compile(r"^\$_?(dff|dffe|adff|adffe|aldff|aldffe|sdff|sdffe|sdffce|dffsr|dffsre|ff)(_|$)")
TRANSPARENT = {"$pos", "$buf", "$_BUF_"}
RESET_GATES = {"$logic_or", "$reduce_or", "$or", "$_OR_", "$logic_not", "$not", "$_NOT_"}

SELF_TEST_CASES = [
    # (top, sources, findings expected, text of one finding)
    ("registered_status", ["tests/cases/sync/registered_status.sv"], 0, None),
    ("decoded_status", ["tests/cases/sync/decoded_status.sv"], 2, "state == DONE"),
    ("reset_gates", ["tests/cases/sync/reset_gates.sv"], 2, "request && enable"),
]


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def read_design(sources, file_list, top, workdir):
    """Elaborate the sources with Yosys and return its JSON netlist."""
    if shutil.which("yosys") is None or shutil.which("yosys-config") is None:
        raise SystemExit("error: yosys not found")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = pathlib.Path(datdir) / "ecp5" / "cells_bb.v"
    if not cells.is_file():
        raise SystemExit(f"error: {cells} not found")

    netlist = pathlib.Path(workdir) / f"{top}.json"
    inputs = f"-f {file_list}" if file_list else " ".join(str(source) for source in sources)
    script = "; ".join([
        f"read_slang -v {cells} {inputs} --top {top} --keep-hierarchy",
        f"hierarchy -check -top {top}",
        "proc",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = pathlib.Path(workdir) / f"{top}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"error: Yosys could not read the design (log {log})")
    return json.loads(netlist.read_text())


def base_name(module):
    return module.split("$", 1)[0].lstrip("\\")


class Design:
    def __init__(self, netlist, top):
        self.modules = netlist["modules"]
        if top not in self.modules:
            raise SystemExit(f"error: top module {top} not in the netlist")
        self.top = top
        self.primitives = {name for name, module in self.modules.items()
                           if module.get("attributes", {}).get("blackbox")}
        self.parents = {}
        for name, module in self.modules.items():
            for cell_name, cell in module["cells"].items():
                if cell["type"] in self.modules and cell["type"] not in self.primitives:
                    self.parents.setdefault(cell["type"], []).append((name, cell_name))
        self.drivers = {}

    def driver_map(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            for port, info in module["ports"].items():
                if info["direction"] == "input":
                    for index, bit in enumerate(info["bits"]):
                        drivers[bit] = ("port", port, index)
            for cell_name, cell in module["cells"].items():
                directions = cell.get("port_directions", {})
                if cell["type"] in self.modules:
                    ports = self.modules[cell["type"]]["ports"]
                    directions = {port: info["direction"] for port, info in ports.items()}
                for port, bits in cell["connections"].items():
                    if directions.get(port) == "output":
                        for index, bit in enumerate(bits):
                            drivers[bit] = ("cell", cell_name, port, index)
            self.drivers[name] = drivers
        return self.drivers[name]

    def path(self, name):
        if name == self.top or name not in self.parents:
            return base_name(name)
        parent, cell = self.parents[name][0]
        return f"{self.path(parent)}.{cell}"

    def trace(self, name, bit, seen=None, reset=False):
        """Return the sources of one bit: (kind, module, detail) tuples."""
        seen = set() if seen is None else seen
        if isinstance(bit, str):
            return [("constant", name, bit)]
        if (name, bit) in seen:
            return [("loop", name, str(bit))]
        seen.add((name, bit))

        driver = self.driver_map(name).get(bit)
        if driver is None:
            return [("undriven", name, str(bit))]

        if driver[0] == "port":
            _, port, index = driver
            if name == self.top or name not in self.parents:
                return [("pin", name, port)]
            sources = []
            for parent, cell in self.parents[name]:
                connection = self.modules[parent]["cells"][cell]["connections"].get(port, [])
                if index >= len(connection):
                    sources.append(("open", parent, f"{cell}.{port}"))
                else:
                    sources += self.trace(parent, connection[index], seen, reset)
            return sources

        _, cell_name, port, index = driver
        cell = self.modules[name]["cells"][cell_name]
        kind = cell["type"]
        if kind in self.modules and kind not in self.primitives:
            child_bits = self.modules[kind]["ports"][port]["bits"]
            return self.trace(kind, child_bits[index], seen, reset)
        if FLIP_FLOP.match(kind):
            return [("flip-flop", name, cell_name)]
        if kind in TRANSPARENT:
            inputs = cell["connections"].get("A", [])
            if index >= len(inputs):
                return [("constant", name, "extension")]
            return self.trace(name, inputs[index], seen, reset)
        if reset and kind in RESET_GATES:
            inputs = cell["connections"].get("A", []) + cell["connections"].get("B", [])
            if kind in ("$logic_not", "$not", "$_NOT_") and len(inputs) != 1:
                return [("logic", name, cell_name)]
            sources = [("reset gate", name, cell_name)]
            for source in inputs:
                sources += self.trace(name, source, seen, reset)
            return sources
        if not kind.startswith("$"):
            return [("primitive", name, f"{kind} {cell_name}.{port}")]
        return [("logic", name, cell_name)]


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
GOOD_SOURCES = {"flip-flop", "primitive", "pin", "constant", "reset gate"}


def source_text(position):
    """Return the source text of a Yosys src attribute such as file:12.5-12.19."""
    match = re.match(r"^([^:|]+):(\d+)\.(\d+)-(\d+)\.(\d+)", position or "")
    if not match:
        return ""
    path = ROOT / match.group(1)
    first, first_column, last, last_column = (int(match.group(group)) for group in range(2, 6))
    if not path.is_file() or first != last:
        return ""
    line = path.read_text().splitlines()[first - 1]
    return line[first_column - 1:last_column - 1].strip()


def describe(design, source):
    kind, module, detail = source
    if kind != "logic":
        return f"{kind} {detail} in {design.path(module)}"
    cell = design.modules[module]["cells"][detail]
    position = cell["attributes"].get("src", "").split("|")[0]
    text = source_text(position)
    return f"{cell['type']} at {position}" + (f" ({text})" if text else "")


def check(design):
    """Return (synchronizer inputs, {source kind: bits}, [finding lines])."""
    inputs = 0
    kinds = {}
    findings = []
    for name, module in design.modules.items():
        ports = SYNCHRONIZERS.get(base_name(name))
        if ports is None:
            continue
        for parent, cell in design.parents.get(name, []):
            instance = f"{design.path(parent)}.{cell}"
            connections = design.modules[parent]["cells"][cell]["connections"]
            for port in ports:
                inputs += 1
                bad = {}
                for index, bit in enumerate(connections.get(port, [])):
                    for source in design.trace(parent, bit, reset=base_name(name) == "reset_sync"):
                        kinds[source[0]] = kinds.get(source[0], 0) + 1
                        if source[0] not in GOOD_SOURCES:
                            bad.setdefault(describe(design, source), []).append(index)
                for text, indices in bad.items():
                    span = (f"[{indices[0]}]" if len(indices) == 1
                            else f"[{','.join(str(index) for index in sorted(set(indices)))}]")
                    findings.append(f"{instance}.{port}{span} <- {text}")
    return inputs, kinds, findings


def run(sources, file_list, top, report=True):
    BUILD.mkdir(parents=True, exist_ok=True)
    design = Design(read_design(sources, file_list, top, BUILD), top)
    inputs, kinds, findings = check(design)
    if report:
        for line in findings:
            print(f"FAIL  {line}")
        counts = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"{inputs} synchronizer inputs checked, bit sources: {counts}")
        print(f"{len(findings)} synchronizer inputs driven through logic")
    return inputs, findings


def self_test():
    failed = 0
    for top, sources, expected, text in SELF_TEST_CASES:
        paths = [ROOT / source for source in sources] + [ROOT / "rtl/clocking/bit_sync.sv",
                                                         ROOT / "rtl/clocking/reset_sync.sv"]
        inputs, findings = run(paths, None, top, report=False)
        ok = inputs > 0 and len(findings) == expected
        if text is not None:
            ok = ok and any(text in line for line in findings)
        print(f"{'PASS' if ok else 'FAIL'}  {top:18s} {len(findings)} findings, {expected} expected")
        for line in findings:
            print(f"      {line}")
        failed += not ok
    print(f"{len(SELF_TEST_CASES) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tsf_top")
    parser.add_argument("--files", default="rtl/files.f", help="source list (default rtl/files.f)")
    parser.add_argument("--self-test", action="store_true", help="run on the inputs in tests/cases/sync")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()

    inputs, findings = run([], arguments.files, arguments.top)
    if inputs == 0:
        print("FAIL  no synchronizer found")
        return 1
    return 0 if not findings else 1


if __name__ == "__main__":
    sys.exit(main())
