#!/usr/bin/env python3
# Palette copy of a layout picture

import argparse
import struct
import zlib

import klayout.lay as lay
import numpy as np

LEVELS = 6


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="Rewrite a PNG with a palette of 216 colours")
    parser.add_argument("picture")
    args = parser.parse_args()

    # Read the picture as 32-bit ARGB words
    buffer = lay.PixelBuffer.read_png(args.picture)
    width, height = buffer.width(), buffer.height()
    words = np.array([buffer.pixel(x, y) for y in range(height) for x in range(width)], dtype=np.uint32)
    channels = [(words >> shift) & 0xFF for shift in (16, 8, 0)]

    # Round each channel to six levels, one palette entry for each mix
    steps = [np.rint(channel * (LEVELS - 1) / 255.0).astype(np.uint8) for channel in channels]
    indices = (steps[0] * LEVELS + steps[1]) * LEVELS + steps[2]
    palette = bytearray()
    for red in range(LEVELS):
        for green in range(LEVELS):
            for blue in range(LEVELS):
                palette += bytes(round(level * 255 / (LEVELS - 1)) for level in (red, green, blue))

    # Write rows without filters, each led by its filter byte
    rows = indices.reshape(height, width)
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(args.picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", bytes(palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"palette_png: {args.picture}, {width} x {height}, {len(np.unique(indices))} colours")


if __name__ == "__main__":
    main()
