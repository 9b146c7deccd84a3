import sys

from png import write_png

SCALE = 2.0
GAP = 12
BACKGROUND = (255, 255, 255)
NO_LAYER = (200, 200, 200)
OVERFLOW = (200, 0, 200)
OUTLINE = (0, 0, 0)
COLUMN = (0, 90, 200)


def fail(text):
    print(f"congestion_picture: FAIL {text}")
    sys.exit(1)


def read_map(path):
    die = None
    macros = []
    columns = []
    xs = ys = None
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            values = [float(value) for value in fields[1:]]
        except ValueError:
            fail(f"{path}:{number} does not parse")
        kind = fields[0] if fields else ""
        if kind == "die" and len(values) == 4:
            die = values
        elif kind == "macro" and len(values) == 4:
            macros.append(values)
        elif kind == "column" and len(values) == 2:
            columns.append(values)
        elif kind == "x":
            xs = values
        elif kind == "y":
            ys = values
        elif kind == "row":
            rows.append(values)
        else:
            fail(f"{path}:{number} does not parse")
    if die is None or xs is None or ys is None or len(rows) != len(ys) - 1:
        fail(f"{path} holds no die, no grid or {len(rows)} rows for {0 if ys is None else len(ys) - 1} gcell rows")
    if any(len(row) != len(xs) - 1 for row in rows):
        fail(f"{path} has a row of the wrong length")
    return die, macros, columns, xs, ys, rows


# white through yellow to red as the busiest free layer fills
def colour(ratio):
    if ratio < 0:
        return NO_LAYER
    if ratio > 1.0:
        return OVERFLOW
    if ratio < 0.5:
        return (255, 255, round(255 * (1 - 2 * ratio)))
    return (255, round(255 * (2 - 2 * ratio)), 0)


def draw(pixels, width, top, layout):
    die, macros, columns, xs, ys, rows = layout
    height = round((die[3] - die[1]) * SCALE)

    def to_x(value):
        return min(width - 1, max(0, int((value - die[0]) * SCALE)))

    def to_y(value):
        return min(height - 1, max(0, int((die[3] - value) * SCALE))) + top

    def fill(x0, y0, x1, y1, rgb):
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(rgb) * (x1 - x0)

    for j, row in enumerate(rows):
        y0, y1 = to_y(ys[j + 1]), to_y(ys[j])
        for i, ratio in enumerate(row):
            x0, x1 = to_x(xs[i]), to_x(xs[i + 1])
            fill(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), colour(ratio))

    for x0, y0, x1, y1 in macros:
        left, right, upper, lower = to_x(x0), to_x(x1), to_y(y1), to_y(y0)
        fill(left, upper, right + 1, upper + 1, OUTLINE)
        fill(left, lower, right + 1, lower + 1, OUTLINE)
        fill(left, upper, left + 1, lower + 1, OUTLINE)
        fill(right, upper, right + 1, lower + 1, OUTLINE)

    # the measured columns, as ticks above and below the die
    for x0, x1 in columns:
        fill(to_x(x0), max(0, top - GAP // 2), to_x(x1) + 1, top, COLUMN)
        fill(to_x(x0), top + height, to_x(x1) + 1, top + height + GAP // 2, COLUMN)
    return height


def main():
    if len(sys.argv) < 3:
        fail("usage: congestion_picture.py MAP [MAP ...] OUTPUT.png")
    layouts = [read_map(path) for path in sys.argv[1:-1]]
    width = round(max(die[2] - die[0] for die, *_ in layouts) * SCALE) + 1
    heights = [round((die[3] - die[1]) * SCALE) + 1 for die, *_ in layouts]
    height = sum(heights) + GAP * (len(layouts) + 1)
    pixels = bytearray(BACKGROUND * (width * height))
    top = GAP
    for layout, panel in zip(layouts, heights):
        draw(pixels, width, top, layout)
        top += panel + GAP
    write_png(sys.argv[-1], width, height, pixels)
    print(f"congestion_picture: {sys.argv[-1]} ({width} x {height} px, {len(layouts)} layouts, top to bottom as given)")


main()
