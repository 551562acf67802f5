"""Design file of the ECO trial: design.json with the RTL and bench taken from the patched copy.
Usage: design.py DESIGN_JSON SOURCE_DIR > TRIAL_DESIGN_JSON"""

import json
import sys

design = json.load(open(sys.argv[1]))
source = sys.argv[2].rstrip("/")
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
