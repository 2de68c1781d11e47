#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pins.py  Pin table check against the Trellis database
# ----------------------------------------------------------------------

import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "pins" / "pins.csv"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

COLUMNS = [
    "port", "index", "direction", "io_standard", "pin", "pin_n", "bank",
    "pio", "pair", "function", "vccio", "side", "group", "frequency",
    "pullmode", "drive", "slewrate", "diffresistor", "opendrain",
]

# ----------------------------------------------------------------------
# Top-level interface of tsf_top
# ----------------------------------------------------------------------

# port: width (0 for a scalar), direction, standard, group
PORTS = {
    "lane_in":      (24, "in",    "LVDS",     "lane"),
    "fcmd_in":      (0,  "in",    "LVDS",     "fcmd"),
    "xclk_in":      (0,  "in",    "LVDS",     "xclk"),
    "trig_out":     (8,  "out",   "LVDS",     "trigger"),
    "ro_out":       (4,  "out",   "LVDS",     "readout"),
    "rgmii_rxc":    (0,  "in",    "LVCMOS33", "rgmii_rx"),
    "rgmii_rx_ctl": (0,  "in",    "LVCMOS33", "rgmii_rx"),
    "rgmii_rxd":    (4,  "in",    "LVCMOS33", "rgmii_rx"),
    "rgmii_txc":    (0,  "out",   "LVCMOS33", "rgmii_tx"),
    "rgmii_tx_ctl": (0,  "out",   "LVCMOS33", "rgmii_tx"),
    "rgmii_txd":    (4,  "out",   "LVCMOS33", "rgmii_tx"),
    "mdc":          (0,  "out",   "LVCMOS33", "phy_mgmt"),
    "mdio":         (0,  "inout", "LVCMOS33", "phy_mgmt"),
    "phy_resetn":   (0,  "out",   "LVCMOS33", "phy_mgmt"),
    "phy_intn":     (0,  "in",    "LVCMOS33", "phy_mgmt"),
    "osc_25m":      (0,  "in",    "LVCMOS33", "osc"),
    "flash_csn":    (0,  "out",   "LVCMOS33", "flash"),
    "flash_mosi":   (0,  "out",   "LVCMOS33", "flash"),
    "flash_miso":   (0,  "in",    "LVCMOS33", "flash"),
    "flash_wpn":    (0,  "out",   "LVCMOS33", "flash"),
    "flash_holdn":  (0,  "out",   "LVCMOS33", "flash"),
    "programn_out": (0,  "out",   "LVCMOS33", "control"),
    "geo_addr":     (5,  "in",    "LVCMOS33", "geo"),
    "led":          (4,  "out",   "LVCMOS33", "led"),
}
TOTAL_IO = 108
TOTAL_PAIRS = 38

# ----------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom",
             5: "bottom", 6: "left", 7: "left", 8: "bottom"}
STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}
LVDS_BANKS = {2, 3, 6, 7}
TOP_BANKS = {0, 1}
LANE_PORTS = {"lane_in", "fcmd_in", "trig_out", "ro_out"}

# Each lane bank needs its own ECLKSYNCB, so the plan keeps every lane
# of one side in a single bank.
EDGE_BANKS_PER_SIDE = 1

# port: side for indices below the split, side at or above it
SIDE_SPLIT = {
    "lane_in":  (12, "left", "right"),
    "trig_out": (4,  "left", "right"),
    "ro_out":   (2,  "left", "right"),
    "fcmd_in":  (0,  "right", "right"),
    "xclk_in":  (0,  "left", "left"),
}

# port: required database function
CLOCK_FUNCTION = {"xclk_in": "LLC_GPLL0T_IN", "osc_25m": "URC_GPLL1T_IN"}
CLOCK_CAPABLE = ("PCLKT", "GR_PCLK")
CLOCK_MHZ = {"xclk_in": "40", "osc_25m": "25", "rgmii_rxc": "125"}

# SPI configuration pins, matched on one token of the bank 8 function name
FLASH_FUNCTION = {
    "flash_csn":   "CSSPIN",
    "flash_mosi":  "MOSI",
    "flash_miso":  "MISO",
    "flash_wpn":   "D2",
    "flash_holdn": "D3",
}

PULLMODES = {"", "UP", "DOWN", "NONE", "KEEPER"}
DRIVES = {"", "4", "8", "12", "16"}
SLEWRATES = {"", "SLOW", "FAST"}
COMPLEMENT = {"A": "B", "C": "D"}


class CannotRun(Exception):
    pass


def bit_name(port, index):
    return f"{port}[{index}]" if index != "" else port


def site_name(row, col, pio, rows, cols):
    if col == 0:
        return f"PL{row}{pio}"
    if col == cols:
        return f"PR{row}{pio}"
    if row == 0:
        return f"PT{col}{pio}"
    if row == rows:
        return f"PB{col}{pio}"
    raise CannotRun(f"PIO R{row}C{col}{pio} is not on the device edge")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_table(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            header = reader.fieldnames
            rows = [(reader.line_num, row) for row in reader]
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise CannotRun(f"cannot read pin table {path}: {error}")

    if header is None:
        raise CannotRun(f"pin table {path} is empty")
    missing = [name for name in COLUMNS if name not in header]
    extra = [name for name in header if name not in COLUMNS]
    if missing or extra:
        raise CannotRun(f"pin table {path} columns differ from the format:"
                        f" missing {missing}, unknown {extra}")
    for line, row in rows:
        if None in row or any(value is None for value in row.values()):
            raise CannotRun(f"{path}:{line}: row has the wrong number of fields")
    if not rows:
        raise CannotRun(f"pin table {path} has no rows")
    return [(line, {key: value.strip() for key, value in row.items()})
            for line, row in rows]


def read_iodb(path, package):
    try:
        with open(path) as handle:
            database = json.load(handle)
        pins = database["packages"][package]
        metadata = database["pio_metadata"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read package {package} from {path}: {error!r}")

    pios = {}
    for entry in metadata:
        pios[(entry["row"], entry["col"], entry["pio"])] = entry
    rows = max(key[0] for key in pios)
    cols = max(key[1] for key in pios)

    result = {}
    for pin, place in pins.items():
        key = (place["row"], place["col"], place["pio"])
        if key not in pios:
            raise CannotRun(f"{path}: pin {pin} has no pio_metadata entry")
        result[pin] = {
            "row": key[0], "col": key[1], "pio": key[2],
            "bank": pios[key]["bank"],
            "function": pios[key].get("function", ""),
            "site": site_name(*key, rows, cols),
        }
    if not result:
        raise CannotRun(f"{path}: package {package} lists no pins")
    return result


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

def check(table, pins, table_name):
    faults = []
    used = {}
    bank_vccio = {}
    lane_banks = {"left": set(), "right": set()}
    bits = {}
    io_count = 0
    pair_count = 0

    for line, row in table:
        name = bit_name(row["port"], row["index"])
        lvds = row["io_standard"] == "LVDS"
        io_count += 2 if lvds else 1
        pair_count += 1 if lvds else 0

        def fault(text):
            faults.append(f"{table_name}:{line}: {name}: {text}")

        for other in (row["pin"], row["pin_n"]):
            if other and other in used:
                fault(f"pin {other} already used by {used[other]}")
            elif other:
                used[other] = name

        # interface
        port = row["port"]
        if port not in PORTS:
            fault("not a port of tsf_top")
            continue
        width, direction, standard, group = PORTS[port]
        if width == 0:
            if row["index"] != "":
                fault("scalar port must have an empty index")
                continue
            index = 0
        else:
            if not row["index"].isdigit() or int(row["index"]) >= width:
                fault(f"index must be 0 to {width - 1}")
                continue
            index = int(row["index"])
        if name in bits:
            fault(f"port bit repeats line {bits[name]}")
            continue
        bits[name] = line
        if row["direction"] != direction:
            fault(f"direction {row['direction']} in table, port is {direction}")
        if row["io_standard"] != standard:
            fault(f"standard {row['io_standard']} in table, port is {standard}")
        if row["group"] != group:
            fault(f"group {row['group']} in table, port belongs to {group}")

        # package pin
        pin = row["pin"]
        if pin not in pins:
            fault(f"pin {pin} is not a {PACKAGE} pin")
            continue
        place = pins[pin]
        bank = place["bank"]
        if row["bank"] != str(bank):
            fault(f"bank {row['bank']} in table, iodb has bank {bank} for {pin}")
        if row["pio"] != place["site"]:
            fault(f"pio {row['pio']} in table, iodb has {place['site']} for {pin}")
        if row["function"] != place["function"]:
            fault(f"function '{row['function']}' in table,"
                  f" iodb has '{place['function']}' for {pin}")
        if row["side"] != BANK_SIDE.get(bank):
            fault(f"side {row['side']} in table, bank {bank} is on the"
                  f" {BANK_SIDE.get(bank)} side")

        # differential pair
        if lvds:
            partner = pins.get(row["pin_n"])
            expected = COMPLEMENT.get(place["pio"])
            if expected is None:
                fault(f"LVDS P pin {pin} is PIO {place['pio']}, must be A or C")
            elif partner is None:
                fault(f"pin_n '{row['pin_n']}' is not a {PACKAGE} pin")
            else:
                if (partner["row"], partner["col"], partner["pio"]) != \
                        (place["row"], place["col"], expected):
                    fault(f"pin_n {row['pin_n']} is not the complement of {pin}")
            pair = f"{place['pio']}/{expected}" if expected else ""
            if row["pair"] != pair:
                fault(f"pair '{row['pair']}' in table, {pin} is on pair '{pair}'")
            if bank not in LVDS_BANKS:
                fault(f"LVDS in bank {bank}, allowed only in banks 2, 3, 6, 7")
            if row["direction"] == "out" and place["pio"] != "A":
                fault(f"LVDS output on a {pair} pair, true LVDS outputs"
                      " need an A/B pair")
        elif row["pin_n"] or row["pair"]:
            fault("pin_n and pair must be empty for a single-ended port")

        # supply
        vccio = row["vccio"]
        need = STANDARD_VCCIO.get(row["io_standard"])
        if need and vccio != need:
            fault(f"{row['io_standard']} needs VCCIO {need} V, table gives {vccio} V")
        if bank not in BANK_VCCIO:
            fault(f"bank {bank} has no VCCIO in the bank plan")
        elif vccio != BANK_VCCIO[bank]:
            fault(f"VCCIO {vccio} V in bank {bank}, plan is {BANK_VCCIO[bank]} V")
        bank_vccio.setdefault(bank, {}).setdefault(vccio, []).append(name)

        # placement rules
        if port in SIDE_SPLIT:
            split, low, high = SIDE_SPLIT[port]
            side = low if index < split else high
            if BANK_SIDE.get(bank) != side:
                fault(f"must be on the {side} side, bank {bank} is"
                      f" {BANK_SIDE.get(bank)}")
        if port in LANE_PORTS and BANK_SIDE.get(bank) in lane_banks:
            lane_banks[BANK_SIDE[bank]].add(bank)
        if port in CLOCK_FUNCTION and place["function"] != CLOCK_FUNCTION[port]:
            fault(f"must be on {CLOCK_FUNCTION[port]}, pin {pin} is"
                  f" '{place['function'] or 'plain I/O'}'")
        if port == "rgmii_rxc" and not place["function"].startswith(CLOCK_CAPABLE):
            fault(f"pin {pin} is not clock-capable (PCLKT or GR_PCLK)")
        if group in ("rgmii_rx", "rgmii_tx", "phy_mgmt", "osc", "control",
                     "geo", "led") and bank not in TOP_BANKS:
            fault(f"bank {bank}, must be in bank 0 or 1")
        if port in FLASH_FUNCTION:
            tokens = place["function"].split("/")
            if bank != 8 or FLASH_FUNCTION[port] not in tokens:
                fault(f"must be the bank 8 {FLASH_FUNCTION[port]} pin, pin {pin}"
                      f" is '{place['function']}' in bank {bank}")

        # attributes
        output = row["direction"] in ("out", "inout")
        if row["pullmode"] not in PULLMODES:
            fault(f"PULLMODE {row['pullmode']} unknown")
        if row["drive"] not in DRIVES:
            fault(f"DRIVE {row['drive']} unknown")
        if row["slewrate"] not in SLEWRATES:
            fault(f"SLEWRATE {row['slewrate']} unknown")
        if (row["drive"] or row["slewrate"] or row["opendrain"]) and \
                (lvds or not output):
            fault("DRIVE, SLEWRATE and OPENDRAIN apply to single-ended outputs only")
        if row["opendrain"] not in ("", "ON"):
            fault(f"OPENDRAIN {row['opendrain']} unknown")
        if lvds and row["direction"] == "in":
            if row["diffresistor"] != "100":
                fault("LVDS input needs DIFFRESISTOR 100")
        elif row["diffresistor"]:
            fault("DIFFRESISTOR applies to LVDS inputs only")
        if lvds and row["direction"] == "out" and row["pullmode"]:
            fault("PULLMODE does not apply to an LVDS output")
        if row["frequency"] != CLOCK_MHZ.get(port, ""):
            fault(f"frequency '{row['frequency']}' in table,"
                  f" plan has '{CLOCK_MHZ.get(port, '')}' MHz")
        if port == "geo_addr" and row["pullmode"] != "UP":
            fault("geographic address needs PULLMODE UP")

    # whole table
    for bank, supplies in sorted(bank_vccio.items()):
        if len(supplies) > 1:
            listing = ", ".join(f"{volts} V ({supplies[volts][0]})"
                                for volts in sorted(supplies))
            faults.append(f"{table_name}: bank {bank} has more than one VCCIO: {listing}")
    for port, (width, *_) in PORTS.items():
        for index in range(width) if width else [""]:
            if bit_name(port, index) not in bits:
                faults.append(f"{table_name}: {bit_name(port, index)}: missing from the table")
    for side, banks in lane_banks.items():
        if len(banks) > EDGE_BANKS_PER_SIDE:
            listing = ", ".join(str(bank) for bank in sorted(banks))
            faults.append(f"{table_name}: {side} lanes use banks {listing}, plan allows"
                          f" {EDGE_BANKS_PER_SIDE} edge-clock bank per side")
    if io_count != TOTAL_IO:
        faults.append(f"{table_name}: {io_count} I/O pins, plan has exactly {TOTAL_IO}")
    if pair_count != TOTAL_PAIRS:
        faults.append(f"{table_name}: {pair_count} LVDS pairs, plan has exactly {TOTAL_PAIRS}")

    return faults, io_count, pair_count, lane_banks


def main():
    parser = argparse.ArgumentParser(description="Check the pin table against iodb.json.")
    parser.add_argument("table", nargs="?", default=str(TABLE))
    parser.add_argument("--iodb", default=str(IODB))
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        pins = read_iodb(args.iodb, PACKAGE)
        faults, io_count, pair_count, lane_banks = check(table, pins, args.table)
    except CannotRun as error:
        print(f"ERROR: {error}", file=sys.stderr)
        print("check_pins: cannot run, FAIL", file=sys.stderr)
        return 2

    for text in faults:
        print(f"FAULT: {text}")
    if faults:
        print(f"check_pins: {len(faults)} fault{'s' if len(faults) > 1 else ''}, FAIL")
        return 1
    edge = ", ".join(f"{side} bank {'/'.join(str(b) for b in sorted(banks))}"
                     for side, banks in lane_banks.items())
    print(f"check_pins: {len(table)} rows, {io_count} I/O, {pair_count} LVDS pairs,"
          f" edge clocks in {edge}, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
