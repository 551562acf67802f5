"""Design file of release 2.2.1: design.json with the RTL, bench, vectors and model of the patched copy.
Usage: design.py DESIGN_JSON SOURCE_DIR > ECO_DESIGN_JSON"""

import json
import sys

design = json.load(open(sys.argv[1]))
source = sys.argv[2].rstrip("/")
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["model"] = f"{source}/{design['model']}"

# The bench reads tb/vectors from the root unless told otherwise, and the
# relock cases are parts of the stream, lpbk, align300 and reset runs, since
# the bench may have twelve runs at most
bench = design["bench"]
bench["files"] = [f"{source}/{path}" for path in bench["files"]]
bench["data"] = [f"{source}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{args} +vectors={source}/tb/vectors" for args in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
