#!/usr/bin/env python3
"""Layout figures that sign-off does not judge, each against its target: slice utilization, centre channels,
SLVT share at each level, and clock arrivals across the slice edges and between clk and axi_clk.

Each subcommand exits 1 on a missed target that signoff/pending does not list, a missing file, or a line that it
cannot read.
"""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import Unreadable, measure_utilization, read_def, read_lef_sizes, read_settings  # noqa: E402
from check_floorplan_engine import DEF_ORIENT, box_of  # noqa: E402
from check_place_slack import pending_keys  # noqa: E402

SLVT_LIMIT = 0.32
VT_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLICES = ("u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se")


class Figures:
    def __init__(self, pending_path):
        self.pending = pending_keys(pending_path)
        self.pending_path = pending_path
        self.verdicts = []

    def judge(self, key, met, text):
        if met:
            verdict = "FAIL" if key in self.pending else "PASS"
            note = f" ({self.pending_path} lists {key})" if key in self.pending else ""
        else:
            verdict = "OPEN" if key in self.pending else "FAIL"
            note = f" (listed as {key})" if key in self.pending else ""
        self.verdicts.append(verdict)
        print(f"figures: {verdict} {text}{note}")

    def failed(self):
        return any(verdict == "FAIL" for verdict in self.verdicts)


def utilization(arguments, figures):
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    problems = []
    share, cell_area, macro_area, _ = measure_utilization(design, settings, sizes, problems)
    if problems:
        raise Unreadable(f"{arguments.def_file}: {problems[0]} ({len(problems)} such)")
    target = float(settings["core_utilization"])
    low = target - float(settings["utilization_tolerance"])
    high = target + float(settings["placement_growth"])
    print(f"slice utilization {share:.3f}: cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2 "
          f"({arguments.def_file})")
    figures.judge("figure_slice_utilization", low <= share <= high,
                  f"slice utilization {share:.3f} against {target:.2f} ({low:.3f} to {high:.3f})")


def plain_settings(path, names):
    """The named plain settings of a flow's settings file; other lines may hold any Tcl."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", line.strip())
            if match and match.group(1) in names:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    missing = [name for name in names if name not in settings]
    if missing:
        raise Unreadable(f"{path}: no plain setting of {' '.join(missing)}")
    return settings


def channels(arguments, figures):
    settings = plain_settings(arguments.settings, ("slices", "max_channel"))
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    words = settings["slices"]
    boxes = {}
    for name, orient, row, side in zip(words[0::4], words[1::4], words[2::4], words[3::4]):
        component = design["components"].get(name)
        if component is None or component["place"] is None:
            raise Unreadable(f"{arguments.def_file}: slice {name} is missing or not placed")
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        if component["place"][2] != DEF_ORIENT[orient]:
            raise Unreadable(f"{arguments.def_file}: {name} is placed {component['place'][2]}, not {orient}")
        boxes[(row, side)] = box_of(component, sizes, dbu)
    limit = float(settings["max_channel"])
    for side in ("west", "east"):
        north, south = boxes.get(("north", side)), boxes.get(("south", side))
        if north is None or south is None:
            raise Unreadable(f"{arguments.settings}: no north and south slice on the {side} side")
        width = (north[1] - south[3]) / dbu
        figures.judge("figure_centre_channel", 0 <= width <= limit,
                      f"{side} centre channel {width:.3f} um against 0 to {limit:.1f} um")


def count_vt(path):
    design = read_def(path)
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(PHYSICAL):
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", master)
        if match:
            counts[VT_SUFFIX[match.group(1)]] += 1
        elif not master.startswith("fake") and master != "ire_slice":
            raise Unreadable(f"{path}: {name} is a {master}, of no known threshold")
    if not sum(counts.values()):
        raise Unreadable(f"{path}: no standard cell")
    return counts


def slvt(arguments, figures):
    slice_counts = count_vt(arguments.slice_def)
    engine_counts = count_vt(arguments.engine_def)
    whole = {vt: engine_counts[vt] + len(SLICES) * slice_counts[vt] for vt in slice_counts}
    for label, counts in (("ire_slice", slice_counts), ("ire_engine own cells", engine_counts),
                          ("engine with four slices", whole)):
        total = sum(counts.values())
        share = counts["SLVT"] / total
        print(f"{label}: {total} cells, SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}")
        figures.judge("figure_slvt_share", share <= SLVT_LIMIT,
                      f"SLVT share of {label} {100 * share:.1f}% against {100 * SLVT_LIMIT:.0f}% at most")


def read_uncertainty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    match = re.search(r"^set_clock_uncertainty -setup (\d+(?:\.\d+)?) ", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no setup uncertainty")
    return float(match.group(1))


def read_arrivals(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    if not lines or lines[0] != "# clocks propagated":
        raise Unreadable(f"{path}: not taken with propagated clocks (first line {lines[0] if lines else 'missing'})")
    slice_clocks, registers = {}, []
    number = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "slice_clock" and len(fields) == 4 and fields[1] in SLICES \
                and all(re.fullmatch(number, value) for value in fields[2:]):
            slice_clocks[fields[1]] = float(fields[2])
        elif fields[0] == "register" and len(fields) == 7 and (fields[1] == "top" or fields[1] in SLICES) \
                and re.fullmatch(number, fields[4]) and re.fullmatch(number, fields[5]):
            registers.append({"level": fields[1], "pin": fields[2], "clocks": fields[3].split(","),
                              "late": float(fields[4]), "early": float(fields[5]),
                              "flags": set() if fields[6] == "-" else set(fields[6].split(","))})
        else:
            raise Unreadable(f"{path}:{index}: not read: {line}")
    if set(slice_clocks) != set(SLICES) or not registers:
        raise Unreadable(f"{path}: no register or no clock pin of every slice")
    return slice_clocks, registers


def spread(values):
    return (f"{len(values)} registers, insertion {min(values):.1f} to {max(values):.1f} ps "
            f"(mean {statistics.fmean(values):.1f}), skew {max(values) - min(values):.1f} ps")


def worst_pair(first, second):
    return max(max(first) - min(second), max(second) - min(first))


def clocks(arguments, figures):
    bound = read_uncertainty(arguments.sdc)
    for path in arguments.arrivals:
        slice_clocks, registers = read_arrivals(path)
        print(f"clock arrivals from {path}")
        for clock in ("clk", "axi_clk"):
            for level in ("top",) + SLICES:
                group = [register for register in registers if register["level"] == level and clock in register["clocks"]]
                if not group:
                    continue
                late = [register["late"] for register in group]
                print(f"  {clock} {level}: {spread(late)}")
                edge = "port" if level == "top" else f"inside_{level}"
                ports = [register["late"] for register in group if edge in register["flags"]]
                if ports:
                    print(f"  {clock} {level} port registers: {spread(ports)}")
                if level != "top":
                    own = [value - slice_clocks[level] for value in late]
                    print(f"  {clock} {level} from its clk pin ({slice_clocks[level]:.1f} ps): {spread(own)}")

        # the top's registers beside a slice edge and the slice's own see the same edge within the uncertainty
        for level in SLICES:
            inside = [register["late"] for register in registers if f"inside_{level}" in register["flags"]]
            outside = [register["late"] for register in registers if f"outside_{level}" in register["flags"]]
            if not inside or not outside:
                raise Unreadable(f"{path}: no registers on one side of the edge of {level}")
            difference = worst_pair(inside, outside)
            print(f"  edge of {level}: inside {spread(inside)}; outside {spread(outside)}")
            figures.judge("figure_clock_edges", difference <= bound,
                          f"clock at the edge of {level} ({os.path.basename(os.path.dirname(path))}): registers on "
                          f"either side {difference:.1f} ps apart against {bound:.1f} ps")

        # clk and axi_clk are balanced against each other at the registers between them
        crossing = [register for register in registers if "crossing" in register["flags"]]
        main = [register["late"] for register in crossing if "clk" in register["clocks"]]
        divided = [register["late"] for register in crossing if "axi_clk" in register["clocks"]]
        if not main or not divided:
            raise Unreadable(f"{path}: no registers between clk and axi_clk")
        difference = worst_pair(main, divided)
        print(f"  crossing clk: {spread(main)}; axi_clk: {spread(divided)}")
        figures.judge("figure_clock_crossing", difference <= bound,
                      f"clk and axi_clk at their crossing ({os.path.basename(os.path.dirname(path))}): "
                      f"{difference:.1f} ps apart against {bound:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    commands = parser.add_subparsers(dest="figure", required=True)
    command = commands.add_parser("utilization")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--settings", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command = commands.add_parser("channels")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--settings", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command = commands.add_parser("slvt")
    command.add_argument("--slice-def", required=True)
    command.add_argument("--engine-def", required=True)
    command = commands.add_parser("clocks")
    command.add_argument("--arrivals", nargs="+", required=True)
    command.add_argument("--sdc", required=True, help="the constraints that give the setup uncertainty")
    arguments = parser.parse_args()
    figures = Figures(arguments.pending)
    measure = {"utilization": utilization, "channels": channels, "slvt": slvt, "clocks": clocks}[arguments.figure]
    try:
        measure(arguments, figures)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"figures: FAIL {arguments.figure} cannot be measured: {error}")
        return 1
    return 1 if figures.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
