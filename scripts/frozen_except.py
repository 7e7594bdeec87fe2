"""Writes the [frozen] exceptions of the ECO's sign-off configuration from the cells that
the ECO stage removed, or checks that a written file lists exactly those cells."""
import argparse
import sys

HEADER = """# Written by scripts/frozen_except.py from the cells that the ECO's edit stage removed
# (make lock-frozen). make lock-frozen-check fails where this list and the build differ.
"""


def render(removed):
    lines = [HEADER, "[frozen]"]
    lines.append('reason = "The ECO replaces the cones of the changed endpoints (the read data path for the two new '
                 'offsets, the transfer decode of the register slave and the estimator\'s clock gate enable), so '
                 'their released cells, port buffers and repair buffers among them, are removed."')
    lines.append("except = [")
    lines.extend(f'  "{name}",' for name in removed)
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("removed", help="cells removed by the edit stage, one a line")
    parser.add_argument("toml", help="the included sign-off file")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()
    with open(args.removed) as handle:
        removed = sorted(line.strip() for line in handle if line.strip())
    if not removed:
        sys.exit(f"FAIL {args.removed} lists no cell")
    text = render(removed)
    if args.check:
        try:
            with open(args.toml) as handle:
                written = handle.read()
        except OSError as error:
            sys.exit(f"FAIL {error}")
        if written != text:
            sys.exit(f"FAIL {args.toml} does not list the {len(removed)} cells that the build removed: "
                     "run make lock-frozen and commit it")
        print(f"PASS {args.toml} lists the {len(removed)} removed cells")
        return
    with open(args.toml, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
