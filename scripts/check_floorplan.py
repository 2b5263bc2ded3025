#!/usr/bin/env python3
"""Holds a placed slice DEF and the flow's settings to the floorplan and scan targets.

Exits 1 on any miss, and also on a missing file or a line that it cannot read.
"""

import argparse
import re
import sys
from collections import defaultdict

WEST = ("ftin_", "rqin_", "w_")
EAST = ("rec_", "ftout_", "rqout_", "e_")
SOUTH = ("clk", "rst_n", "scan_", "pos_east")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    pending = ""
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        # a braced list may run over several lines
        text = f"{pending} {text}".strip()
        if text.count("{") > text.count("}"):
            pending = text
            continue
        pending = ""
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
        if not match:
            raise Unreadable(f"{path}:{number}: not a plain setting: {text}")
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    if pending:
        raise Unreadable(f"{path}: a braced list is not closed: {pending[:60]}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    sizes[macro] = sizes.get(macro, (0.0, 0.0))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def statements(handle, path, counter):
    """The ';'-ended statements of one DEF section, up to its END line."""
    text = []
    for line in handle:
        counter[0] += 1
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable(f"{path}: section not closed")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": set(), "special_layers": set()}
    sections_skipped = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES"}
    headers = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY"}
    counter = [0]
    with open(path) as handle:
        for line in handle:
            counter[0] += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif key in headers:
                if key == "UNITS":
                    design["dbu"] = int(words[3])
            elif key == "END" and words[1:] == ["DESIGN"]:
                design["complete"] = True
            elif key == "COMPONENTS":
                for statement in statements(handle, path, counter):
                    read_component(statement, design, path)
            elif key == "PINS":
                for statement in statements(handle, path, counter):
                    read_pin(statement, design, path)
            elif key == "NETS":
                for statement in statements(handle, path, counter):
                    read_net(statement, design, "wire_layers", path)
            elif key == "SPECIALNETS":
                for statement in statements(handle, path, counter):
                    read_net(statement, design, "special_layers", path)
            elif key in sections_skipped:
                for _ in statements(handle, path, counter):
                    pass
            else:
                raise Unreadable(f"{path}:{counter[0]}: unknown statement: {line.strip()}")
    if not design.get("complete") or "die" not in design or "dbu" not in design:
        raise Unreadable(f"{path}: no DIEAREA, UNITS or END DESIGN")
    return design


def read_component(statement, design, path):
    match = re.match(r"- (\S+) (\S+)(.*);$", statement)
    if not match:
        raise Unreadable(f"{path}: component not read: {statement[:80]}")
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
    if re.search(r"\+ UNPLACED", rest) or not rest.strip():
        place = None
    elif not place:
        raise Unreadable(f"{path}: component without a place: {statement[:80]}")
    design["components"][name] = {
        "master": master,
        "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        "halo": tuple(int(value) for value in halo.groups()) if halo else None,
    }


def read_pin(statement, design, path):
    match = re.match(r"- (\S+) \+ NET (\S+)", statement)
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if not match:
        raise Unreadable(f"{path}: pin not read: {statement[:80]}")
    if match.group(2) in ("VDD", "VSS"):
        design["pins"][match.group(1)] = {"layer": layer.group(1) if layer else None, "supply": True}
        return
    if not layer or not place:
        design["pins"][match.group(1)] = {"layer": None, "at": None}
        return
    design["pins"][match.group(1)] = {"layer": layer.group(1), "at": (int(place.group(2)), int(place.group(3)))}


def read_net(statement, design, layers_key, path):
    match = re.match(r"- (\S+)", statement)
    if not match:
        raise Unreadable(f"{path}: net not read: {statement[:80]}")
    connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d|Pad)\b", statement):
        design[layers_key].add(layer)
    if layers_key == "wire_layers":
        design["nets"][match.group(1)] = [(inst, pin) for inst, pin in connections]


def core_area(design, settings):
    dbu = design["dbu"]
    die = design["die"]
    margin = float(settings["core_margin"])
    return ((die[2] - die[0]) / dbu - 2 * margin) * ((die[3] - die[1]) / dbu - 2 * margin)


def measure_utilization(design, settings, sizes, problems, placed=True):
    """Cells, taps and macros over the core, as sign-off's placement check counts them; fill and decap left out."""
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            problems.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if placed and component["place"] is None:
            problems.append(f"{name} is not placed")
        if master in (settings["endpoint_master"], settings["copy_queue_master"]):
            macro_area += width * height
            macros[name] = component
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    return (cell_area + macro_area) / core_area(design, settings), cell_area, macro_area, macros


def check_start(design, settings, sizes, problems):
    utilization, cell_area, macro_area, _ = measure_utilization(design, settings, sizes, problems, placed=False)
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    print(f"floorplan utilization {utilization:.3f} (cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {core_area(design, settings):.1f} um2)")
    if abs(utilization - target) > tolerance:
        problems.append(f"floorplan utilization {utilization:.3f} is outside {target:.2f} +- {tolerance:.3f}")


def check(design, settings, sizes, problems):
    dbu = design["dbu"]
    die = design["die"]

    utilization, cell_area, macro_area, macros = measure_utilization(design, settings, sizes, problems)
    target = float(settings["core_utilization"])
    low = target - float(settings["utilization_tolerance"])
    high = target + float(settings["placement_growth"])
    print(f"placed utilization {utilization:.3f} (cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {core_area(design, settings):.1f} um2)")
    if not low <= utilization <= high:
        problems.append(f"placed utilization {utilization:.3f} is outside {low:.3f} to {high:.3f}")

    # macro keep-outs and orientation
    halo = round(float(settings["macro_halo"]) * dbu)
    boxes = {}
    for name, component in macros.items():
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))
        if component["halo"] is None or min(component["halo"]) < halo:
            problems.append(f"{name} has no keep-out of {settings['macro_halo']} um")
        allowed = ("N", "FN") if component["master"] == settings["endpoint_master"] else ("N",)
        if orient not in allowed:
            problems.append(f"{name} is placed {orient}, not {' or '.join(allowed)}")
    banks = {name: box for name, box in boxes.items() if macros[name]["master"] == settings["endpoint_master"]}
    channel = float(settings["pair_channel"]) * dbu
    site = 0.054 * dbu
    for name, box in banks.items():
        if macros[name]["place"][2] != "FN":
            continue
        partner = [other for other, other_box in banks.items()
                   if other_box[1] == box[1] and abs(other_box[0] - box[2] - channel) <= site
                   and macros[other]["place"][2] == "N"]
        if len(partner) != 1:
            problems.append(f"{name} faces no bank across a {settings['pair_channel']} um pin channel")
    kept_out = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    for name, component in design["components"].items():
        if name in macros or component["place"] is None or component["master"] not in sizes:
            continue
        x, y, _ = component["place"]
        width, height = sizes[component["master"]]
        cell = (x, y, x + round(width * dbu), y + round(height * dbu))
        for box in kept_out:
            if cell[0] < box[2] and cell[2] > box[0] and cell[1] < box[3] and cell[3] > box[1]:
                problems.append(f"{name} lies inside a macro keep-out")
                break

    # pin sides and layers
    pin_layers = settings["pin_layers"]
    max_layer = settings["max_routing_layer"]
    if max_layer != "M6":
        problems.append(f"the routing layers end at {max_layer}, not M6")
    for name, pin in design["pins"].items():
        if pin.get("supply"):
            if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(max_layer):
                problems.append(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["at"] is None:
            problems.append(f"{name} has no pin")
            continue
        x, y = pin["at"]
        side = "west" if x <= 0.01 * die[2] else "east" if x >= 0.99 * die[2] else "south" if y <= 0.01 * die[3] else "north"
        wanted = "west" if name.startswith(WEST) else "east" if name.startswith(EAST) else "south" if name.startswith(SOUTH) else None
        if wanted is None:
            problems.append(f"{name} belongs to no edge")
        elif side != wanted:
            problems.append(f"{name} is on the {side} edge, not the {wanted}")
        if pin["layer"] not in pin_layers:
            problems.append(f"{name} is on {pin['layer']}, not one of {' '.join(pin_layers)}")
    for name, pin in design["pins"].items():
        if name.startswith("rec_") and pin.get("at"):
            twin = design["pins"].get("ftin_" + name[len("rec_"):])
            if not twin or not twin.get("at") or twin["at"][1] != pin["at"][1]:
                problems.append(f"{name} does not line up with its feedthrough input")
    for layer in design["wire_layers"] | design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(max_layer):
            problems.append(f"wires on {layer}, above {max_layer}")

    check_scan(design, settings, problems)


def check_scan(design, settings, problems):
    components = design["components"]
    loads = defaultdict(list)
    driven = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            else:
                loads[net].append((inst, pin))
                driven[(inst, pin)] = net
    excluded = [pattern.replace("*", ".*") for pattern in settings["scan_exclude"]]
    plain = [name for name, component in components.items()
             if component["master"].startswith("DFFHQN")
             and not any(re.fullmatch(pattern, name) for pattern in excluded)]
    for name in plain[:20]:
        problems.append(f"{name} is not a scan flop")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        net = next((net for net, items in loads.items() if ("PIN", f"scan_in[{chain}]") in items), None)
        length = 0
        if net is None:
            problems.append(f"chain {chain} has no scan_in[{chain}] net")
        while net is not None:
            follow = [net]
            found = None
            visited = set()
            while follow:
                current = follow.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        found = ("end", None)
                    elif inst in scan_flops and pin == "SI":
                        if found and found[0] == "flop":
                            problems.append(f"chain {chain} forks at net {current}")
                        found = ("flop", inst)
                    elif inst != "PIN" and re.match(r"(BUF|INV|HB)", components[inst]["master"]) and pin == "A":
                        output = driven.get((inst, "Y"))
                        if output:
                            follow.append(output)
            if found is None:
                problems.append(f"chain {chain} ends after {length} flops at net {net}")
                break
            if found[0] == "end":
                break
            if found[1] in seen:
                problems.append(f"chain {chain} loops at {found[1]}")
                break
            seen.add(found[1])
            length += 1
            net = driven.get((found[1], "QN"))
        print(f"scan chain {chain}: {length} flops")
    missing = len(scan_flops - seen)
    if missing:
        problems.append(f"{missing} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    problems = []
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        if arguments.floorplan_def:
            check_start(read_def(arguments.floorplan_def), settings, sizes, problems)
        design = read_def(arguments.def_file)
        check(design, settings, sizes, problems)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 1
    for problem in problems[:200]:
        print(f"FAIL {problem}")
    print(f"check_floorplan: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
