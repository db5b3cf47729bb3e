# ============================================================================
# block_hold_missing.py
# Block TT Liberty without the hold arc of ctl_wvalid[0]
# ============================================================================
# expect: input ctl_wvalid\[0\] has no hold arc

import re

pattern = (r'(pin\("ctl_wvalid\[0\]"\) \{\n(?:(?!    pin\().*\n)*?)'
           r'      timing\(\) \{\n        related_pin : "clk";\n        timing_type : hold_rising;\n(?:.*\n)*?      \}\n')
views["TT"], count = re.subn(pattern, r"\1", views["TT"], count=1)
if count != 1:
    raise SystemExit("block_hold_missing: the hold arc of ctl_wvalid[0] was not found")
