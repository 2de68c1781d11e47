# ----------------------------------------------------------------------
# frames.py  Ethernet, ARP, IPv4 and UDP frames for the control bench
# ----------------------------------------------------------------------
import struct
import zlib

HOST_MAC  = bytes.fromhex("020000000001")
HOST_IP   = bytes([10, 0, 0, 1])
BROADCAST = b"\xff" * 6


def board_mac(sector):
    return bytes([0x02, 0x54, 0x53, 0x46, 0x00, sector])


def board_ip(sector):
    return bytes([10, 0, 0, 64 + sector])


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# ----------------------------------------------------------------------
# Frames sent to the board
# ----------------------------------------------------------------------
def ethernet(destination, ethertype, body, source=HOST_MAC, pad=True):
    frame = destination + source + struct.pack(">H", ethertype) + body
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + fcs(frame)


def ipv4_header(source, destination, payload_length, protocol=17, flags=0x4000, options=b"",
                version=4, broken_checksum=False):
    words = (20 + len(options)) // 4
    header = struct.pack(">BBHHHBB", (version << 4) | words, 0, 20 + len(options) + payload_length,
                         0x1234, flags, 64, protocol) + b"\0\0" + source + destination + options
    value = checksum(header) ^ (0x0101 if broken_checksum else 0)
    return header[:10] + struct.pack(">H", value) + header[12:]


def udp_datagram(source_ip, destination_ip, source_port, destination_port, payload,
                 zero_checksum=False, broken_checksum=False, length_delta=0):
    length = 8 + len(payload) + length_delta
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    if zero_checksum:
        return header + payload
    pseudo = source_ip + destination_ip + struct.pack(">BBH", 0, 17, length)
    value = checksum(pseudo + header + payload) or 0xFFFF
    value ^= 0x0400 if broken_checksum else 0
    return header[:6] + struct.pack(">H", value) + payload


def request_frame(sector, payload, port=40000, destination_port=50000, mac=None, ip=None, **options):
    """A request datagram; options change one header field for the error cases."""
    ip = ip if ip is not None else board_ip(sector)
    udp = udp_datagram(HOST_IP, ip, port, destination_port, payload,
                       zero_checksum=options.get("zero_checksum", False),
                       broken_checksum=options.get("broken_udp", False),
                       length_delta=options.get("length_delta", 0))
    header = ipv4_header(HOST_IP, ip, len(udp), protocol=options.get("protocol", 17),
                         flags=options.get("flags", 0x4000), options=options.get("ip_options", b""),
                         broken_checksum=options.get("broken_ip", False))
    return ethernet(mac if mac is not None else board_mac(sector), 0x0800, header + udp)


def arp_request(sector, target_ip=None):
    target_ip = target_ip if target_ip is not None else board_ip(sector)
    body = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + HOST_MAC + HOST_IP + bytes(6) + target_ip
    return ethernet(BROADCAST, 0x0806, body)


# ----------------------------------------------------------------------
# Frames from the board
# ----------------------------------------------------------------------
PREAMBLE = bytes.fromhex("55555555555555d5")


def check_frame(line_bytes, sector):
    """Return (kind, content, errors) of the bytes seen on the line.

    kind is 'udp' with the reply payload, 'arp' or 'other'.
    """
    errors = []
    if line_bytes[:8] != PREAMBLE:
        errors.append(f"preamble {line_bytes[:8].hex()}")
    frame = line_bytes[8:]
    if len(frame) < 64:
        errors.append(f"frame of {len(frame)} bytes")
        return "other", b"", errors
    body, trailer = frame[:-4], frame[-4:]
    if fcs(body) != trailer:
        errors.append("bad FCS")
    if body[0:6] != HOST_MAC:
        errors.append(f"destination {body[0:6].hex()}")
    if body[6:12] != board_mac(sector):
        errors.append(f"source {body[6:12].hex()}")
    ethertype = struct.unpack(">H", body[12:14])[0]
    if ethertype == 0x0806:
        expected = (struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + board_mac(sector) + board_ip(sector)
                    + HOST_MAC + HOST_IP)
        if body[14:42] != expected:
            errors.append(f"ARP body {body[14:42].hex()}")
        return "arp", body[14:42], errors
    if ethertype != 0x0800:
        errors.append(f"ethertype {ethertype:04x}")
        return "other", b"", errors
    header = body[14:34]
    if header[0] != 0x45 or struct.unpack(">H", header[2:4])[0] != 52:
        errors.append(f"IPv4 header {header.hex()}")
    if checksum(header) != 0:
        errors.append("bad IPv4 checksum")
    if header[9] != 17 or header[12:16] != board_ip(sector) or header[16:20] != HOST_IP:
        errors.append(f"IPv4 addresses {header.hex()}")
    udp = body[34:66]
    source_port, destination_port, length, value = struct.unpack(">HHHH", udp[:8])
    if source_port != 50000 or destination_port != 40000 or length != 32:
        errors.append(f"UDP header {udp[:8].hex()}")
    pseudo = header[12:20] + struct.pack(">BBH", 0, 17, length)
    if value == 0 or checksum(pseudo + udp) != 0:
        errors.append("bad UDP checksum")
    if len(body) != 66:
        errors.append(f"reply frame of {len(body)} bytes")
    return "udp", bytes(udp[8:32]), errors
