#!/usr/bin/env python3
# ============================================================================
# damage_view.py  Copy of a timing view with one arc slowed
# ============================================================================

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path)
parser.add_argument("damaged", type=Path)
parser.add_argument("--library", default="matcher_ss.lib")
parser.add_argument("--pin", default="res_valid")
parser.add_argument("--shift", type=float, default=50.0)
arguments = parser.parse_args()

arguments.damaged.mkdir(parents=True, exist_ok=True)
for name in ("matcher_ss.lib", "matcher_ff.lib", "matcher.lef", "matcher_func.sdc"):
    shutil.copy(arguments.views / name, arguments.damaged / name)

text = (arguments.views / arguments.library).read_text()
start = text.index(f'pin("{arguments.pin}") {{')
end = text.index("\n    }\n", start)
block = text[start:end]


# Every delay table of the pin's clock-to-output arc
def shift_values(match):
    numbers = [float(value) + arguments.shift for value in match.group(1).split(",")]
    return 'values("' + ", ".join(f"{value:.5f}" for value in numbers) + '")'


def shift_table(match):
    return re.sub(r'values\("([^"]*)"\)', shift_values, match.group(0))


shifted, count = re.subn(r"cell_(rise|fall)\([^)]*\) \{[^}]*\}", shift_table, block)
if count == 0:
    raise SystemExit(f"damage_view: no delay table on {arguments.pin} in {arguments.library}")
(arguments.damaged / arguments.library).write_text(text[:start] + shifted + text[end:])
print(f"damage_view: {count} tables of {arguments.pin} shifted by {arguments.shift} ps "
      f"in {arguments.damaged / arguments.library}")
