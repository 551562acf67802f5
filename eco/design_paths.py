#!/usr/bin/env python3
"""A design description whose source, bench and model paths lie in a copy of the sources.

Sign-off reads every path of design.json from the project's root, so the copy's paths get the
copy's folder in front; the specification stays the project's own. The bench also runs from the
project's root, so each run is pointed at the copy's vectors.
"""

import json
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as file:
        design = json.load(file)

    def moved(path):
        return f"{folder}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    if "tb/vectors" in (bench.get("data") or []) or f"{folder}/tb/vectors" in bench["data"]:
        bench["plusargs"] = [f"{run} +vectors={folder}/tb/vectors" for run in bench["plusargs"]]
    design["model"] = moved(design["model"])
    for macro in design.get("macros") or []:
        if macro.get("model"):
            macro["model"] = moved(macro["model"])
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
