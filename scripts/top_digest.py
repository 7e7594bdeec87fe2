"""Digests of a released top, to show that a later change left it as it was: the placement
from the DEF, the netlist as it is, and the GDS either without the routing of the top cell
(release 1.1's top under a metal-only change) or without one partition's own cell (release
1.2's top under a new partition)."""
import argparse
import hashlib
import struct
import sys

from partition_digest import DATED_RECORDS, file_digest

# ROUTING LAYERS
# GDS layer numbers of the kit's routing metals and vias (KLayout technology of the ASAP7
# platform). Every datatype of these numbers is routing: drawing 0, label 2, net 3,
# blockage 4 and pin 251. V0 (18) lies inside the cells and is kept.
ROUTING_LAYERS = {
    "M1": 19, "V1": 21,
    "M2": 20, "V2": 25,
    "M3": 30, "V3": 35,
    "M4": 40, "V4": 45,
    "M5": 50, "V5": 55,
    "M6": 60, "V6": 65,
    "M7": 70, "V7": 75,
    "M8": 80, "V8": 85,
    "M9": 90, "V9": 95,
}
ROUTING_NUMBERS = set(ROUTING_LAYERS.values())

BGNSTR, STRNAME, ENDSTR, ENDLIB = 0x0502, 0x0606, 0x0700, 0x0400
ELEMENTS = (0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00)   # BOUNDARY to BOX
ENDEL, LAYER, SNAME = 0x1100, 0x0D02, 0x1206


# PLACEMENT
# Die area, rows, components and pins of the DEF, each statement with its white space
# collapsed. A component keeps its name, master, status, location and orientation, and
# drops attributes such as + SOURCE. Statements are sorted, since a writer may order them
# differently without moving anything.
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "BEGINEXT")


def placement_digest(path):
    statements = []
    counts = {}
    section = None
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                    counts[section] = [int(words[1]) if len(words) > 1 and words[1].isdigit() else None, 0]
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
                    statements.append(" ".join(words))
                continue
            if words[:2] == ["END", section] or words[0] == "ENDEXT" and section == "BEGINEXT":
                if pending:
                    raise ValueError(f"{path}: statement not closed in {section}: {' '.join(pending)[:80]}")
                section = None
                continue
            if section not in ("COMPONENTS", "PINS"):
                continue
            pending.extend(words)
            if pending[-1] != ";":
                continue
            counts[section][1] += 1
            statements.append(f"{section} {component(pending) if section == 'COMPONENTS' else ' '.join(pending)}")
            pending = []
    if section is not None:
        raise ValueError(f"{path}: {section} has no END")
    kinds = {statement.split()[0] for statement in statements}
    missing = {"DIEAREA", "ROW", "COMPONENTS", "PINS"} - kinds
    if missing:
        raise ValueError(f"{path}: no {' '.join(sorted(missing))}")
    for section in ("COMPONENTS", "PINS"):
        declared, found = counts[section]
        if declared != found:
            raise ValueError(f"{path}: {section} declares {declared} and holds {found}")
    digest = hashlib.sha256()
    for statement in sorted(statements):
        digest.update(statement.encode() + b"\n")
    return digest.hexdigest()


def component(words):
    if words[0] != "-" or len(words) < 4:
        raise ValueError(f"component statement not understood: {' '.join(words)[:80]}")
    for index, word in enumerate(words):
        if word == "UNPLACED":
            return f"{words[1]} {words[2]} UNPLACED"
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                break
            x, y, orientation = words[index + 2], words[index + 3], words[index + 5]
            return f"{words[1]} {words[2]} {word} {x} {y} {orientation}"
    raise ValueError(f"component without a placement: {' '.join(words)[:80]}")


# GDS BASE LAYERS
# Every structure that the top cell reaches, with its elements and dates zeroed. The top
# cell (the one structure that no other references) first loses its elements on the
# routing layers and its references to via structures. A via structure has no references
# and every element on a routing layer, which is how the DEF reader writes the router's
# vias. The partition uses the same via structures, so they stay in the digest while it
# reaches them. Elements are sorted within each structure and structures by name, because
# the writer's order follows its own cell numbering, which a new via can shift.
def read_structures(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = []
    structures = {}
    elements = None
    name = None
    start = None
    layer = None
    reference = None
    position = 0
    unpack = struct.unpack_from
    while True:
        if position + 4 > len(data):
            raise ValueError(f"{path}: no ENDLIB, record cut short at byte {position}")
        length, kind = unpack(">HH", data, position)
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in ELEMENTS:
            start = position
            layer = None
            reference = None
        elif kind == ENDEL:
            if start is None or elements is None:
                raise ValueError(f"{path}: ENDEL outside an element at byte {position}")
            elements.append((data[start:position + length], layer, reference))
            start = None
        elif start is not None:
            if kind == LAYER:
                layer = unpack(">H", data, position + 4)[0]
            elif kind == SNAME:
                reference = data[position + 4:position + length].rstrip(b"\0")
        elif kind == BGNSTR:
            elements = []
        elif kind == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0")
            if name in structures:
                raise ValueError(f"{path}: structure {name.decode()} defined twice")
        elif kind == ENDSTR:
            structures[name] = elements
            elements = None
        elif kind == ENDLIB:
            break
        elif elements is None:
            record = data[position:position + length]
            if kind in DATED_RECORDS:
                record = record[:4] + bytes(24) + record[28:]
            header.append(record)
        position += length
    return header, structures


def base_layer_digest(path):
    header, structures = read_structures(path)
    referenced = {reference for elements in structures.values() for _, _, reference in elements if reference}
    tops = [name for name in structures if name not in referenced]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top structures")
    top = tops[0]
    vias = {name for name, elements in structures.items()
            if name != top and elements and all(reference is None and layer in ROUTING_NUMBERS
                                                for _, layer, reference in elements)}

    cut = [element for element, layer, reference in structures[top]
           if layer not in ROUTING_NUMBERS and reference not in vias]
    if not cut:
        raise ValueError(f"{path}: nothing left in the top {top.decode()}")
    reached = {top}
    queue = [reference for element, layer, reference in structures[top] if reference and reference not in vias]
    while queue:
        name = queue.pop()
        if name in reached or name not in structures:
            continue
        reached.add(name)
        queue.extend(reference for _, _, reference in structures[name] if reference)

    digest = hashlib.sha256()
    for record in header:
        digest.update(record)
    for name in sorted(reached):
        digest.update(b"STRUCTURE " + name + b"\n")
        kept = cut if name == top else [element for element, _, _ in structures[name]]
        for element in sorted(kept):
            digest.update(element)
    return digest.hexdigest()


# GDS WITHOUT A PARTITION
# Every structure that the top cell reaches without passing through the partition's cell,
# each with all of its elements, and the dates zeroed. The top cell keeps its routing and its
# references to the partition, so the partition's name and every placement of it count.
# A structure that the partition shares with the rest, such as a cell or a via of the kit,
# stays in. What only the partition reaches is left out, since a new partition brings its
# own. The merge adds the partition's copy of a shared kit cell to the top's, which repeats
# its shapes, so a structure's elements are taken as a set: a new partition that uses other
# kit cells repeats other shapes but draws nothing new.
def without_cell_digest(path, cell):
    header, structures = read_structures(path)
    referenced = {reference for elements in structures.values() for _, _, reference in elements if reference}
    tops = [name for name in structures if name not in referenced]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top structures")
    top = tops[0]
    if cell not in structures:
        raise ValueError(f"{path}: no structure {cell.decode()}")
    placements = sum(1 for _, _, reference in structures[top] if reference == cell)
    if not placements:
        raise ValueError(f"{path}: the top {top.decode()} does not place {cell.decode()}")

    reached = set()
    queue = [top]
    while queue:
        name = queue.pop()
        if name in reached or name == cell or name not in structures:
            continue
        reached.add(name)
        queue.extend(reference for _, _, reference in structures[name] if reference)

    digest = hashlib.sha256()
    for record in header:
        digest.update(record)
    for name in sorted(reached):
        digest.update(b"STRUCTURE " + name + b"\n")
        for element in sorted({element for element, _, _ in structures[name]}):
            digest.update(element)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="the DEF (*.def), the GDS (*.gds) and the netlist")
    parser.add_argument("--write", help="write the digests to this file")
    parser.add_argument("--against", help="compare with the digests in this file")
    parser.add_argument("--without-cell", help="hash the whole GDS but this partition's own cell")
    parser.add_argument("--release", default="1.1", help="release of the record, for the verdict")
    args = parser.parse_args()
    gds_part = f"GDS without {args.without_cell}" if args.without_cell else "GDS base layers"
    lines = []
    try:
        for path in args.files:
            if path.endswith(".def"):
                digest = placement_digest(path)
            elif path.endswith(".gds") and args.without_cell:
                digest = without_cell_digest(path, args.without_cell.encode())
            elif path.endswith(".gds"):
                digest = base_layer_digest(path)
            else:
                digest = file_digest(path)
            lines.append(f"{digest}  {path}")
    except (OSError, ValueError, IndexError, struct.error) as error:
        sys.exit(f"FAIL top digest: {error}")
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.against:
        try:
            with open(args.against) as handle:
                recorded = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            sys.exit(f"FAIL top digest: {error}")
        differing = sorted(set(recorded) ^ set(lines))
        if differing:
            names = sorted({line.split()[1] for line in differing})
            sys.exit(f"FAIL top placement, netlist or {gds_part} differ from the record: {' '.join(names)}")
        print(f"PASS top placement, netlist and {gds_part} equal the record of release {args.release}")


if __name__ == "__main__":
    main()
