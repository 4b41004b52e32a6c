#!/usr/bin/env python3
"""Write the region-check cases with planted faults"""

import copy
import json
import sys
from pathlib import Path

source = Path(__file__).resolve().parent
work = Path(sys.argv[1])
good = json.loads((source / "good.json").read_text())
image = json.loads((source / "image.json").read_text())


def write(name, data):
    (work / f"{name}.json").write_text(json.dumps(data, indent=1, sort_keys=True))


# Release one flip-flop, counted as free
released = copy.deepcopy(good)
released["regions"]["left"]["cells"] = 5
released["instances"]["alpha"]["TRELLIS_FF"] = 1
released["free"] = {"alpha": {"TRELLIS_FF": 1}}
released["released"] = [["alpha.count_q", "left", "right", "beta.select_lut"]]
write("released", released)

# Lose a flip-flop without listing it
missing = copy.deepcopy(good)
missing["regions"]["left"]["cells"] = 5
missing["instances"]["alpha"]["TRELLIS_FF"] = 1
write("missing_cell", missing)

# Count a cell too many in a region
extra = copy.deepcopy(good)
extra["regions"]["right"]["cells"] = 11
write("extra_cell", extra)

# Name an instance that the netlist lacks
absent = copy.deepcopy(good)
absent["regions"]["right"]["instances"] = ["beta", "gamma"]
write("absent_unit", absent)

# Drop the free counts
old = copy.deepcopy(good)
del old["free"]
write("no_free", old)

# Name two flip-flops into a unit that does not have them
image["modules"]["top"]["cells"]["alpha.stray_a"] = {"type": "TRELLIS_FF"}
image["modules"]["top"]["cells"]["alpha.stray_b"] = {"type": "TRELLIS_FF"}
write("image_foreign", image)

for name in ("good", "image"):
    (work / f"{name}.json").write_text((source / f"{name}.json").read_text())
print(f"plant: wrote the cases into {work}")
