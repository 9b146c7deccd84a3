import sys

from png import write_png

PALETTE = [
    (228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0),
    (166, 86, 40), (247, 129, 191), (23, 190, 207), (188, 189, 34), (110, 110, 110),
    (0, 90, 50), (120, 0, 160), (200, 150, 0), (0, 60, 140),
]
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)


def fail(text):
    print(f"placement_picture: FAIL {text}")
    sys.exit(1)


def read_dump(path):
    die = None
    boxes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number} does not parse: {line!r}")
        try:
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number} does not parse: {line!r}")
        if fields[0] == "die":
            die = box
        else:
            boxes.append((fields[0], box))
    if die is None or not boxes:
        fail(f"{path} holds no die or no instance")
    return die, boxes


def main():
    if len(sys.argv) != 4:
        fail("usage: placement_picture.py DUMP OUTPUT.png WIDTH")
    die, boxes = read_dump(sys.argv[1])
    width = int(sys.argv[3])
    scale = width / (die[2] - die[0])
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    # macros first, then cells coloured by their unit
    groups = sorted({group for group, _ in boxes if group != "macro"})
    colour = {group: PALETTE[index % len(PALETTE)] for index, group in enumerate(groups)}
    colour["macro"] = MACRO
    ordered = [item for item in boxes if item[0] == "macro"] + [item for item in boxes if item[0] != "macro"]
    for group, (x0, y0, x1, y1) in ordered:
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale)))
        red, green, blue = colour[group]
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes((red, green, blue)) * (right - left)

    write_png(sys.argv[2], width, height, pixels)
    for group in ["macro"] + groups:
        print(f"placement_picture: {group} #{colour[group][0]:02x}{colour[group][1]:02x}{colour[group][2]:02x}")
    print(f"placement_picture: {sys.argv[2]} ({width} x {height} px, {len(boxes)} instances)")


main()
