"""Copy an abstract LEF of fte with scan_en taken out and pcs_tx_data[5] moved to the south edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

removed = re.subn(r"  PIN scan_en\n.*?  END scan_en\n", "", text, flags=re.S)
moved = re.subn(r"(  PIN pcs_tx_data\[5\]\n.*?RECT\s+\S+) \S+ (\S+) \S+ ;",
                lambda match: f"{match.group(1)} 0 {match.group(2)} 0.24 ;", removed[0], count=1, flags=re.S)
if removed[1] != 1 or moved[1] != 1:
    sys.exit(f"{source}: scan_en or pcs_tx_data[5] not found")
open(target, "w").write(moved[0])
