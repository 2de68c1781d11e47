# ----------------------------------------------------------------------
# tables.py  Vote offsets, fit tables and their SystemVerilog package
# ----------------------------------------------------------------------
import argparse
import functools
import itertools
import math
import os
import sys
from fractions import Fraction

from .geometry import (BIN_DEG, FINE_PER_BIN, LAYERS, ROWS, SUPERLAYERS, row_kappa,
                       round_half_away)

# ----------------------------------------------------------------------
# Hough vote offsets
# ----------------------------------------------------------------------
def offset_table(rows=ROWS):
    table = []
    for geometry in SUPERLAYERS:
        half_radius_m = geometry.radius_mm / 2000.0
        table.append(tuple(
            round_half_away(FINE_PER_BIN / BIN_DEG * math.degrees(math.asin(row_kappa(row, rows) * half_radius_m)))
            for row in range(rows)))
    return tuple(table)


OFFSET = offset_table()

# ----------------------------------------------------------------------
# Fit geometry
# ----------------------------------------------------------------------
# Hourglass cells per layer, as offsets from the finder cell, in scan order.
HOURGLASS = ((-1, 0, 1), (-1, 0), (0,), (-1, 0), (-1, 0, 1))

# Wire of an hourglass cell relative to the finder wire, in 1/64 cell.
WIRE_OFFSET = tuple(tuple((2 * offset + (layer & 1)) * 32 for offset in HOURGLASS[layer])
                    for layer in range(LAYERS))

T0_HYPOTHESES = tuple(range(18, -6, -2))
T0_ACCEPT     = (-2, 14)
MAX_DRIFT     = 15
X_LIMIT       = 40
RECIP_SHIFT   = 16


def slope_limit(geometry):
    """Largest covered slope in 1/64 cell per layer, plus one quarter, rounded up."""
    radius_m = geometry.layer_radius_mm(LAYERS - 1) / 1000.0
    half = 0.16 * radius_m / 2
    slope_rad_per_m = 0.16 / 2 / math.sqrt(1 - half * half)
    per_layer = math.degrees(slope_rad_per_m * 0.010) / geometry.pitch_deg * 64
    return math.ceil(per_layer * 1.25)


SLOPE_LIMIT = tuple(slope_limit(geometry) for geometry in SUPERLAYERS)


def _null_vectors(mask):
    """Small-integer basis of the residual checks of a straight line through the mask's layers."""
    positions = [layer - 2 for layer in mask]
    wanted = len(mask) - 2
    if len(mask) == 5:
        return ((1, -2, 1, 0, 0), (0, 1, -2, 1, 0), (0, 0, 1, -2, 1))
    found = []
    for vector in itertools.product(range(-4, 5), repeat=len(mask)):
        if not any(vector) or sum(vector) or sum(a * u for a, u in zip(vector, positions)):
            continue
        if vector[next(i for i, a in enumerate(vector) if a)] < 0:
            continue
        found.append(vector)
    found.sort(key=lambda vector: (sum(abs(a) for a in vector), [-a for a in vector]))
    basis = [found[0]]
    for vector in found[1:]:
        if len(basis) == wanted:
            break
        first = basis[0]
        if any(first[i] * vector[j] - first[j] * vector[i] for i in range(len(mask)) for j in range(len(mask))):
            basis.append(vector)
    full = []
    for vector in basis:
        spread = [0] * LAYERS
        for layer, a in zip(mask, vector):
            spread[layer] = a
        full.append(tuple(spread))
    return tuple(full)


def _line_intercept(mask):
    positions = [Fraction(layer - 2) for layer in mask]
    count = len(mask)
    mean = sum(positions) / count
    spread = sum((u - mean) ** 2 for u in positions)
    weights = [Fraction(1, count) - mean * (u - mean) / spread for u in positions]
    denominator = math.lcm(*[weight.denominator for weight in weights])
    numerators = [0] * LAYERS
    for layer, weight in zip(mask, weights):
        numerators[layer] = int(weight * denominator)
    return tuple(numerators), denominator


MASKS = tuple(mask for count in (5, 4, 3) for mask in itertools.combinations(range(LAYERS), count))


class FitMask:
    __slots__ = ("index", "layers", "bits", "checks", "limits", "x_weights", "x_denominator",
                 "reciprocal")

    def __init__(self, index, layers):
        self.index = index
        self.layers = layers
        self.bits = sum(1 << layer for layer in layers)
        self.checks = _null_vectors(layers)
        self.limits = tuple(sum(abs(a) for a in check) for check in self.checks)
        self.x_weights, self.x_denominator = _line_intercept(layers)
        self.reciprocal = round((4 << RECIP_SHIFT) / self.x_denominator)


FIT_MASKS = tuple(FitMask(index, layers) for index, layers in enumerate(MASKS))

# ----------------------------------------------------------------------
# Tuple fit tables
# ----------------------------------------------------------------------
# A strip is the half cell between two wire columns, 32/64 cell wide, so the
# strip of a layer fixes both its cell and its side. The tuples of a
# superlayer are the strips of every line with |X| <= X_LIMIT and a slope
# within SLOPE_LIMIT, on a 1/16 grid, in sorted order.
FIT_PRIORITY = ((1, 2, 3), (0, 1, 2), (2, 3, 4), (0, 1, 3), (1, 3, 4),
                (0, 2, 3), (1, 2, 4), (0, 1, 4), (0, 3, 4), (0, 2, 4))
FIT_SHIFT_B  = (2, 4, 8)
FIT_ROM_BITS = 11
FIT_TUPLES_TRIED = 2


def strip_wire(layer, strip):
    low = 32 * strip
    return low if (strip % 2 == 0) == (layer % 2 == 0) else low + 32


def strip_side(layer, strip):
    return (1 if strip % 2 == 0 else -1) * (1 if layer % 2 == 0 else -1)


def strip_tuples(slope):
    found = set()
    for intercept in range(-16 * X_LIMIT, 16 * X_LIMIT + 1):
        for step in range(-16 * slope, 16 * slope + 1):
            found.add(tuple((intercept + step * (layer - 2)) // 512 for layer in range(LAYERS)))
    return tuple(sorted(found))


def _hourglass_index(layer, wire):
    first = sum(len(HOURGLASS[other]) for other in range(layer))
    return first + WIRE_OFFSET[layer].index(wire) if wire in WIRE_OFFSET[layer] else None


def tuple_layers(strips):
    """Per layer (hourglass index or None, side, wire) of one strip tuple."""
    return tuple((_hourglass_index(layer, strip_wire(layer, strips[layer])), strip_side(layer, strips[layer]),
                  strip_wire(layer, strips[layer])) for layer in range(LAYERS))


def tuple_rom(tuples):
    """Per 11-bit hit pattern, the indices of its first FIT_TUPLES_TRIED tuples, -1 for none.

    Tuples are ranked by hit layers (at least three), then by fewest strip
    changes between layers, then by table order.
    """
    layers = [tuple_layers(strips) for strips in tuples]
    changes = [sum(1 for low, high in zip(strips, strips[1:]) if low != high) for strips in tuples]
    rom = []
    for pattern in range(1 << FIT_ROM_BITS):
        ranked = []
        for number, entry in enumerate(layers):
            hits = sum(1 for index, _, _ in entry if index is not None and pattern >> index & 1)
            if hits >= 3:
                ranked.append((-hits, changes[number], number))
        ranked.sort()
        chosen = [key[2] for key in ranked[:FIT_TUPLES_TRIED]]
        rom.append(tuple(chosen + [-1] * (FIT_TUPLES_TRIED - len(chosen))))
    return tuple(rom)


@functools.lru_cache(maxsize=None)
def fit_tuples(sl):
    return strip_tuples(SLOPE_LIMIT[sl])


@functools.lru_cache(maxsize=None)
def fit_tuple_rom(sl):
    return tuple_rom(fit_tuples(sl))

# Width of the edge zone per superlayer, fine units: the largest vote offset of the
# superlayer plus sixteen bins, so every vote within sixteen bins of a sector edge
# comes from a segment in the zone.
EDGE_ZONE = tuple(max(abs(value) for value in row) + 16 * FINE_PER_BIN for row in OFFSET)


# ----------------------------------------------------------------------
# SystemVerilog package
# ----------------------------------------------------------------------
def _sv_literal(width, value, signed):
    if signed:
        return f"{'-' if value < 0 else ''}{width}'sd{abs(value)}"
    return f"{width}'d{value}"


def _table_function(name, width, arguments, table, signed=True):
    """Constant function of a nested table, one case level per argument, zero by default."""
    kind = "logic signed" if signed else "logic"
    header = ", ".join(f"input int {argument}" for argument in arguments)
    lines = [f"  function automatic {kind} [{width - 1}:0] {name}({header});",
             f"    {kind} [{width - 1}:0] value;",
             "    value = '0;"]

    def nonzero(entry):
        return any(nonzero(item) for item in entry) if isinstance(entry, (tuple, list)) else entry != 0

    def level(values, depth, indent):
        lines.append(f"{indent}case ({arguments[depth]})")
        for index, entry in enumerate(values):
            if not nonzero(entry):
                continue
            if depth == len(arguments) - 1:
                lines.append(f"{indent}  {index}: value = {_sv_literal(width, entry, signed)};")
            else:
                lines.append(f"{indent}  {index}:")
                level(entry, depth + 1, indent + "    ")
        lines.extend([f"{indent}  default: value = '0;", f"{indent}endcase"])

    level(table, 0, "    ")
    lines += ["    return value;", "  endfunction"]
    return lines


def package_text():
    lines = [
        "// ----------------------------------------------------------------------",
        "// tsf_tables_pkg.sv  Generated vote offsets and fit tables",
        "// ----------------------------------------------------------------------",
        "// Generated by model/tsf/tables.py (python3 -m tsf.tables --write). Do not edit.",
        "package tsf_tables_pkg;",
        "",
        f"  localparam int ROWS        = {ROWS};",
        f"  localparam int FIT_MASKS   = {len(FIT_MASKS)};",
        f"  localparam int T0_FIRST    = {T0_HYPOTHESES[0]};",
        f"  localparam int T0_LAST     = {T0_HYPOTHESES[-1]};",
        f"  localparam int T0_STEP     = {T0_HYPOTHESES[1] - T0_HYPOTHESES[0]};",
        f"  localparam int T0_ACCEPT_LO = {T0_ACCEPT[0]};",
        f"  localparam int T0_ACCEPT_HI = {T0_ACCEPT[1]};",
        f"  localparam int MAX_DRIFT   = {MAX_DRIFT};",
        f"  localparam int X_LIMIT     = {X_LIMIT};",
        f"  localparam int RECIP_SHIFT = {RECIP_SHIFT};",
        "",
        "  // vote offset per superlayer and row, fine units",
    ]
    lines += _table_function("vote_offset", 10, ["sl", "row"], OFFSET)
    lines += ["", "  // edge zone per superlayer, fine units from the sector edge"]
    lines += _table_function("edge_zone", 9, ["sl"], EDGE_ZONE, signed=False)
    lines += ["", "  // residual checks: up to three per mask, coefficient per layer, limit"]
    checks = [[[mask.checks[number][layer] if number < len(mask.checks) else 0 for layer in range(LAYERS)]
               for mask in FIT_MASKS] for number in range(3)]
    limits = [[mask.limits[number] if number < len(mask.limits) else 0 for mask in FIT_MASKS]
              for number in range(3)]
    lines += _table_function("mask_check", 4, ["number", "mask", "layer"], checks)
    lines += _table_function("mask_check_limit", 5, ["number", "mask"], limits, signed=False)
    lines += _tuple_fit_lines()
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Tuple fit engine tables
# ----------------------------------------------------------------------
FIT_TUPLE_NONE = 63
PHI_SPAN       = 256


def phi_constants(sl):
    """(factor, offset, scale, shift) with PHI = ((factor U + offset) * scale) >> shift for every reachable U.

    The engine forms PHI with one multiplier instead of a division by 2 Nown,
    so the constants are searched and proved here on the whole range of U.
    """
    geometry = SUPERLAYERS[sl]
    reach = 128 * (geometry.cells - 1) + PHI_SPAN
    values = range(-reach, reach + 1)
    for factor in (2, 4, 8):
        for shift in range(8, 32):
            base = 3 << shift
            for scale in (base // (factor * geometry.owned), -(-base // (factor * geometry.owned))):
                if not 0 < scale < 1 << 17:
                    continue
                for offset in range(factor * geometry.owned):
                    if factor * reach + offset >= 1 << 17:
                        continue
                    if all(((factor * u + offset) * scale) >> shift == (6 * u + geometry.owned) // (2 * geometry.owned)
                           for u in values):
                        return factor, offset, scale, shift
    raise ValueError(f"no multiplier form of the phi division for superlayer {sl}")


def _case_function(name, result_width, argument, argument_width, entries, default):
    """Constant function of one argument as a case statement; entries map value to arguments."""
    lines = [f"  function automatic logic [{result_width - 1}:0] {name}(input logic [{argument_width - 1}:0] {argument});",
             f"    logic [{result_width - 1}:0] value;",
             f"    case ({argument})"]
    for value in sorted(entries):
        keys = [f"{argument_width}'d{key}" for key in sorted(entries[value])]
        rows = [keys[start:start + 8] for start in range(0, len(keys), 8)]
        for number, row in enumerate(rows):
            tail = f": value = {result_width}'h{value:0{(result_width + 3) // 4}x};" if number == len(rows) - 1 else ","
            lines.append("      " + ", ".join(row) + tail)
    lines += [f"      default: value = {result_width}'h{default:0{(result_width + 3) // 4}x};",
              "    endcase",
              "    return value;",
              "  endfunction"]
    return lines


def _int_function(name, arguments, cases):
    """Constant int function; cases is a list of (condition values, result)."""
    selector = arguments[0] if len(arguments) == 1 else "{" + ", ".join(arguments) + "}"
    header = ", ".join(f"input int {argument}" for argument in arguments)
    lines = [f"  function automatic int {name}({header});", f"    case ({selector})"]
    for key, result in cases:
        lines.append(f"      {key}: return {result};")
    lines += ["      default: return 0;", "    endcase", "  endfunction"]
    return lines


def tuple_word(sl, number):
    """Strips of one tuple, three bits two's complement per layer, layer 0 lowest."""
    return sum((strip & 7) << (3 * layer) for layer, strip in enumerate(fit_tuples(sl)[number]))


def _tuple_fit_lines():
    lines = ["", "  // ----------------------------------------------------------------------",
             "  // Tuple fit", "  // ----------------------------------------------------------------------",
             f"  localparam int FIT_TUPLE_NONE = {FIT_TUPLE_NONE};"]

    lines += ["", "  // tuple ROM per superlayer on the hit pattern, second tuple in bits 11:6"]
    for sl in range(len(SUPERLAYERS)):
        entries = {}
        for pattern, pair in enumerate(fit_tuple_rom(sl)):
            first, second = (FIT_TUPLE_NONE if number < 0 else number for number in pair)
            entries.setdefault(second << 6 | first, []).append(pattern)
        default = max(entries, key=lambda value: len(entries[value]))
        del entries[default]
        lines += _case_function(f"fit_tuple_rom_sl{sl}", 12, "pattern", FIT_ROM_BITS, entries, default)

    lines += ["", "  // strips of each tuple, three bits signed per layer, layer 0 in bits 2:0"]
    header = "  function automatic logic [14:0] fit_tuple_strips(input int sl, input logic [5:0] number);"
    lines += [header, "    logic [14:0] value;", "    value = '0;", "    case (sl)"]
    for sl in range(len(SUPERLAYERS)):
        lines += [f"      {sl}:", "        case (number)"]
        for number in range(len(fit_tuples(sl))):
            lines.append(f"          6'd{number}: value = 15'h{tuple_word(sl, number):04x};")
        lines += ["          default: value = '0;", "        endcase"]
    lines += ["      default: value = '0;", "    endcase", "    return value;", "  endfunction"]

    lines += ["", "  // fit masks in scan order: layers, intercept denominator, reciprocal, weights"]
    lines += _int_function("fit_mask_layers", ["mask"], [(mask.index, mask.bits) for mask in FIT_MASKS])
    lines += _int_function("fit_mask_length", ["mask"], [(mask.index, mask.x_denominator) for mask in FIT_MASKS])
    lines += _int_function("fit_mask_recip", ["mask"], [(mask.index, mask.reciprocal) for mask in FIT_MASKS])
    lines += _int_function("fit_mask_weight", ["mask", "layer"],
                           [(f"{{32'd{mask.index}, 32'd{layer}}}", mask.x_weights[layer])
                            for mask in FIT_MASKS for layer in range(LAYERS) if mask.x_weights[layer]])

    lines += ["", "  // three-layer checks: coefficients, limit, and the priority list of the collision time"]
    triples = [mask for mask in FIT_MASKS if len(mask.layers) == 3]
    lines += _int_function("fit_check_coefficient", ["mask", "layer"],
                           [(f"{{32'd{mask.index}, 32'd{layer}}}", mask.checks[0][layer])
                            for mask in triples for layer in range(LAYERS) if mask.checks[0][layer]])
    lines += _int_function("fit_check_limit", ["mask"], [(mask.index, mask.limits[0]) for mask in triples])
    by_layers = {mask.layers: mask.index for mask in FIT_MASKS}
    lines += _int_function("fit_priority_mask", ["rank"],
                           [(rank, by_layers[layers]) for rank, layers in enumerate(FIT_PRIORITY)])

    lines += ["", "  // slope limit and phi division per superlayer, PHI = ((factor U + offset) * scale) >>> shift"]
    lines += _int_function("fit_slope_limit", ["sl"], list(enumerate(SLOPE_LIMIT)))
    lines += _int_function("fit_phi_base", ["sl"],
                           [(sl, -128 * (geometry.cells - 1)) for sl, geometry in enumerate(SUPERLAYERS)])
    constants = [phi_constants(sl) for sl in range(len(SUPERLAYERS))]
    for number, name in enumerate(("factor", "offset", "scale", "shift")):
        lines += _int_function(f"fit_phi_{name}", ["sl"], [(sl, values[number]) for sl, values in enumerate(constants)])
    return lines


PACKAGE_PATH = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                            "rtl", "generated", "tsf_tables_pkg.sv")


def main(argv=None):
    parser = argparse.ArgumentParser(description="write or check the generated table package")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args(argv)
    text = package_text()
    if args.write:
        os.makedirs(os.path.dirname(PACKAGE_PATH), exist_ok=True)
        with open(PACKAGE_PATH, "w") as handle:
            handle.write(text)
        return 0
    if args.check:
        try:
            with open(PACKAGE_PATH) as handle:
                current = handle.read()
        except OSError as error:
            print(f"cannot read {PACKAGE_PATH}: {error}")
            return 1
        if current != text:
            print(f"{PACKAGE_PATH} differs from the generator output")
            return 1
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
