"""Heat-map pictures as PNG files, written with the standard library alone."""

import struct
import zlib


def png(path, grid, palette):
    """Writes a grid of values in [0, 1] (rows from the north) as an 8-bit RGB PNG, each cell 4 x 4 pixels."""
    scale = 4
    rows = []
    for row in grid:
        line = bytearray()
        for value in row:
            line += bytes(palette(value)) * scale
        rows.extend([b"\x00" + bytes(line)] * scale)
    width, height = len(grid[0]) * scale, len(grid) * scale

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))


def heat(value):
    """Blue (0) through green and yellow to red (1 and over); white for no data."""
    if value is None:
        return (255, 255, 255)
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (30, 60, 200)), (0.5, (40, 190, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]
