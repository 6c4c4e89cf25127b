#!/usr/bin/env python3
import re
import sys

# deliberate test bug: one cell of the routed DEF becomes a four-input NAND of the weakest drive, as an ECO
# stage that ignored the cell list would leave it
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
changed, count = re.subn(r"^(\s*-\s+\S+\s+)NAND2xp5_ASAP7_75t_R\b", r"\1NAND4xp25_ASAP7_75t_R", text,
                         count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"offlist_eco: no NAND2xp5_ASAP7_75t_R in {path}")
with open(path, "w") as handle:
    handle.write(changed)
print(f"offlist_eco: one NAND2xp5 of {path} is now NAND4xp25")
