"""Fit the top's abstract to its L-shaped outline.

The abstract writer blocks each occupied layer over the die's bounding box, the notch included, and also blocks
Pad, on which the top draws nothing. The kit's technology LEF defines no OVERLAP layer, so SIZE must stay the
bounding box. We replace every obstruction that covers the whole box by the rectangles of the L, which leaves the
notch free on every layer for the CDR and the divider, and drop the Pad obstruction, so the chip's bumps can land
on the M9 pins.

    python3 flow/mlsd_top/lef_outline.py LEF DEF
"""

import re
import sys


def die_polygon(def_path):
    units = None
    with open(def_path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    sys.exit(f"{def_path}: DIEAREA before UNITS")
                return [(x / units, y / units) for x, y in points]
    sys.exit(f"{def_path}: no DIEAREA")


def l_rectangles(points):
    """The L as two rectangles: the full-width lower part and the column beside the notch above it."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        sys.exit(f"the die is not an L with its corner at the origin: {points}")
    width, height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    # The notch is the corner of the box that holds no vertex of its own.
    if (width, height) in points or (notch_x, notch_y) not in points:
        sys.exit(f"the notch is not at the upper right corner: {points}")
    return width, height, [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lef_path, def_path = sys.argv[1:]
    width, height, rectangles = l_rectangles(die_polygon(def_path))
    box = re.compile(r"^(\s*)RECT\s+0\s+0\s+" + re.escape(number(width)) + r"\s+" + re.escape(number(height)) + r"\s*;\s*$")

    with open(lef_path) as lef_file:
        lines = lef_file.read().split("\n")

    size = [line for line in lines if re.match(r"\s*SIZE\s", line)]
    if size != [f"  SIZE {number(width)} BY {number(height)} ;"]:
        sys.exit(f"{lef_path}: SIZE {size} does not match the die's box {width} x {height}")

    output = []
    in_obstructions = False
    layer = None
    replaced = 0
    dropped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstructions = True
        elif in_obstructions and stripped == "END":
            in_obstructions = False
        elif in_obstructions and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
            if layer == "Pad":
                dropped += 1
                continue
        elif in_obstructions and layer == "Pad":
            if not stripped.startswith("RECT"):
                sys.exit(f"{lef_path}: unexpected line in the Pad obstruction: {line}")
            continue
        elif in_obstructions and box.match(line):
            indent = box.match(line).group(1)
            for x0, y0, x1, y1 in rectangles:
                output.append(f"{indent}RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
            replaced += 1
            continue
        output.append(line)

    if not replaced:
        sys.exit(f"{lef_path}: no obstruction covers the die's box; the abstract is not the one expected")
    if any(box.match(line) for line in output):
        sys.exit(f"{lef_path}: a box obstruction is left")

    with open(lef_path, "w") as lef_file:
        lef_file.write("\n".join(output))
    print(f"{lef_path}: {replaced} layer obstructions fitted to the L ({len(rectangles)} rectangles each), "
          f"{dropped} Pad obstruction dropped")


if __name__ == "__main__":
    main()
