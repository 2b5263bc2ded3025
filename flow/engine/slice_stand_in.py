#!/usr/bin/env python3
"""Stretch the slice's abstract to a given outline, keeping every pin on its edge and its
distance from the south edge. The top uses it until the slice's own abstract has the
outline that the top's floorplan needs."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
args = parser.parse_args()

text = open(args.source).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
old_width, old_height = float(size.group(1)), float(size.group(2))
if args.width < old_width or args.height < old_height:
    raise SystemExit(f"slice_stand_in: {args.width} x {args.height} um is smaller than the abstract's {old_width} x {old_height} um")
shift = args.width - old_width

rect = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")
out = []
pin = None
in_obs = False
supply_rects = {}
for line in text.splitlines():
    if re.match(r"^\s*PIN\s+(\S+)", line):
        pin = line.split()[1]
    elif re.match(r"^\s*END\s+" + re.escape(pin or "\0") + r"\s*$", line):
        if pin in supply_rects:
            # repeat the supply straps up the added height at their own pitch
            rows = sorted(supply_rects[pin], key=lambda r: r[1])
            pitch = rows[-1][1] - rows[-2][1] if len(rows) > 1 else 10.8
            x1, y1, x2, y2 = rows[-1]
            extra = []
            y1 += pitch
            y2 += pitch
            while y2 < args.height - 1.0:
                extra.append(f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
                y1 += pitch
                y2 += pitch
            out[-1:-1] = extra
        pin = None
    elif re.match(r"^\s*OBS\s*$", line):
        in_obs = True
    elif in_obs and re.match(r"^\s*END\s*$", line):
        in_obs = False
    if re.match(r"^\s*SIZE\s", line):
        line = f"  SIZE {args.width:.3f} BY {args.height:.3f} ;"
    match = rect.match(line)
    if match:
        x1, y1, x2, y2 = (float(match.group(i)) for i in range(2, 6))
        if in_obs:
            x1, y1, x2, y2 = 0.0, 0.0, args.width, args.height
        elif pin in ("VDD", "VSS"):
            x2 += shift
            supply_rects.setdefault(pin, []).append((x1, y1, x2, y2))
        elif x1 > old_width - 1.0:
            x1 += shift
            x2 += shift
        line = f"{match.group(1)}{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}{match.group(6)}"
    out.append(line)
open(args.target, "w").write("\n".join(out) + "\n")
print(f"slice_stand_in: {old_width} x {old_height} um stretched to {args.width} x {args.height} um")
