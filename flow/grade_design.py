# ==============================================================================
# grade_design.py: design description of the 1 GHz grade
# ==============================================================================
# Usage: grade_design.py B0_DESIGN.json PERIOD_NS SDC OUT.json
# The grade has B0's function: its RTL and bench runs are B0's. The core clock
# takes the grade's period, in the bench too, and the flow its constraints.

import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: grade_design.py B0_DESIGN.json PERIOD_NS SDC OUT.json")
source, period, sdc, out = sys.argv[1:]
period = float(period)

design = json.load(open(source))
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1:
    sys.exit(f"grade_design.py: {source} has {len(core)} core_clk entries")
core[0]["period_ns"] = period
core[0]["target_ns"] = period
design["bench"]["plusargs"] = [f"{args} +period_ns={period:g}" for args in design["bench"]["plusargs"]]
design["flow"]["config"] = "flow/grade.mk"
design["flow"]["sdc"] = [sdc]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
