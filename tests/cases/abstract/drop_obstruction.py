"""Copy an abstract LEF of fte with the obstruction of one layer taken out."""

import re
import sys

source, layer, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if obstruction is None:
    sys.exit(f"{source}: no OBS section")
section, count = re.subn(rf"^    LAYER {layer} ;\n(?:     RECT .*\n)+", "", obstruction.group(0), flags=re.M)
if count != 1:
    sys.exit(f"{source}: {count} obstructions on {layer}, not one")
open(target, "w").write(text[:obstruction.start()] + section + text[obstruction.end():])
