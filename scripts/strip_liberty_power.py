#!/usr/bin/env python3
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def strip(text):
    out = []
    position = 0
    group = re.compile(r"\b(" + "|".join(POWER_GROUPS) + r")\s*\([^)]*\)\s*\{")
    while True:
        found = group.search(text, position)
        if not found:
            out.append(text[position:])
            break
        out.append(text[position:found.start()])
        depth = 1
        index = found.end()
        while depth:
            if index >= len(text):
                sys.exit(f"unbalanced braces after {found.group(1)}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        position = index
    result = "".join(out)
    for name in POWER_ATTRIBUTES:
        result = re.sub(r"^\s*" + name + r"\s*:[^;]*;\s*\n", "", result, flags=re.M)
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_liberty_power.py SOURCE.lib TARGET.lib")
    with open(sys.argv[1]) as source:
        text = source.read()
    stripped = strip(text)
    if re.search(r"\b(" + "|".join(POWER_GROUPS + POWER_ATTRIBUTES) + r")\b", stripped):
        sys.exit("power data left in " + sys.argv[2])
    if stripped.count("timing()") + stripped.count("timing ()") != text.count("timing()") + text.count("timing ()"):
        sys.exit("timing groups changed")
    with open(sys.argv[2], "w") as target:
        target.write(stripped)


if __name__ == "__main__":
    main()
