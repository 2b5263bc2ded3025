#!/usr/bin/env python3
"""Summarize the flat timing runs of the engine, one folder for each mode and corner.

Exits 1 on a missing report, a line that it cannot read, or negative slack that signoff/pending does not list.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from check_place_slack import pending_keys  # noqa: E402

RUNS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
SLICES = ("u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se")
NUMBER = r"-?\d+(?:\.\d+)?"

LINE_KINDS = [
    ("start", re.compile(r"Startpoint: (\S+)(?: \(.*\))?")),
    ("end", re.compile(r"Endpoint: (\S+)(?: \(.*\))?")),
    ("group", re.compile(r"Path Group: (.+)")),
    ("type", re.compile(r"Path Type: (max|min)")),
    ("note", re.compile(r"\s+\(.*\)")),
    ("blank", re.compile(r"\s*")),
    ("header", re.compile(r"\s*(?:Fanout\s+)?(?:Cap\s+)?(?:Slew\s+)?Delay\s+Time\s+Description")),
    ("rule", re.compile(r"-+")),
    ("net", re.compile(r"\s+(\S+) \(net\)")),
    ("slack", re.compile(rf"\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")),
    ("pin", re.compile(rf"\s*(?:{NUMBER}\s+)+[\^v] (\S+) \((\S+)\)")),
    ("step", re.compile(rf"\s*(?:{NUMBER}\s+)+[\^v]?\s*[a-z_ ]+(?:\(.*\))?\s*(?:\S+ \(.*\))?")),
    ("none", re.compile(r"No paths found\.")),
]


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None


def read_value(path, label):
    """The number of a one-line report such as 'worst slack max -12.3' or 'tns min 0.0'."""
    lines = [line for line in read_lines(path) if line.strip()]
    if len(lines) != 1:
        raise Unreadable(f"{path}: {len(lines)} lines where one '{label} N' was expected")
    match = re.fullmatch(rf"{label} ({NUMBER})", lines[0].strip())
    if not match:
        raise Unreadable(f"{path}: not read: {lines[0]}")
    # a slack printed as -0.0 is negative, only rounded
    value = float(match.group(1))
    return -1e-3 if match.group(1).startswith("-") and value == 0 else value


def owner(pin):
    head = pin.split("/")[0]
    return head if head in SLICES else "top"


def read_paths(path):
    """Paths of a full report: start, end, group, slack, the pins passed and the nets named."""
    paths = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        for kind, pattern in LINE_KINDS:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise Unreadable(f"{path}:{number}: not read: {line.strip()}")
        if kind == "start":
            if current is not None:
                raise Unreadable(f"{path}:{number}: path without a slack line before it")
            current = {"start": match.group(1), "pins": [], "nets": [], "arrived": False}
        elif kind in ("end", "group", "type", "pin", "net", "slack") and current is None:
            raise Unreadable(f"{path}:{number}: outside a path: {line.strip()}")
        elif kind == "end":
            current["end"] = match.group(1)
        elif kind == "group":
            current["group"] = match.group(1)
        elif kind == "pin" and not current["arrived"]:
            current["pins"].append(match.group(1))
        elif kind == "step" and line.strip().endswith("data arrival time"):
            current["arrived"] = True
        elif kind == "net":
            current["nets"].append(match.group(1))
        elif kind == "slack":
            if "end" not in current or "group" not in current:
                raise Unreadable(f"{path}:{number}: slack of a path without an endpoint or group")
            current["slack"] = float(match.group(1))
            current["owners"] = sorted({owner(pin) for pin in current["pins"]}
                                       | {owner(current["start"]), owner(current["end"])})
            paths.append(current)
            current = None
    if current is not None:
        raise Unreadable(f"{path}: the last path has no slack line")
    return paths


def describe(path):
    where = " to ".join(path["owners"]) if len(path["owners"]) > 1 else path["owners"][0]
    return f"{path['slack']:.1f} ps, {path['start']} to {path['end']} ({where}, {path['group']})"


def summarize_run(folder, run):
    base = os.path.join(folder, run)
    figures = {
        "setup_wns": read_value(os.path.join(base, "setup_wns.rpt"), "worst slack max"),
        "setup_tns": read_value(os.path.join(base, "setup_tns.rpt"), "tns max"),
        "hold_wns": read_value(os.path.join(base, "hold_wns.rpt"), "worst slack min"),
        "hold_tns": read_value(os.path.join(base, "hold_tns.rpt"), "tns min"),
    }
    lines = [f"{run}: setup WNS {figures['setup_wns']:.1f} ps, TNS {figures['setup_tns']:.1f} ps; "
             f"hold WNS {figures['hold_wns']:.1f} ps, TNS {figures['hold_tns']:.1f} ps"]
    warnings = []
    for number, line in enumerate(read_lines(os.path.join(base, "check_setup.rpt")), 1):
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.?", line)
        if match:
            warnings.append(f"{match.group(1)} {match.group(2)}")
        elif not re.fullmatch(r"\s+\S+|\s*", line):
            raise Unreadable(f"{base}/check_setup.rpt:{number}: not read: {line.strip()}")
    lines.append(f"  check_setup: {'; '.join(warnings) if warnings else 'clean'}")
    for check, report in (("setup", "setup_paths"), ("hold", "hold_paths"),
                          ("setup", "setup_boundary"), ("hold", "hold_boundary")):
        paths = read_paths(os.path.join(base, report + ".rpt"))
        crossing = [path for path in paths if len(path["owners"]) > 1]
        chosen = crossing if report.endswith("boundary") else paths
        label = "across a slice edge" if report.endswith("boundary") else "overall"
        if report.endswith("boundary") and len(crossing) != len(paths):
            raise Unreadable(f"{base}/{report}.rpt: {len(paths) - len(crossing)} paths do not cross a slice edge")
        if chosen:
            worst = min(chosen, key=lambda path: path["slack"])
            lines.append(f"  worst {check} {label}: {describe(worst)}")
            failing = sum(1 for path in chosen if path["slack"] < 0)
            if failing:
                lines.append(f"    {failing} of the {len(chosen)} paths reported fail")
        else:
            lines.append(f"  worst {check} {label}: no path")
    return figures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder that holds one folder per mode and corner")
    parser.add_argument("--runs", nargs="+", default=RUNS, choices=RUNS)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    verdicts = []
    try:
        pending = pending_keys(arguments.pending)
        for run in arguments.runs:
            figures, lines = summarize_run(arguments.reports, run)
            print("\n".join(lines))
            for check in ("setup", "hold"):
                slack = figures[f"{check}_wns"]
                key = f"flat_{run}_{check}"
                if slack >= 0:
                    verdict = "PASS" if key not in pending else "FAIL"
                    note = "" if key not in pending else f", but {arguments.pending} lists {key}"
                elif key in pending:
                    verdict, note = "OPEN", f", listed as {key}"
                else:
                    verdict, note = "FAIL", ""
                verdicts.append((verdict, f"flat {check} {run} {slack:.1f} ps against 0{note}"))
    except Unreadable as error:
        print(f"flat_summary: cannot check: {error}")
        return 1
    for verdict, text in verdicts:
        print(f"flat_summary: {verdict} {text}")
    return 1 if any(verdict == "FAIL" for verdict, _ in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
