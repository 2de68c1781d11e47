#!/usr/bin/env python3
# ----------------------------------------------------------------------
# crossing_report.py  Clock crossings of the routed design
# ----------------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------
# Clock nets and cell ports
# ----------------------------------------------------------------------
DOMAINS = {
    "core_clock":       "core",
    "gear_clock_left":  "gear left",
    "gear_clock_right": "gear right",
    "local_clock":      "local",
    "rgmii_rxc":        "eth_rx",
    "xclk_in":          "crossing",
}
EDGE_CELLS = "edge cells"

# Reset domains named in the crossing table, with the clock they run on. A
# row between two of them on one clock has no path for the routed check,
# so its cells are looked for by name.
RESET_DOMAINS = {"controller": "local"}

# Control inputs of clock cells, taken as sinks of the edge cells domain
CLOCK_CELL_SINKS = {
    "EHXPLLL":   {"RST", "STDBY"},
    "ECLKSYNCB": {"STOP"},
    "CLKDIVF":   {"RST", "ALIGNWD"},
}
COMBINATIONAL_OUTPUTS = {"F", "OFX", "FCO"}
RAM_READ_INPUTS = {"A", "B", "C", "D", "M", "FXA", "FXB", "FCI"}

# ----------------------------------------------------------------------
# Table rows to cell names
# ----------------------------------------------------------------------
# Each row of the crossing table in doc/clocks.rst is named by its
# crossing and the first words of its signals. A crossing belongs to the
# row whose pattern matches its sink or one of its source cells. A bounded
# row is correct only within a routed delay (data taken without a
# synchronizer, Gray codes, sampled phases), so its bound must give a
# figure in ns. A synchronized row may give none.
BOUNDED = "bounded"
SYNCHRONIZED = "synchronized"

ROW_CELLS = {
    ("crossing to local", "presence count"):                (BOUNDED, [r"^clocks\.monitor\.gray_sync"]),
    ("local to core", "core reset"):                         (SYNCHRONIZED, [r"^clocks\.controller\.core_reset(?!_[a-z])"]),
    ("local to gear left", "gear and infrastructure"):       (SYNCHRONIZED, [r"^clocks\.controller\.(gear_left_reset|infra_reset_left|load_enable)"]),
    ("local to gear right", "gear, infrastructure and"):     (SYNCHRONIZED, [r"^clocks\.controller\.(gear_right_reset|infra_reset_right|load_enable)"]),
    ("local to eth_rx", "eth_rx reset"):                     (SYNCHRONIZED, [r"^clocks\.eth_rx_reset"]),
    ("local to controller", "RELOCK_WAIT register"):         (SYNCHRONIZED, [r"^clocks\.relock_wait_(sync|previous|held)"]),
    ("local to edge cells", "PLL RST, ECLKSYNCB"):           (SYNCHRONIZED, [r"^clocks\.controller\.(pll_reset|stop_|divider_reset_)"]),
    ("gear right to local", "phase verdict, frame bit,"):    (SYNCHRONIZED, [r"^clocks\.(phase_check\.(done|good|frame_bit)|master\.count_error)"]),
    ("gear left to local", "probe verdict, count error"):    (SYNCHRONIZED, [r"^clocks\.(probe\.(done|marginal|same)|follower\.count_error)"]),
    ("core to local", "count error"):                        (SYNCHRONIZED, [r"^clocks\.core_counter\.count_error"]),
    ("clocks to local", "meter counts of the crossing,"):    (BOUNDED, [r"^control\.meter\.meter\["]),
    ("gear right to left", "cycle toggle (side probe)"):     (BOUNDED, [r"^clocks\.phase_check\.cycle_toggle"]),
    ("gear right to left", "window mark and window number"): (BOUNDED, [r"^clocks\.master\.window_(mark|number)"]),
    ("gear right to left", "retrain request"):               (SYNCHRONIZED, [r"^retrain_right"]),
    ("gear right to core", "window toggle and window"):      (BOUNDED, [r"^clocks\.master\.window_(toggle|number)"]),
    ("gear to core", "elastic buffer entries"):              (BOUNDED, [r"^(lane|fcmd)_receiver(\[\d+\])?\.receiver\.buffer\.(entries|locks)"]),
    ("gear to core", "elastic buffer closure"):              (BOUNDED, [r"^(lane|fcmd)_receiver(\[\d+\])?\.receiver\.buffer\.closed"]),
    ("core to gear", "output buffer entries"):               (BOUNDED, [r"^lane_transmitter\[\d+\]\.transmitter\.entries"]),
    ("eth_rx to local", "received frames"):                  (BOUNDED, [r"^control\.receive_fifo\.(memory|published_gray|fcs_error_toggle|overflow_toggle)"]),
    ("local to core, gear left, gear right, and back", "register requests and"):
                                                             (BOUNDED, [r"^control\.(bank\.port\[\d+\]\.master|target\[\d+\]\.port)\."]),
    ("core to local", "spy buffer rows, trigger"):           (BOUNDED, [r"^control\.spy\.(ring|core_|flags|arm_answer)"]),
    ("local to core", "spy arm and disarm, output"):         (SYNCHRONIZED, [r"^control\.(spy\.(arm|disarm)_toggle|bank\.output_enable)|^maxima\.(request|clear)"]),
    ("local to core", "SPY_CONTROL fields"):                 (BOUNDED, [r"^control\.spy\.(control_held|trigger_select|rows_before)"]),
    ("core to local", "readout count steps, maxima"):        (BOUNDED, [r"^(count_toggle|maxima\.(acknowledge|held)|output_sending)"]),
    ("gear to core", "lane lock flags (spy), lane"):         (SYNCHRONIZED, [r"^(lane|fcmd)_receiver(\[\d+\])?\.receiver\.locked|^error_stretch"]),
}

NS_FIGURE = re.compile(r"(\d+(?:\.\d+)?) ns")


def domain_of_net(name):
    if name is None:
        return None
    bare = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return DOMAINS.get(bare)


# ----------------------------------------------------------------------
# Crossing table
# ----------------------------------------------------------------------
def read_table(path):
    """Rows of the simple table under the section on clock domain crossings."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if re.match(r"^\d+\.\s+Clock domain crossings", line):
            start = index
            break
    if start is None:
        raise ValueError(f"{path}: no section 'Clock domain crossings'")
    borders = [index for index in range(start, len(lines)) if re.match(r"^=+( +=+)+\s*$", lines[index])]
    if len(borders) < 3:
        raise ValueError(f"{path}: crossing table not found")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][a:b if i + 1 < len(columns) else None].strip()
              for i, (a, b) in enumerate(columns)]
    if header[:2] != ["Crossing", "Signals"] or "Bound" not in header:
        raise ValueError(f"{path}: crossing table header {header}")
    bound_column = header.index("Bound")

    # A row starts at a line whose first column names a crossing (X to Y).
    # Other lines continue the row above, also where a long crossing name
    # wraps within its own column.
    rows = []
    for number in range(borders[1] + 1, borders[2]):
        line = lines[number]
        if not line.strip():
            continue
        cells = []
        for i, (a, _) in enumerate(columns):
            end = columns[i + 1][0] if i + 1 < len(columns) else None
            cells.append(line[a:end].strip() if len(line) > a else "")
        if " to " in cells[0]:
            rows.append({"cells": cells, "line": number + 1})
        elif rows:
            rows[-1]["cells"] = [f"{old} {new}".strip() for old, new in zip(rows[-1]["cells"], cells)]
        else:
            raise ValueError(f"{path} line {number + 1}: continuation before the first row")

    table = []
    for row in rows:
        crossing, signals = row["cells"][0], row["cells"][1].replace("``", "")
        bound_text = row["cells"][bound_column]
        figures = NS_FIGURE.findall(bound_text)
        if len(figures) > 1:
            raise ValueError(f"{path} line {row['line']}: bound '{bound_text}' gives more than one figure")
        pairs = parse_pairs(crossing, path, row["line"])
        one_clock = bool(pairs) and all(RESET_DOMAINS.get(source, source) == RESET_DOMAINS.get(sink, sink)
                                        for source, sink in pairs)
        table.append({"crossing": crossing, "signals": signals, "bound_text": bound_text,
                      "bound": float(figures[0]) if figures else None, "line": row["line"],
                      "pairs": pairs, "one_clock": one_clock})
    return table


def parse_pairs(text, path, line):
    """Source and sink domains named by a crossing such as 'gear right to left'."""
    known = {"crossing", "core", "local", "eth_rx", "gear", "gear left", "gear right", EDGE_CELLS, "clocks",
             *RESET_DOMAINS}
    if " to " not in text:
        raise ValueError(f"{path} line {line}: crossing '{text}' is not 'X to Y'")
    left, right = text.split(" to ", 1)
    back = right.endswith("and back")
    right = re.sub(r",?\s*and back$", "", right)
    sinks = [item.strip() for item in re.split(r",|\band\b", right) if item.strip()]
    if left.startswith("gear "):
        sinks = [f"gear {item}" if item in ("left", "right") else item for item in sinks]
    for item in [left] + sinks:
        if item not in known:
            raise ValueError(f"{path} line {line}: unknown domain '{item}' in '{text}'")

    def expand(name):
        if name == "gear":
            return {"gear left", "gear right"}
        if name == "clocks":
            return {"crossing", "core", "gear left", "gear right", "local", "eth_rx"}
        return {name}

    pairs = {(source, sink) for source in expand(left) for item in sinks for sink in expand(item) if source != sink}
    if back:
        pairs |= {(sink, source) for source, sink in pairs}
    return pairs


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self, design, path):
        modules = design["modules"]
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, expected the routed top only")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or not net.get("hide_name", 1)):
                    self.net_name[bit] = name
        self.driver = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"].get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

    def clock(self, cell, port):
        bits = cell["connections"].get(port) or []
        return domain_of_net(self.net_name.get(bits[0])) if bits and isinstance(bits[0], int) else None

    def is_wide_ebr(self, cell):
        return str(cell["parameters"].get("DATA_WIDTH_A", "")).strip() in ("36", "00000000000000000000000000100100")

    def sink_domain(self, name, port):
        """Domain that captures an input port, or None for a combinational input."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock(cell, "CLK") if port != "CLK" else None
        if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            return self.clock(cell, "WCK") if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE") else None
        if kind == "DP16KD":
            if port.startswith("CLK"):
                return None
            if self.is_wide_ebr(cell) and port.startswith("DIB"):
                return self.clock(cell, "CLKA")
            side = "A" if re.match(r"^(DIA|ADA|CEA|OCEA|WEA|RSTA|CSA)", port) else "B"
            return self.clock(cell, f"CLK{side}")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port == "LSR":
                return EDGE_CELLS
            if port in ("CLK", "ECLK", "PADDI") or port.startswith("DQS") or port.startswith("RDPNTR") \
                    or port.startswith("WRPNTR"):
                return None
            return self.clock(cell, "CLK")
        if kind in CLOCK_CELL_SINKS and port in CLOCK_CELL_SINKS[kind]:
            return EDGE_CELLS
        return None

    def source_domain(self, name, port):
        """Domain that launches an output port, or None for a combinational output."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return self.clock(cell, "CLK")
        if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and port == "F":
            return self.clock(cell, "WCK")
        if kind == "DP16KD" and port.startswith("DO"):
            if self.is_wide_ebr(cell):
                return self.clock(cell, "CLKB")
            return self.clock(cell, "CLKA" if port.startswith("DOA") else "CLKB")
        if kind in ("IOLOGIC", "SIOLOGIC") and port.startswith("RXDATA"):
            return self.clock(cell, "CLK")
        return None

    def passes(self, name, port):
        """Output ports that an input port reaches without a register."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            if cell["parameters"].get("MODE") == "DPRAM":
                return ["F", "OFX"] if port in RAM_READ_INPUTS else []
            return [out for out in COMBINATIONAL_OUTPUTS if cell["connections"].get(out)]
        if kind == "TRELLIS_RAMW":
            return [out for out, direction in cell["port_directions"].items() if direction == "output"]
        return []

    def crossings(self):
        """Every sink port reached from a source of another domain, with those sources."""
        # forward: the launching domains and sources behind every net, through logic
        reached = {}
        work = []
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                domain = self.source_domain(name, port)
                if domain is None:
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        reached.setdefault(bit, {}).setdefault(domain, set()).add(name)
                        work.append(bit)
        while work:
            bit = work.pop()
            here = reached[bit]
            for sink, port in self.sinks.get(bit, []):
                for out in self.passes(sink, port):
                    for next_bit in self.cells[sink]["connections"].get(out, []):
                        if not isinstance(next_bit, int):
                            continue
                        target = reached.setdefault(next_bit, {})
                        grew = False
                        for domain, sources in here.items():
                            known = target.setdefault(domain, set())
                            if not sources <= known:
                                known |= sources
                                grew = True
                        if grew:
                            work.append(next_bit)

        found = []
        for bit, domains in reached.items():
            for sink, port in self.sinks.get(bit, []):
                capture = self.sink_domain(sink, port)
                if capture is None:
                    continue
                for launch, sources in domains.items():
                    if launch != capture:
                        found.append({"launch": launch, "capture": capture, "sink": sink, "port": port,
                                      "sources": sorted(sources)})

        # a block RAM with ports on two clocks crosses inside itself
        for name, cell in self.cells.items():
            if cell["type"] == "DP16KD":
                write, read = self.clock(cell, "CLKA"), self.clock(cell, "CLKB")
                if write and read and write != read:
                    found.append({"launch": write, "capture": read, "sink": name, "port": "CLKB",
                                  "sources": [name], "inside_ram": True})
        return found


def read_netlist(path):
    with open(path) as handle:
        return Netlist(json.load(handle), path)


# ----------------------------------------------------------------------
# Case design
# ----------------------------------------------------------------------
# A case file lists crossings of a small routed design, one a line, with
# a flip-flop as source and its routed arrival at the sink, so that the
# report and its self-test run without a place and route.
CASE_COLUMNS = ["launch", "source", "capture", "sink", "sink_type", "port", "delay"]
SINK_CLOCKS = {"TRELLIS_FF": "CLK"}


def read_case(path):
    """Netlist and arrivals of the design that a case file describes."""
    cells = {}
    netnames = {}
    arrivals = {}
    bits = iter(range(2, 1 << 30))

    def clock_bit(name):
        key = f"$glbnet${name}"
        if key not in netnames:
            netnames[key] = {"bits": [next(bits)], "hide_name": 0}
        return netnames[key]["bits"][0]

    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    records = list(csv.DictReader(lines))
    if not records or list(records[0].keys()) != CASE_COLUMNS:
        raise ValueError(f"{path}: expected the columns {', '.join(CASE_COLUMNS)}")
    for number, record in enumerate(records, 1):
        if None in record or None in record.values() \
                or not all(record[column] for column in ("launch", "source", "sink", "port")):
            raise ValueError(f"{path}: crossing {number} is incomplete")
        source = cells.setdefault(record["source"], {
            "type": "TRELLIS_FF", "parameters": {}, "port_directions": {"CLK": "input", "Q": "output"},
            "connections": {"CLK": [clock_bit(record["launch"])], "Q": [next(bits)]}})
        sink = cells.setdefault(record["sink"], {
            "type": record["sink_type"], "parameters": {}, "port_directions": {}, "connections": {}})
        clock_port = SINK_CLOCKS.get(record["sink_type"])
        if clock_port and record["capture"]:
            sink["port_directions"][clock_port] = "input"
            sink["connections"][clock_port] = [clock_bit(record["capture"])]
        sink["port_directions"][record["port"]] = "input"
        sink["connections"][record["port"]] = source["connections"]["Q"]
        try:
            arrivals[(record["sink"], record["port"])] = float(record["delay"])
        except ValueError:
            raise ValueError(f"{path}: crossing {number} has the delay '{record['delay']}'") from None
    design = {"modules": {"tsf_top": {"cells": cells, "netnames": netnames}}}
    return Netlist(design, path), arrivals


# ----------------------------------------------------------------------
# Routed delays
# ----------------------------------------------------------------------
def read_arrivals(path):
    """Worst arrival at every timing endpoint. The report labels the launch
    clock of a net's first endpoint only, so an endpoint reached from two
    clocks gets the larger of its arrivals, which bounds both."""
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise ValueError(f"{path}: no detailed_net_timings, nextpnr was run without --detailed-timing-report")
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            delay = max(float(value) for value in endpoint["delay"])
            arrivals[key] = max(arrivals.get(key, 0.0), delay)
    if not arrivals:
        raise ValueError(f"{path}: detailed_net_timings is empty")
    return arrivals


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def assign(crossings, table):
    problems = []
    keys = {(row["crossing"], row["signals"]): row for row in table}
    for key in ROW_CELLS:
        if not any(crossing == key[0] and signals.startswith(key[1]) for crossing, signals in keys):
            problems.append(f"cell pattern for '{key[0]} / {key[1]}' matches no table row")
    for row in table:
        entries = [entry for key, entry in ROW_CELLS.items()
                   if row["crossing"] == key[0] and row["signals"].startswith(key[1])]
        row["kind"] = entries[0][0] if entries else None
        row["patterns"] = [re.compile(pattern) for _, patterns in entries for pattern in patterns]
        row["found"] = []
        if not row["patterns"]:
            problems.append(f"table row '{row['crossing']} / {row['signals'][:30]}' (line {row['line']}) "
                            f"has no cell pattern")

    unlisted = []
    for crossing in crossings:
        pair = (crossing["launch"], crossing["capture"])
        names = [crossing["sink"]] + crossing["sources"]
        rows = [row for row in table if pair in row["pairs"]
                and any(pattern.search(name) for pattern in row["patterns"] for name in names)]
        if rows:
            rows[0]["found"].append(crossing)
        else:
            unlisted.append(crossing)
    return problems, unlisted


def summary_line(row, worst, verdict):
    return (f"{row['line']:>5}  {row['crossing'][:22]:<22} {row['signals'][:32]:<32} {len(row['found']):>5} "
            f"{'%.2f ns' % worst if worst is not None else '-':>11} "
            f"{'%.2f ns' % row['bound'] if row['bound'] is not None else 'none':>9}  {verdict}")


def report(crossings, arrivals, clocks_doc, out_dir, quiet=False, limit=40, cells=()):
    table = read_table(clocks_doc)
    crossings = [dict(crossing) for crossing in crossings]
    problems, unlisted = assign(crossings, table)

    listing = []
    summary = []
    ok = not problems
    summary.append(f"{'Line':>5}  {'Crossing':<22} {'Signals':<32} {'Sinks':>5} {'Routed max':>11} {'Bound':>9}  Verdict")
    for row in table:
        worst = None
        unreported = 0
        for crossing in row["found"]:
            delay = None if crossing.get("inside_ram") else arrivals.get((crossing["sink"], crossing["port"]))
            crossing["delay"] = delay
            if delay is None and not crossing.get("inside_ram"):
                unreported += 1
            elif delay is not None:
                worst = delay if worst is None else max(worst, delay)
            listing.append(f"{row['line']:>5}  {crossing['launch']:>10} -> {crossing['capture']:<10} "
                           f"{'in EBR' if crossing.get('inside_ram') else ('%.2f ns' % delay if delay is not None else 'no figure'):>9}  "
                           f"{crossing['sink']}.{crossing['port']}  <- {', '.join(crossing['sources'][:3])}"
                           f"{' (+%d)' % (len(crossing['sources']) - 3) if len(crossing['sources']) > 3 else ''}")
        if row["one_clock"]:
            named = [name for name in cells if any(pattern.search(name) for pattern in row["patterns"])]
            verdict = f"listed, one clock, {len(named)} cell{'' if len(named) == 1 else 's'}" if named \
                else "FAIL, no cell found"
        elif not row["found"]:
            verdict = "FAIL, no net found"
        elif row["bound"] is None and row["kind"] == BOUNDED:
            verdict = "FAIL, bounded row without a figure in ns"
        elif row["bound"] is None and not row["bound_text"].startswith("none"):
            verdict = "FAIL, bound without a figure in ns"
        elif row["bound"] is None:
            verdict = "synchronized, no bound"
        elif unreported:
            verdict = f"FAIL, {unreported} sinks without a routed delay"
        elif worst is None:
            verdict = "PASS, inside block RAM only"
        elif worst <= row["bound"]:
            verdict = "PASS"
        else:
            verdict = "FAIL, over the bound"
        ok = ok and not verdict.startswith("FAIL")
        summary.append(summary_line(row, worst, verdict))

    for problem in problems:
        summary.append(f"FAIL  {problem}")
    if unlisted:
        ok = False
        summary.append(f"FAIL  {len(unlisted)} crossing sinks match no table row:")
        for crossing in sorted(unlisted, key=lambda item: (item["launch"], item["capture"], item["sink"]))[:limit]:
            summary.append(f"      {crossing['launch']} -> {crossing['capture']}  {crossing['sink']}.{crossing['port']}"
                           f"  <- {', '.join(crossing['sources'][:2])}")
        if limit is not None and len(unlisted) > limit:
            summary.append(f"      ... {len(unlisted) - limit} more in crossings.txt")
        for crossing in unlisted:
            listing.append(f"  -    {crossing['launch']:>10} -> {crossing['capture']:<10} unlisted   "
                           f"{crossing['sink']}.{crossing['port']}  <- {', '.join(crossing['sources'][:3])}")
    summary.append(f"{'PASS' if ok else 'FAIL'}  {len(crossings)} crossing sinks in {len(table)} table rows")

    text = "\n".join(summary)
    if not quiet:
        print(text)
    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
        with open(os.path.join(out_dir, "crossing_report.txt"), "w") as handle:
            handle.write(text + "\n")
        with open(os.path.join(out_dir, "crossings.txt"), "w") as handle:
            handle.write("Row, launch and capture clock, routed arrival, sink and sources\n")
            handle.write("\n".join(listing) + "\n")
    return ok, text


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
# Copies of the clock plan and of the routed delays, each spoilt in one
# way, must make the report fail with a message or a row verdict that the
# unspoilt inputs do not give.
def self_test(crossings, arrivals, clocks_doc, folder, cells=()):
    os.makedirs(folder, exist_ok=True)
    with open(clocks_doc) as handle:
        text = handle.read()
    table = read_table(clocks_doc)
    lines = text.splitlines()
    header = max(index for index in range(min(row["line"] for row in table) - 1)
                 if re.match(r"^=+( +=+)+\s*$", lines[index]) and "Bound" in lines[index + 1])
    borders = [match.start() for match in re.finditer(r"=+", lines[header])]
    bound_start = lines[header + 1].index("Bound")
    bound_end = borders[borders.index(bound_start) + 1]

    def find(match):
        rows = [row for row in table if match in row["signals"]]
        if not rows:
            raise ValueError(f"{clocks_doc}: no crossing row with '{match}'")
        return rows[0]

    def row_end(row):
        following = [other["line"] for other in table if other["line"] > row["line"]]
        return min(following) if following else next(
            index + 1 for index in range(row["line"], len(lines)) if lines[index].startswith("===="))

    def without_row(match):
        row = find(match)
        return "\n".join(lines[:row["line"] - 1] + lines[row_end(row) - 1:]) + "\n"

    def with_bound(match, bound):
        row = find(match)
        line = lines[row["line"] - 1]
        spoilt = NS_FIGURE.sub(f"{bound} ns", line, count=1)
        if spoilt == line:
            raise ValueError(f"row '{match}' has no figure on its first line")
        return "\n".join(lines[:row["line"] - 1] + [spoilt] + lines[row["line"]:]) + "\n"

    def with_bound_text(match, bound_text):
        row = find(match)
        spoilt = list(lines)
        for index in range(row["line"] - 1, row_end(row) - 1):
            cell = bound_text if index == row["line"] - 1 else ""
            spoilt[index] = (spoilt[index].ljust(bound_start)[:bound_start] + cell.ljust(bound_end - bound_start)
                             + spoilt[index][bound_end:]).rstrip()
        return "\n".join(spoilt) + "\n"

    def with_extra_row():
        last = max(row["line"] for row in table)
        end = next(index + 1 for index in range(last, len(lines)) if lines[index].startswith("===="))
        width = len(lines[end - 1])
        extra = "core to local        phantom flag".ljust(width)
        return "\n".join(lines[:end - 1] + [extra] + lines[end - 1:]) + "\n"

    def with_delay(match, delay):
        rows = [dict(row) for row in table]
        assign([dict(crossing) for crossing in crossings], rows)
        row = next(row for row in rows if row["line"] == find(match)["line"])
        sinks = [(crossing["sink"], crossing["port"]) for crossing in row["found"] if not crossing.get("inside_ram")]
        if not sinks:
            raise ValueError(f"row '{match}' has no routed sink to spoil")
        spoilt = dict(arrivals)
        spoilt[sinks[0]] = delay
        return spoilt

    def says(message):
        return lambda summary: message in summary

    def row_says(match, verdict):
        number = find(match)["line"]
        return lambda summary: any(line.startswith(f"{number:>5}  ") and line.endswith(verdict)
                                   for line in summary.splitlines())

    _, baseline = report(crossings, arrivals, clocks_doc, None, quiet=True, limit=None, cells=cells)
    variants = [
        ("retrain row removed", without_row("retrain request"), arrivals, says("<- retrain_right")),
        ("presence row removed", without_row("presence count"), arrivals, says("<- clocks.presence.gray_q")),
        ("side probe bound 0.01 ns", with_bound("cycle toggle", 0.01), arrivals,
         row_says("cycle toggle", "FAIL, over the bound")),
        ("output buffer delay 40 ns", text, with_delay("output buffer entries", 40.0),
         row_says("output buffer entries", "FAIL, over the bound")),
        ("register row without its figure", with_bound_text("register requests", "data held until the acknowledge"),
         arrivals, row_says("register requests", "FAIL, bounded row without a figure in ns")),
        ("core reset rule without a figure", with_bound_text("core reset", "three core cycles"), arrivals,
         row_says("core reset", "FAIL, bound without a figure in ns")),
        ("row without a net", with_extra_row(), arrivals, says("phantom flag")),
    ]
    passed = failed = 0
    for label, spoilt, spoilt_arrivals, shows in variants:
        path = os.path.join(folder, label.replace(" ", "_") + ".rst")
        with open(path, "w") as handle:
            handle.write(spoilt)
        try:
            ok, summary = report(crossings, spoilt_arrivals, path, None, quiet=True, limit=None, cells=cells)
        except ValueError as error:
            ok, summary = False, str(error)
        new = shows(summary) and not shows(baseline)
        right = not ok and new
        print(f"{'PASS' if right else 'FAIL'}  self-test {label}: verdict {'PASS' if ok else 'FAIL'}"
              f"{'' if new else ', the spoilt input shows nothing new'}")
        passed += right
        failed += not right
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?", help="routed design written by nextpnr --write")
    parser.add_argument("timing", nargs="?", help="report written by nextpnr --report with --detailed-timing-report")
    parser.add_argument("--case", help="case file of crossings and delays, in place of a routed design")
    parser.add_argument("--clocks", default=os.path.join(ROOT, "doc", "clocks.rst"))
    parser.add_argument("--out", help="folder for crossing_report.txt and crossings.txt")
    parser.add_argument("--self-test", action="store_true", help="spoil copies of the clock plan and the routed delays, each must fail")
    args = parser.parse_args()
    if bool(args.case) == bool(args.routed and args.timing) or (args.case and (args.routed or args.timing)):
        parser.error("give either the routed design and its timing report or --case")
    try:
        if args.case:
            netlist, arrivals = read_case(args.case)
        else:
            netlist, arrivals = read_netlist(args.routed), read_arrivals(args.timing)
        crossings = netlist.crossings()
        if args.self_test:
            folder = os.path.join(args.out or os.path.join(ROOT, "build", "release"), "crossing_self_test")
            ok = self_test(crossings, arrivals, args.clocks, folder, list(netlist.cells))
        else:
            ok, _ = report(crossings, arrivals, args.clocks, args.out, cells=list(netlist.cells))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  crossing report: {error}")
        ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
