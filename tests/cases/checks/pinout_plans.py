#!/usr/bin/env python3
# Bad pad plans for the pin list

import json
import pathlib
import sys

here = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent.parent.parent / "flow"))

import pad_plan  # noqa: E402

# Swap two link pads and add a row that no pad carries
plan = {"north": list(pad_plan.NORTH), "east": list(pad_plan.EAST), "south": list(pad_plan.SOUTH),
        "west": list(pad_plan.WEST)}
plan["north"][3], plan["north"][4] = plan["north"][4], plan["north"][3]
plan["west"].append("spare_in")
(here / "pinout_bad_plan.json").write_text(json.dumps(plan, indent=1) + "\n")
print(f"pinout plans: wrote {here / 'pinout_bad_plan.json'}")
