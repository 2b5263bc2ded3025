#!/usr/bin/env python3
"""Bump plan of the engine top, written as the supply sources of its sign-off configuration.

The bumps stand on a square grid over the die, VDD and VSS in a checkerboard. A bump feeds every M9 strap of its
own rail that lies under its pad, at three points along each.
"""

import argparse
import re
import sys

BEGIN = "# bump plan: written by scripts/bump_plan.py from the routed top, do not edit by hand"
END = "# end of bump plan"


def fail(message):
    print(f"bump_plan: FAIL, {message}")
    sys.exit(1)


def read_straps(path, layer):
    """Vertical straps of each supply net on one layer, as x centres in um, and the die's extent."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        fail(f"{path} has no UNITS, DIEAREA or SPECIALNETS section")
    dbu = int(units.group(1))
    die_um = [int(value) / dbu for value in die.groups()]

    straps = {}
    for net_text in special.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", net_text)
        if not name:
            if net_text.strip():
                fail(f"unparsed special net text: {net_text.strip()[:60]}")
            continue
        net = name.group(1)
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, net_text):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            length = abs(int(y2) - int(y1)) / dbu
            straps.setdefault(net, []).append((int(x1) / dbu, int(width) / dbu, length))
    return die_um, straps


def plan(die, straps, pitch, pad, margin):
    """Bumps on a square grid over the die, VDD and VSS in a checkerboard. Each bump feeds every strap of its own
    rail that lies wholly under its pad, at three points along the strap."""
    def rows_of(low, high):
        count = int((high - low) // pitch) + 1
        first = low + ((high - low) - (count - 1) * pitch) / 2
        return [first + index * pitch for index in range(count)]

    columns = rows_of(die[0] + margin, die[2] - margin)
    rows = rows_of(die[1] + margin, die[3] - margin)
    sources = {"VDD": [], "VSS": []}
    bumps = []
    offsets = (-pad * 3 / 8, 0.0, pad * 3 / 8)
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = [strap_x for strap_x, width, _ in straps[net] if abs(strap_x - x) + width / 2 <= pad / 2]
            if not under:
                fail(f"the {net} bump at ({x:.1f}, {y:.1f}) um covers no {net} strap on M9")
            bumps.append((net, x, y))
            for strap_x in sorted(set(under)):
                for offset in offsets:
                    sources[net].append((strap_x, y + offset))
    return bumps, sources


def fragment(sources):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        lines.append(f"sources.{net} = [{points}]")
    lines.append(END)
    return "\n".join(lines)


def update(config, text):
    try:
        content = open(config).read()
    except OSError as error:
        fail(f"cannot read {config}: {error}")
    block = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not block.search(content):
        fail(f"{config} has no bump plan block to replace")
    open(config, "w").write(block.sub(lambda _: text, content))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch in um, both directions")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side in um")
    parser.add_argument("--margin", type=float, default=16.0, help="least distance of a bump centre from the die edge")
    parser.add_argument("--config", help="sign-off configuration whose bump plan block is replaced")
    args = parser.parse_args()

    die, straps = read_straps(args.def_path, "M9")
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            fail(f"no {net} strap on M9 in {args.def_path}")
    bumps, sources = plan(die, straps, args.pitch, args.pad, args.margin)
    text = fragment(sources)
    if args.config:
        update(args.config, text)
    else:
        print(text)
    count = {net: sum(1 for bump in bumps if bump[0] == net) for net in ("VDD", "VSS")}
    print(f"bump_plan: {len(bumps)} bumps at {args.pitch} um, {count['VDD']} VDD and {count['VSS']} VSS, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
