"""Picture of an ECO's placement: the partitions, the units' regions, the released cells,
and the cells that the change added, with the spare cells apart, and optionally the wires
of the changed nets. Written as PPM and turned into PNG by ImageMagick."""
import argparse
import re
import subprocess
import sys

import numpy

BACKGROUND = (255, 255, 255)
PARTITION = (215, 215, 215)
REGION = (40, 150, 40)
RELEASED = (150, 150, 150)
ADDED = (220, 30, 30)
SPARE = (30, 60, 220)


def segments(line, units):
    """Wire segments of one line of a net's routing, as (x0, y0, x1, y1) in um."""
    found = []
    statement = re.search(r"(?:ROUTED|NEW) \S+ (.*)", line)
    if not statement:
        return found
    previous = None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.group(1).split(" RECT ")[0]):
        if previous is None:
            point = (int(x) / units, int(y) / units)
        else:
            point = (previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units)
        if previous is not None:
            found.append((*previous, *point))
        previous = point
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("added", help="names of the added cells, one a line")
    parser.add_argument("png")
    parser.add_argument("--block-size", nargs=2, type=float, required=True, help="partition width and height, um")
    parser.add_argument("--width", type=int, default=600, help="pixels across the die")
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um, to draw a part only")
    parser.add_argument("--nets", help="names of the changed nets, one a line, whose wires are drawn")
    args = parser.parse_args()
    with open(args.added) as handle:
        added = set(line.strip() for line in handle if line.strip())
    nets = set()
    if args.nets:
        with open(args.nets) as handle:
            nets = set(line.strip() for line in handle if line.strip())
    wires = []
    net = None
    components = []
    regions = []
    die = None
    units = 1000
    section = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "regions" and line.strip().startswith("- "):
                numbers = [int(n) / units for n in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for n in n]
                regions.append(numbers)
            elif section == "components" and line.strip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+).*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, cell, x, y = match.groups()
                    components.append((name.replace("\\", ""), cell, int(x) / units, int(y) / units))
            elif section == "nets" and nets:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                if net in nets:
                    wires.extend(segments(line, units))
    if die is None or not components:
        sys.exit(f"FAIL {args.def_file}: no die area or no placed component")
    x0, y0, x1, y1 = args.area if args.area else die
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.full((height, args.width, 3), BACKGROUND, dtype=numpy.uint8)

    def box(ax, ay, bx, by, colour, fill=True):
        left, right = int((ax - x0) * scale), int((bx - x0) * scale)
        top, bottom = height - int((by - y0) * scale), height - int((ay - y0) * scale)
        left, right = max(left, 0), min(right, args.width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        if left > right or top > bottom:
            return
        if fill:
            image[top:bottom + 1, left:right + 1] = colour
        else:
            image[top, left:right + 1] = colour
            image[bottom, left:right + 1] = colour
            image[top:bottom + 1, left] = colour
            image[top:bottom + 1, right] = colour

    mark = max(1, int(round(0.6 * scale)))
    for name, cell, x, y in components:
        if cell == "cpr_subcarrier":
            box(x, y, x + args.block_size[0], y + args.block_size[1], PARTITION)
    for name, cell, x, y in components:
        if name not in added and cell != "cpr_subcarrier" and not cell.startswith(("FILLER", "TAPCELL")):
            box(x, y, x + 0.3, y + 0.27, RELEASED)
    for numbers in regions:
        for index in range(0, len(numbers) - 3, 4):
            box(*numbers[index:index + 4], REGION, fill=False)
    for ax, ay, bx, by in wires:
        box(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by), ADDED)
    for name, cell, x, y in components:
        if name in added:
            colour = SPARE if name.startswith("spare_") else ADDED
            box(x, y, x + mark / scale, y + mark / scale, colour)
    ppm = args.png + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {args.width} {height} 255\n".encode())
        handle.write(image.tobytes())
    subprocess.run(["convert", ppm, "-colors", "16", "PNG8:" + args.png], check=True)


if __name__ == "__main__":
    main()
