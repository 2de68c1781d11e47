# ----------------------------------------------------------------------
# merge.py  Duplicate removal, ownership and sort by pT
# ----------------------------------------------------------------------
from dataclasses import dataclass, field

from .geometry import FINE_PER_BIN, OWNED_FIRST_BIN, OWNED_LAST_BIN

DUPLICATE_PHI   = 16
DUPLICATE_KAPPA = 24
RIDGE_SPAN      = 48
RIDGE_WIDTH     = 16
PHI0_CORRECTION  = 9
KAPPA_CORRECTION = 11
OWNED_LOW       = FINE_PER_BIN * OWNED_FIRST_BIN
OWNED_HIGH      = FINE_PER_BIN * (OWNED_LAST_BIN + 1)
MAX_CANDIDATES  = 16
KAPPA_ZERO      = 128
LIST_ENTRIES    = 16


@dataclass(frozen=True)
class Candidate:
    phi0: int
    kappa: int
    mask: int
    row: int
    centroid_phi0: int

    def word(self):
        """24-bit candidate word: [23:14] PHI0, [13:6] KAPPA, [5:1] MASK, [0] V."""
        return (self.phi0 << 14) | (self.kappa << 6) | (self.mask << 1) | 1


@dataclass
class MergeResult:
    first: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    duplicates: int = 0
    repeats: int = 0
    not_owned: int = 0
    overflow: int = 0


def same_track(peak, other):
    """Other (kept earlier) covers peak: a duplicate, or a ghost on its ridge."""
    d_phi = peak.phi0 - other.phi0
    d_kappa = peak.kappa - other.kappa
    if abs(d_phi) <= DUPLICATE_PHI and abs(d_kappa) <= DUPLICATE_KAPPA:
        return True
    return other.count >= peak.count and abs(d_kappa) <= RIDGE_SPAN and abs(d_phi - d_kappa) <= RIDGE_WIDTH


def corrected(peak):
    phi0 = min(max(peak.phi0 + PHI0_CORRECTION, 0), 1023)
    kappa = min(max(peak.kappa + KAPPA_CORRECTION, 0), 255)
    return Candidate(phi0, kappa, peak.mask, peak.row, peak.phi0)


def strength_order(peak):
    return (-peak.count, peak.row, peak.bin)


def pt_order(candidate):
    return (abs(candidate.kappa - KAPPA_ZERO), candidate.phi0, candidate.kappa)


def owned(phi0):
    return OWNED_LOW <= phi0 < OWNED_HIGH


class Merger:
    """Keeps the previous pass's tracks with their places in its stream."""

    def __init__(self):
        self.previous = []

    def clear(self):
        self.previous = []

    def step(self, peaks):
        result = MergeResult()
        kept = []
        tracks = []

        # Peak n shares its list entry with the previous pass's peak 15 - n,
        # so a track of that pass from peak m is seen only while m + n < 16.
        for index, peak in enumerate(sorted(peaks, key=strength_order)):
            if any(same_track(peak, other) for other in kept):
                result.duplicates += 1
                continue
            kept.append(peak)
            tracks.append((index, peak))
            seen = [other for place, other in self.previous if place + index < LIST_ENTRIES]
            if any(same_track(peak, other) for other in seen):
                result.repeats += 1
            else:
                result.first.append(corrected(peak))
        self.previous = tracks

        # ownership once, at the first appearance
        owned_peaks = []
        for candidate in result.first:
            if owned(candidate.centroid_phi0):
                owned_peaks.append(candidate)
            else:
                result.not_owned += 1

        owned_peaks.sort(key=pt_order)
        result.candidates = owned_peaks[:MAX_CANDIDATES]
        result.overflow = max(0, len(owned_peaks) - MAX_CANDIDATES)
        return result
