# ----------------------------------------------------------------------
# words.py  Line word, hit word and framing codecs
# ----------------------------------------------------------------------
IDLE_PAYLOAD = 0x2AA
FRAME_MARKER = (1, 1, 1, 1, 0)


def parity_of(value):
    return bin(value).count("1") & 1


def line_word(frame_bit, payload):
    body = (frame_bit << 12) | (payload & 0xFFF)
    return (body << 1) | parity_of(body)


def split_line_word(word):
    """Return (frame_bit, payload, parity_ok) of a 14-bit line word."""
    return (word >> 13) & 1, (word >> 1) & 0xFFF, parity_of(word & 0x3FFF) == 0


def frame_bit(window, crossing_in_window):
    if crossing_in_window < 5:
        return FRAME_MARKER[crossing_in_window]
    return (window >> (7 - crossing_in_window)) & 1


# ----------------------------------------------------------------------
# Hit word
# ----------------------------------------------------------------------
def hit_payload(age, fine, address):
    assert 0 <= age < 16 and fine in (0, 1) and 0 <= address < 64
    return (1 << 11) | (age << 7) | (fine << 6) | address


def split_hit_payload(payload):
    """Return None for a word without a hit, else (age, fine, address)."""
    if not (payload >> 11) & 1:
        return None
    return (payload >> 7) & 0xF, (payload >> 6) & 1, payload & 0x3F


# ----------------------------------------------------------------------
# Fast-command word
# ----------------------------------------------------------------------
def fcmd_payload(bc0=0, l1a=0, resync=0, train=0, tag=0):
    if not (bc0 or l1a or resync or train):
        return IDLE_PAYLOAD
    return (1 << 11) | (bc0 << 10) | (l1a << 9) | (resync << 8) | (train << 7) | (tag & 0x7F)


def split_fcmd_payload(payload):
    if not (payload >> 11) & 1:
        return dict(bc0=0, l1a=0, resync=0, train=0, tag=0)
    return dict(bc0=(payload >> 10) & 1, l1a=(payload >> 9) & 1, resync=(payload >> 8) & 1,
                train=(payload >> 7) & 1, tag=payload & 0x7F)
