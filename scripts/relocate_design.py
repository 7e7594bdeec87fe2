"""Writes a design description whose sources lie in another folder, with every path
counted from the project's root."""
import json
import sys


def main():
    source, folder, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    prefix = folder.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + path for path in bench.get(key, [])]
    # The bench reads its cases from the copy.
    bench["plusargs"] = [f"{run} +cases={prefix}tests/cases" for run in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
