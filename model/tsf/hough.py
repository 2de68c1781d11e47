# ----------------------------------------------------------------------
# hough.py  Hough vote banks, lists and peak finder
# ----------------------------------------------------------------------
from dataclasses import dataclass

from .geometry import BINS, ROWS
from .tables import OFFSET

BINS_PER_WORD = 6
WORDS         = (BINS + BINS_PER_WORD - 1) // BINS_PER_WORD
VOTE_CYCLES   = 16
VOTE_QUEUE    = 4
LIST_DEPTH    = 1
THRESHOLD     = 4
MAX_PEAKS     = 16
MASK_BITS     = 5


def popcount(value):
    return bin(value).count("1")


def vote_bins(phi, sl, row, offsets=OFFSET):
    """Bins covered by one segment in one row (those inside the plane)."""
    value = phi + 512 + offsets[sl][row]
    low = (value - 4) >> 3
    return [b for b in (low, low + 1) if 0 <= b < BINS]


def word_votes(bins):
    """Split covered bins into word votes: (word, [bins]) with the lower word first."""
    votes = []
    for b in bins:
        word = b // BINS_PER_WORD
        if votes and votes[-1][0] == word:
            votes[-1][1].append(b)
        else:
            votes.append((word, [b]))
    return votes


@dataclass
class Peak:
    row: int
    bin: int
    mask: int
    phi0: int
    kappa: int

    @property
    def count(self):
        return popcount(self.mask)

    def word(self):
        return (self.phi0 << 18) | (self.kappa << 10) | (self.mask << 5) | self.row


@dataclass
class VoteCounters:
    word_votes: int = 0
    performed: int = 0
    queue_full: int = 0
    window_end: int = 0
    list_full: int = 0


class Bank:
    """One EBR of one row: both plane buffers, valid flags, queue and lists."""

    __slots__ = ("words", "valid", "lists", "queue", "threshold")

    def __init__(self, threshold=THRESHOLD):
        self.threshold = threshold
        self.words = [[0] * WORDS, [0] * WORDS]
        self.valid = [[False] * WORDS, [False] * WORDS]
        self.lists = [[], []]
        self.queue = []

    def clear(self, buffer):
        self.valid[buffer] = [False] * WORDS
        self.lists[buffer] = []
        self.queue = []

    def offer(self, vote, counters):
        if len(self.queue) < VOTE_QUEUE:
            self.queue.append(vote)
        else:
            counters.queue_full += 1

    def perform(self, buffer, counters):
        if not self.queue:
            return
        word, bins, sl = self.queue.pop(0)
        counters.performed += 1
        content = self.words[buffer][word] if self.valid[buffer][word] else 0
        listed = self.lists[buffer]
        high = []
        for b in bins:
            shift = MASK_BITS * (b - BINS_PER_WORD * word)
            new = ((content >> shift) & 0x1F) | (1 << sl)
            content = (content & ~(0x1F << shift)) | (new << shift)
            if listed and listed[0][0] == b:
                listed[0][1] = new
            elif popcount(new) >= self.threshold:
                high.append((b, new))
        if high and len(listed) < LIST_DEPTH:
            listed.append(list(high.pop(0)))
        if high:
            counters.list_full += 1
        self.words[buffer][word] = content
        self.valid[buffer][word] = True


class HoughPlane:
    """Vote banks of every row, held across passes (buffer = pass number modulo 2)."""

    def __init__(self, rows=ROWS, offsets=OFFSET, threshold=THRESHOLD):
        self.rows = rows
        self.offsets = offsets
        self.banks = [[Bank(threshold), Bank(threshold)] for _ in range(rows)]

    def buffer_of(self, pass_number):
        return pass_number & 1

    def vote(self, pass_number, segments):
        """Run the 16-cycle vote window of one pass. Segments are (sl, phi) in bus order."""
        buffer = self.buffer_of(pass_number)
        counters = VoteCounters()
        for row_banks in self.banks:
            for bank in row_banks:
                bank.clear(buffer)

        schedule = [segments[2 * cycle:2 * cycle + 2] for cycle in range(VOTE_CYCLES)]
        for row, row_banks in enumerate(self.banks):
            for cycle in range(VOTE_CYCLES):
                for sl, phi in schedule[cycle]:
                    for word, bins in word_votes(vote_bins(phi, sl, row, self.offsets)):
                        counters.word_votes += 1
                        row_banks[word & 1].offer((word, bins, sl), counters)
                for bank in row_banks:
                    bank.perform(buffer, counters)
            for bank in row_banks:
                counters.window_end += len(bank.queue)
                bank.queue = []
        return counters

    def listed(self, pass_number):
        """Listed cells of a pass: {(row, bin): mask}."""
        buffer = self.buffer_of(pass_number)
        cells = {}
        for row, row_banks in enumerate(self.banks):
            for bank in row_banks:
                for b, mask in bank.lists[buffer]:
                    cells[(row, b)] = mask
        return cells

    def cell_mask(self, pass_number, row, b):
        buffer = self.buffer_of(pass_number)
        word = b // BINS_PER_WORD
        bank = self.banks[row][word & 1]
        if not bank.valid[buffer][word]:
            return 0
        return (bank.words[buffer][word] >> (MASK_BITS * (b - BINS_PER_WORD * word))) & 0x1F


# ----------------------------------------------------------------------
# Peaks
# ----------------------------------------------------------------------
def beats(cell_x, count_x, cell_y, count_y):
    if count_x != count_y:
        return count_x > count_y
    return cell_x < cell_y


def strength(peak):
    return (-peak.count, peak.row, peak.bin)


def find_peaks(listed):
    """Return (peaks by count, highest first, then row and bin, up to MAX_PEAKS, and the overflow count)."""
    counts = {cell: popcount(mask) for cell, mask in listed.items()}
    peaks = []
    for cell in sorted(listed):
        row, b = cell
        count = counts[cell]
        beaten = False
        for d_row in (-1, 0, 1):
            for d_bin in (-1, 0, 1):
                other = (row + d_row, b + d_bin)
                if other != cell and other in counts and beats(other, counts[other], cell, count):
                    beaten = True
        if not beaten:
            peaks.append(centroid(cell, listed[cell], counts))
    peaks.sort(key=strength)
    return peaks[:MAX_PEAKS], max(0, len(peaks) - MAX_PEAKS)


def centroid(cell, mask, counts):
    row, b = cell
    columns = [sum(counts.get((row + d_row, b + d_bin), 0) for d_row in (-1, 0, 1)) for d_bin in (-1, 0, 1)]
    lines = [sum(counts.get((row + d_row, b + d_bin), 0) for d_bin in (-1, 0, 1)) for d_row in (-1, 0, 1)]
    phi0 = 8 * b + 4 + (8 * (columns[2] - columns[0])) // sum(columns)
    kappa = 8 * row + 4 + (8 * (lines[2] - lines[0])) // sum(lines)
    return Peak(row, b, mask, phi0, min(max(kappa, 0), 255))
