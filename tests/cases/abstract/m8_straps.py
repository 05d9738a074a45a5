"""Copy an abstract LEF of fte with its M8 supply straps kept only in windows of y, or laid anew at one pitch."""

import re
import sys

source, target, mode, values = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
supplies = ("VDD", "VSS")


def rects(body):
    return [tuple(float(value) for value in match.groups())
            for match in re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]


def m8_group(body):
    return re.search(r"^(\s*)LAYER M8 ;\n((?:\s*RECT .*\n)+)", body, re.M)


# PINS
pins = {}
for name in supplies:
    pin = re.search(rf"^  PIN {name}\n.*?^  END {name}\n", text, re.M | re.S)
    group = m8_group(pin.group(0)) if pin else None
    if group is None:
        sys.exit(f"{source}: no M8 shape of {name}")
    pins[name] = (pin, group, rects(group.group(2)))

if mode == "keep":
    windows = [tuple(float(value) for value in window.split(":")) for window in values]

    def kept(box):
        return any(low <= box[1] and box[3] <= high for low, high in windows)

    straps = {name: [box for box in shapes if kept(box)] for name, (_, _, shapes) in pins.items()}
elif mode == "pitch":
    step, first, width = (float(value) for value in values)
    left, _, right, _ = sorted(box for _, _, shapes in pins.values() for box in shapes)[0]
    height = float(re.search(r"^  SIZE \S+ BY (\S+) ;", text, re.M).group(1))
    straps = {name: [] for name in supplies}
    index = 0
    while first + index * step + width <= height:
        low = first + index * step
        straps[supplies[index % 2]].append((left, low, right, low + width))
        index += 1
else:
    sys.exit(f"unknown mode {mode}")

# REWRITE
# Edits are applied from the end of the file back, so the offsets of the
# earlier ones hold.
edits = []
for name, (pin, group, _) in pins.items():
    indent = group.group(1).lstrip("\n")
    lines = "".join(f"{indent}  RECT  {' '.join(f'{value:g}' for value in box)} ;\n" for box in straps[name])
    replacement = f"{group.group(1)}LAYER M8 ;\n{lines}" if lines else ""
    edits.append((pin.start() + group.start(), pin.start() + group.end(), replacement))
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
group = m8_group(obstruction.group(0)) if obstruction else None
if group is not None and mode == "keep":
    boxes = [box for box in rects(group.group(2)) if kept(box)]
    lines = "".join(f"{group.group(1).lstrip(chr(10))} RECT  {' '.join(f'{value:g}' for value in box)} ;\n"
                    for box in boxes)
    edits.append((obstruction.start() + group.start(), obstruction.start() + group.end(),
                  f"{group.group(1)}LAYER M8 ;\n{lines}" if lines else ""))
elif group is not None:
    edits.append((obstruction.start() + group.start(), obstruction.start() + group.end(), ""))
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(target, "w").write(text)
print(f"wrote {target}: " + ", ".join(f"{len(straps[name])} M8 straps of {name}" for name in supplies))
