# ============================================================================
# block_pin_inside.py
# Block LEF pin ctl_wready[0] moved 0.5 um into the core
# ============================================================================
# expect: ctl_wready\[0\] has no pin shape on the die edge

import re

pattern = r"(PIN ctl_wready\[0\]\n(?:.*\n)*?\s*RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)"
moved = lambda match: (match.group(1) + f"{float(match.group(2)) - 0.5:.3f}" + match.group(3)
                       + f"{float(match.group(4)) - 0.5:.3f}")
views["lef"], count = re.subn(pattern, moved, views["lef"], count=1)
if count != 1:
    raise SystemExit("block_pin_inside: PIN ctl_wready[0] was not found")
