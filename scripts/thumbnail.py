import sys

import klayout.lay as lay

# Usage: $PYTHON_EXE scripts/thumbnail.py IN.png OUT.png FACTOR
# Shrinks a layout picture by an integer factor, averaging each square of pixels.
source = lay.PixelBuffer.read_png(sys.argv[1])
factor = int(sys.argv[3])
width = source.width() // factor
height = source.height() // factor
result = lay.PixelBuffer(width, height)

for y in range(height):
    for x in range(width):
        red = green = blue = 0
        for dy in range(factor):
            for dx in range(factor):
                pixel = source.pixel(x * factor + dx, y * factor + dy)
                red += (pixel >> 16) & 0xFF
                green += (pixel >> 8) & 0xFF
                blue += pixel & 0xFF
        count = factor * factor
        result.set_pixel(x, y, 0xFF000000 | (red // count) << 16 | (green // count) << 8 | (blue // count))

result.write_png(sys.argv[2])
