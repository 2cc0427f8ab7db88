"""A ring on a layout picture around the named cells, which are a few pixels wide at
the picture's scale. The picture must show exactly the box given by --area."""

import argparse
import re
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um, as the picture was drawn")
    parser.add_argument("--cells", required=True, help="names of the cells to mark")
    parser.add_argument("--radius", type=float, default=6.0, help="ring radius in um")
    arguments = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in arguments.area.split())
    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"FAIL mark-picture: no UNITS in {arguments.def_file}")
    dbu = float(units.group(1))
    centres = []
    for name in arguments.cells.split():
        match = re.search(rf"^\s*-\s+{re.escape(name)}\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not match:
            sys.exit(f"FAIL mark-picture: no cell {name} in {arguments.def_file}")
        # the cell's lower-left corner plus half a row, close enough at this scale
        centres.append((int(match.group(2)) / dbu + 0.5, int(match.group(3)) / dbu + 0.135))

    if not centres:
        sys.exit("FAIL mark-picture: no cell to mark")
    picture = lay.PixelBuffer.read_png(arguments.picture)
    width, height = picture.width(), picture.height()
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    if abs(scale_x - scale_y) > 0.02 * scale_x:
        sys.exit(f"FAIL mark-picture: a {width} x {height} picture does not show the area {arguments.area}")
    colour = 0xFFFF2020
    centre = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    for x, y in [centre]:
        px = (x - x0) * scale_x
        py = (y1 - y) * scale_y
        radius = arguments.radius * scale_x
        for i in range(int(px - radius - 4), int(px + radius + 5)):
            for j in range(int(py - radius - 4), int(py + radius + 5)):
                distance = ((i - px) ** 2 + (j - py) ** 2) ** 0.5
                if radius - 1.5 <= distance <= radius + 1.5 and 0 <= i < width and 0 <= j < height:
                    picture.set_pixel(i, j, colour)
    picture.write_png(arguments.out)
    print(f"mark-picture: {len(centres)} cells marked by one ring on {arguments.out}")


if __name__ == "__main__":
    main()
