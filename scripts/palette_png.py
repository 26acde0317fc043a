#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

FREQUENT = 8

parser = argparse.ArgumentParser(description="write a PPM picture as a palette PNG")
parser.add_argument("--key", help="colour key whose #rrggbb colours the palette must hold")
parser.add_argument("ppm")
parser.add_argument("png")
arguments = parser.parse_args()

data = open(arguments.ppm, "rb").read()
header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
if not header:
    sys.exit(f"palette_png: {arguments.ppm} is not an 8-bit binary PPM")
width, height = int(header[1]), int(header[2])
pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, header.end()).reshape(height, width, 3)
codes = (pixels[..., 0].astype(numpy.int32) << 16) | (pixels[..., 1].astype(numpy.int32) << 8) | pixels[..., 2]
colours, inverse, counts = numpy.unique(codes.ravel(), return_inverse=True, return_counts=True)

# The key's colours come first, so that a small unit keeps its colour, each with its shade at half brightness,
# in which thin wires and small cells are drawn over the black background. Eight of the most frequent colours
# follow, for the background, outlines and text.
palette = []
if arguments.key:
    for colour in re.findall(r"#([0-9a-fA-F]{6})\b", open(arguments.key).read()):
        value = int(colour, 16)
        palette += [value, (value >> 1) & 0x7F7F7F]
    palette = list(dict.fromkeys(palette))
size = min(len(palette) + FREQUENT, 256)
for colour in colours[numpy.argsort(counts, kind="stable")[::-1]]:
    if len(palette) >= size:
        break
    if int(colour) not in palette:
        palette.append(int(colour))
palette = numpy.array(palette, numpy.int32)


def channels(values):
    return numpy.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=-1)


# every colour of the picture is drawn in the nearest palette colour
distances = ((channels(colours)[:, None, :] - channels(palette)[None, :, :]) ** 2).sum(axis=2)
index = distances.argmin(axis=1).astype(numpy.uint8)[inverse].reshape(height, width)
rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), index], axis=1)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


with open(arguments.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", channels(palette).astype(numpy.uint8).tobytes()))
    png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    png.write(chunk(b"IEND", b""))
