# ==============================================================================
# b0_design.py: design description of the B0 stepping
# ==============================================================================
# Usage: b0_design.py DESIGN.json B0_RTL_DIR OUT.json
# The RTL files, the bench's too, point at the patched copy, and every bench
# run takes the B0 shader engine, whose export bus has one more register stage.

import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: b0_design.py DESIGN.json B0_RTL_DIR OUT.json")
source, rtl, out = sys.argv[1:]


def patched(names):
    return [rtl + name[len("rtl"):] if name.startswith("rtl/") else name for name in names]


design = json.load(open(source))
design["files"] = patched(design["files"])
design["bench"]["files"] = patched(design["bench"]["files"])
design["bench"]["plusargs"] = [f"{args} +rev=b0" for args in design["bench"]["plusargs"]]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
