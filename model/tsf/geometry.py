# ----------------------------------------------------------------------
# geometry.py  Sector geometry, lanes and plane constants
# ----------------------------------------------------------------------
import math
from dataclasses import dataclass

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
ORBIT_CROSSINGS  = 3584
WINDOW_CROSSINGS = 8
ORBIT_WINDOWS    = ORBIT_CROSSINGS // WINDOW_CROSSINGS
QUEUE_RANGE      = 16
HOLD_CROSSINGS   = 16
MAX_DRIFT_HALF   = 16

# ----------------------------------------------------------------------
# Chamber
# ----------------------------------------------------------------------
FIELD_TESLA      = 1.0
LAYERS           = 5
LAYER_SPACING_MM = 10.0
LANES            = 24
FCMD_LANE        = 24


@dataclass(frozen=True)
class Superlayer:
    index: int
    radius_mm: float
    cells: int
    owned: int
    first_lane: int
    lanes: int
    wires_per_lane: int

    @property
    def duplicated(self):
        return (self.cells - self.owned) // 2

    @property
    def pitch_deg(self):
        return 15.0 / self.owned

    def layer_radius_mm(self, layer):
        return self.radius_mm + (layer - 2) * LAYER_SPACING_MM

    def wire_phi_deg(self, layer, cell):
        stagger = 0.5 if layer in (1, 3) else 0.0
        return (cell - (self.cells - 1) / 2 + stagger) * self.pitch_deg


SUPERLAYERS = (
    Superlayer(0, 250.0, 48, 30,  0, 4, 60),
    Superlayer(1, 350.0, 48, 30,  4, 4, 60),
    Superlayer(2, 450.0, 64, 40,  8, 5, 64),
    Superlayer(3, 550.0, 64, 40, 13, 5, 64),
    Superlayer(4, 650.0, 72, 48, 18, 6, 60),
)


def wire_to_lane(sl, layer, cell):
    geometry = SUPERLAYERS[sl]
    wire = layer * geometry.cells + cell
    return geometry.first_lane + wire // geometry.wires_per_lane, wire % geometry.wires_per_lane


def lane_to_wire(lane, address):
    """Return (sl, layer, cell), or None for an address the lane never carries."""
    for geometry in SUPERLAYERS:
        if geometry.first_lane <= lane < geometry.first_lane + geometry.lanes:
            if address >= geometry.wires_per_lane:
                return None
            wire = (lane - geometry.first_lane) * geometry.wires_per_lane + address
            return geometry.index, wire // geometry.cells, wire % geometry.cells
    raise ValueError(f"lane {lane} out of range")


def lane_superlayer(lane):
    for geometry in SUPERLAYERS:
        if geometry.first_lane <= lane < geometry.first_lane + geometry.lanes:
            return geometry.index
    raise ValueError(f"lane {lane} out of range")


# ----------------------------------------------------------------------
# Hough plane
# ----------------------------------------------------------------------
ROWS            = 32
BINS            = 128
BIN_DEG         = 15.0 / 96
FINE_PER_BIN    = 8
FINE_DEG        = BIN_DEG / FINE_PER_BIN
OWNED_FIRST_BIN = 16
OWNED_LAST_BIN  = 111
KAPPA_MAX       = 0.16


def row_kappa(row, rows=ROWS):
    return KAPPA_MAX * (2 * row - (rows - 1)) / rows


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)
