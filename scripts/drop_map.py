# Static drop map of one rail from sign-off's pin voltages: python3 scripts/drop_map.py NET.voltage.csv OUT.png
#
# Each pixel is a 1 um square and shows the largest drop of the pins in it, from blue (none) to red
# (the rail's worst). The rail's nominal voltage is taken as the highest pin voltage on VDD and as 0
# on VSS.
import csv
import struct
import sys
import zlib

import numpy

path, out = sys.argv[1], sys.argv[2]
rows = list(csv.DictReader(open(path)))
if not rows:
    sys.exit(f"no pin voltages in {path}")
x = numpy.array([float(row["X location"]) for row in rows])
y = numpy.array([float(row["Y location"]) for row in rows])
volts = numpy.array([float(row["Voltage"]) for row in rows])
ground = rows[0]["Terminal"].upper().startswith("VSS")
drop = volts if ground else volts.max() - volts

width = int(x.max()) + 1
height = int(y.max()) + 1
worst = numpy.zeros((height, width))
numpy.maximum.at(worst, (height - 1 - y.astype(int), x.astype(int)), drop)
scale = worst / drop.max()
pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
pixels[..., 0] = (255 * numpy.clip(2 * scale - 0.5, 0, 1)).astype(numpy.uint8)
pixels[..., 1] = (255 * (1 - numpy.abs(2 * scale - 1))).astype(numpy.uint8)
pixels[..., 2] = (255 * numpy.clip(1 - 2 * scale, 0, 1)).astype(numpy.uint8)
pixels = pixels.repeat(3, axis=0).repeat(3, axis=1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + line.tobytes() for line in pixels)
with open(out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{path}: worst drop {drop.max() * 1000:.2f} mV over {len(rows)} pins")
