#!/bin/bash
# Layout picture of a placed DEF, standard cells coloured by unit
set -eo pipefail
def=$(realpath "$1")
picture=$(realpath -m "${2:-$(dirname "$0")/../doc/layout.png}")
cd "$(dirname "$0")/.."
platform=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
export LAYOUT_DEF=$def
export PICTURE=$scratch/full.png
export LAYOUT_LEFS="$platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$scratch openroad -gui -no_init -no_splash -threads 1 -exit scripts/picture.tcl
test -s "$PICTURE"

# The viewer writes 24-bit colour with tens of thousands of blended shades, which makes the PNG
# several times larger than the README wants; the colours are snapped to a small palette.
python3 - "$PICTURE" "$picture" <<'EOF'
import struct
import sys
import zlib

import klayout.lay
import numpy

source, target = sys.argv[1:3]
image = klayout.lay.PixelBuffer.read_png(source)
width, height = image.width(), image.height()
pixels = numpy.frombuffer(image.to_bytes(), dtype=numpy.uint32)[-width * height:].reshape(height, width)
rgb = numpy.stack([(pixels >> 16) & 255, (pixels >> 8) & 255, pixels & 255], axis=-1).astype(numpy.int32)

# Unit colours and white at four brightnesses, and greys
bases = [(0, 255, 0), (128, 0, 128), (0, 255, 255), (255, 0, 255), (255, 0, 0), (0, 128, 0), (0, 0, 255),
         (255, 255, 0), (255, 255, 255)]
palette = [tuple(round(level * value) for value in base) for base in bases for level in (1.0, 0.75, 0.5, 0.3)]
palette += [(grey, grey, grey) for grey in range(0, 256, 16)]
colours = numpy.array(palette, dtype=numpy.int32)

index = numpy.empty((height, width), dtype=numpy.uint8)
for row in range(height):
    distance = ((rgb[row, :, None, :] - colours[None, :, :]) ** 2).sum(axis=-1)
    index[row] = distance.argmin(axis=-1)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

rows = b"".join(b"\x00" + index[row].tobytes() for row in range(height))
with open(target, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    output.write(chunk(b"PLTE", bytes(value for colour in palette for value in colour)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"{target}: {width} x {height}, {len(palette)} colours")
EOF
