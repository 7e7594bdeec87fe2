"""Digests of the partition's GDS and hand-off views, to show that a later change left them
as they were. The GDS is hashed with the dates of its library and cell records set to zero,
since the writer stamps the time of each run; every view is hashed as it is."""
import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)   # BGNLIB and BGNSTR: two dates of six shorts each


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(24) + record[28:]
        digest.update(record)
        position += length
        if kind == 0x0400:                 # ENDLIB
            break
    return digest.hexdigest()


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="the GDS (*.gds) and the views")
    parser.add_argument("--write", help="write the digests to this file")
    parser.add_argument("--against", help="compare with the digests in this file")
    args = parser.parse_args()
    lines = []
    try:
        for path in args.files:
            digest = gds_digest(path) if path.endswith(".gds") else file_digest(path)
            lines.append(f"{digest}  {path}")
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL partition digest: {error}")
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.against:
        try:
            with open(args.against) as handle:
                recorded = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            sys.exit(f"FAIL partition digest: {error}")
        differing = sorted(set(recorded) ^ set(lines))
        if differing:
            names = sorted({line.split()[1] for line in differing})
            sys.exit(f"FAIL partition GDS and views differ from the record: {' '.join(names)}")
        print(f"PASS partition GDS and {len(lines) - 1} views equal the record of release 1.0")


if __name__ == "__main__":
    main()
