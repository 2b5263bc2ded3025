#!/usr/bin/env python3
"""Worst setup slack of each long bus in the flat timing run, and the metal its paths were routed on.

Exits 1 on a missing report, a line that it cannot read, or a net of a reported path that the routed DEF lacks.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from flat_summary import SLICES, Unreadable, read_paths  # noqa: E402

BUSES = [
    ("requests", "west port through the west slices' stations to the request queues",
     ["requests_in", "requests_ready", "requests_spine"]),
    ("packets and members", "dealer to the slices' spine interface, with ready and tag state back",
     ["packets_members", "members_ready"]),
    ("west records", "west slices' records across the spine to the east slices' feedthroughs, and the east port",
     ["west_records", "west_records_ready", "records_out", "records_ready"]),
    ("done returns and releases", "east port to the done station and the count banks, drops from the slices, "
     "releases out", ["done_in", "done_to_counts", "done_ready", "drop_reports", "counts_to_releases", "releases_out",
                     "releases_ready"]),
    ("table bus", "table sequencer's stations to the slices and back", ["table_out", "table_slices", "table_back"]),
    ("walker", "head and node SRAMs to the node SRAM addresses",
     ["walker_head_to_node", "walker_node_out", "walker_node_address"]),
]

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
WIRE_START = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (M\d+|Pad)\b")


def read_patterns(path):
    patterns = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("-from", "-to", "-through") \
                or fields[2] not in ("ports", "pins", "cells"):
            raise Unreadable(f"{path}:{number}: not read: {line}")
        patterns[fields[0]].append(f"{fields[1]} {fields[2]} {{{fields[3]}}}")
    return patterns


def wire_length(text, net, path):
    """Length of one layer's run of a routed net: points joined in order, vias and patches adding none."""
    rest = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", "", text)
    points = POINT.findall(rest)
    rest = POINT.sub("", rest)
    if re.sub(r"\b(?:MASK \d+|[A-Za-z]\w*)\b", "", rest).strip():
        raise Unreadable(f"{path}: wiring of {net} not read: {text.strip()[:80]}")
    length, last = 0, None
    for x, y in points:
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        if last is not None:
            length += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    return length


def routed_layers(path, wanted):
    """Wire length in um by layer for each wanted net of a routed DEF, with names as the timer prints them."""
    found = {}
    dbu = None
    in_nets = False
    statement = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    with handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if statement is None:
                stripped = line.strip()
                if stripped.startswith("END NETS"):
                    break
                match = re.match(r"- (\S+)", stripped)
                if not match:
                    raise Unreadable(f"{path}: net statement not read: {stripped[:80]}")
                name = match.group(1).replace("\\", "")
                statement = [] if name in wanted else None
                if statement is None:
                    skipping = not stripped.endswith(";")
                    while skipping:
                        skipping = not next(handle).rstrip().endswith(";")
                    continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement).rstrip(";")
                layers = defaultdict(float)
                starts = list(WIRE_START.finditer(text))
                for index, start in enumerate(starts):
                    stop = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                    body = re.split(r" \+ ", text[start.end():stop])[0]
                    layers[start.group(1)] += wire_length(body, name, path)
                found[name] = layers
                statement = None
    if dbu is None or not in_nets:
        raise Unreadable(f"{path}: no UNITS or NETS section")
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Unreadable(f"{path}: {len(missing)} nets of the reported paths are missing, such as {missing[0]}")
    return {name: {layer: length / dbu for layer, length in layers.items()} for name, layers in found.items()}


def layer_text(nets, layers):
    total = defaultdict(float)
    for net in nets:
        for layer, length in layers[net].items():
            total[layer] += length
    length = sum(total.values())
    if not length:
        return "no wire"
    return ", ".join(f"{layer} {total[layer]:.0f} um ({100 * total[layer] / length:.0f}%)"
                     for layer in sorted(total, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the buses folder of the flat run")
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--slice-def", required=True)
    arguments = parser.parse_args()
    try:
        patterns = read_patterns(os.path.join(arguments.reports, "patterns.tsv"))
        results = {}
        top_nets, slice_nets = set(), set()
        for _, _, names in BUSES:
            for name in names:
                if name not in patterns:
                    raise Unreadable(f"{arguments.reports}/patterns.tsv: no bus {name}")
                paths = read_paths(os.path.join(arguments.reports, name + ".rpt"))
                results[name] = paths
                for path in paths:
                    for net in path["nets"]:
                        head, _, rest = net.partition("/")
                        (slice_nets.add(rest) if head in SLICES and rest else top_nets.add(net))
        top_layers = routed_layers(arguments.engine_def, top_nets)
        slice_layers = routed_layers(arguments.slice_def, slice_nets)
    except Unreadable as error:
        print(f"buses: cannot report: {error}")
        return 1

    print(f"Long buses in the flat run ({arguments.reports}): worst setup slack and routed metal")
    print(f"Layers are the wire lengths of the nets on each bus's reported paths, at the top ({arguments.engine_def})")
    print(f"and inside the slices ({arguments.slice_def}).")
    for title, description, names in BUSES:
        print()
        print(f"{title}: {description}")
        for name in names:
            paths = results[name]
            print(f"  {name}: {' '.join(patterns[name])}")
            if not paths:
                print("    no timed path")
                continue
            worst = min(paths, key=lambda path: path["slack"])
            failing = sum(1 for path in paths if path["slack"] < 0)
            print(f"    worst setup slack {worst['slack']:.1f} ps, {worst['start']} to {worst['end']} "
                  f"({failing} of {len(paths)} reported paths fail)")
            top = [net for path in paths for net in path["nets"] if net.split("/")[0] not in SLICES]
            inside = [net.partition("/")[2] for path in paths for net in path["nets"] if net.split("/")[0] in SLICES]
            print(f"    top: {layer_text(set(top), top_layers)}")
            print(f"    slices: {layer_text(set(inside), slice_layers) if inside else 'no net'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
