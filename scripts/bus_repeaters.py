#!/usr/bin/env python3
"""Repeaters and routed metal of the engine top's long buses, read from its routed DEF.

Each bus is found by the ports, slice pins or registers at its ends and followed through buffers and inverters to the
first other cell. Exits 1 on a DEF that it cannot read or a bus end that matches nothing.
"""

import argparse
import fnmatch
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from buses import routed_layers  # noqa: E402
from flat_summary import Unreadable  # noqa: E402

# the bus names are those of the flat timing run's bus reports where the run has one
BUSES = [
    ("requests_in", "west port to the west slices' request stations",
     [("port", "req_valid*"), ("port", "req_data*"), ("pin", "u_slice_?w", "rqin_valid*"),
      ("pin", "u_slice_?w", "rqin_data*")]),
    ("requests_ready", "west slices' request stations to the west port",
     [("port", "req_ready*"), ("pin", "u_slice_?w", "rqin_ready*")]),
    ("requests_spine", "west slices' request stations to the request queues, and their ready",
     [("pin", "u_slice_?w", "rqout_*")]),
    ("packets_members", "dealer's output registers to the four slices",
     [("pin", "u_slice_*", "?_pkt_*"), ("pin", "u_slice_*", "?_mem_valid*"), ("pin", "u_slice_*", "?_mem_ep*"),
      ("pin", "u_slice_*", "?_mem_tag[[]*")]),
    ("members_ready", "slices' ready and tag busy to the dealer's input registers",
     [("pin", "u_slice_*", "?_mem_ready*"), ("pin", "u_slice_*", "?_mem_tag_busy*")]),
    ("west_records", "west slices' record stations across the spine to the east slices' feedthroughs",
     [("pin", "u_slice_?e", "ftin_valid*"), ("pin", "u_slice_?e", "ftin_data*")]),
    ("west_records_ready", "east slices' feedthrough ready back across the spine",
     [("pin", "u_slice_?e", "ftin_ready*")]),
    ("records_out", "east slices' record stations and feedthroughs to the east port",
     [("port", "rec_valid*"), ("port", "rec_data*"), ("pin", "u_slice_?e", "ftout_valid*"),
      ("pin", "u_slice_?e", "ftout_data*"), ("pin", "u_slice_?e", "rec_valid*"), ("pin", "u_slice_?e", "rec_data*")]),
    ("records_ready", "east port's ready to the east slices",
     [("port", "rec_ready*"), ("pin", "u_slice_?e", "ftout_ready*"), ("pin", "u_slice_?e", "rec_ready*")]),
    ("done_in", "east port to the done station at the channel's mouth",
     [("port", "done_valid*"), ("port", "done_ctx*")]),
    ("done_ready", "done station's ready to the east port", [("port", "done_ready*")]),
    ("done_to_near", "done station at the mouth to the station beside the count banks, and its ready back",
     [("cell", "u_done_station.u_skid.out_*"), ("cell", "u_done_near.in_ready*")]),
    ("done_near_to_counts", "station beside the count banks into the reference counts",
     [("cell", "u_done_near.out_*"), ("cell", "u_refcount.done_ready*")]),
    ("drop_reports", "slices' drop reports to the drop station, and its ready",
     [("pin", "u_slice_*", "?_drop_*")]),
    ("releases_to_mouth", "release stations beside the count banks to the station at the mouth, and its ready",
     [("cell", "g_release_near*.u_skid.out_*"), ("cell", "u_release_station.g_lane*.u_skid.in_ready*")]),
    ("releases_out", "release station to the east port", [("port", "rel_valid*"), ("port", "rel_ctx*")]),
    ("releases_ready", "east port's release ready", [("port", "rel_ready*")]),
    ("axi_to_main", "AXI slave's register request into the main domain",
     [("cell", "u_axi_slave.reg_*")]),
    ("main_to_axi", "register file's answer into the AXI domain",
     [("cell", "u_regfile.reg_ack*"), ("cell", "u_regfile.reg_err*"), ("cell", "u_regfile.reg_rdata*")]),
    ("table_out", "table sequencer's two stations toward each slice",
     [("cell", "*u_out_near.*"), ("cell", "*u_out_far.*")]),
    ("table_slices", "table bus at the slices' spine interface", [("pin", "u_slice_*", "?_tbl_*")]),
    ("table_back", "read data's two stations back to the table sequencer",
     [("cell", "*u_back_far.*"), ("cell", "*u_back_near.*")]),
    ("walker_head_data", "head SRAMs' read data", [("cell", "u_heads.*u_sram")]),
    ("walker_node_data", "node SRAMs' read data", [("cell", "u_walker.*u_sram")]),
    ("walker_node_address", "node SRAMs' address inputs", [("pin", "u_walker.*u_sram", "addr_in*")]),
]

REPEATER = re.compile(r"(?:BUF|INV|HB)")
TIE = re.compile(r"TIE(?:HI|LO)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}

# instance name prefixes of the cells that the layout flow inserts
ORIGINS = [
    ("input", "port buffering"), ("output", "port buffering"),
    ("max_length", "design repair"), ("load_slew", "design repair"), ("max_cap", "design repair"),
    ("fanout", "design repair"), ("wire", "design repair"),
    ("rebuffer", "setup repair"), ("split", "setup repair"),
    ("hold", "hold repair"),
    ("scan_out_buffer", "scan-out buffers"),
]
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def origin(name):
    if re.fullmatch(r"_\d+_", name):
        return "synthesis", "synthesis"
    prefix = re.sub(r"\d+$", "", name)
    for known, label in ORIGINS:
        if prefix == known:
            return prefix, label
    return prefix, "other"


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def statements(lines, start, stop, path):
    """Statements of a DEF section, each with the line number where it begins."""
    text, first = [], None
    for number in range(start, stop):
        line = lines[number].strip()
        if not line and not text:
            continue
        if not text:
            first = number + 1
        text.append(line)
        if line.endswith(";"):
            yield first, " ".join(text)
            text = []
    if text:
        raise Unreadable(f"{path}:{first}: statement without its ';'")


def read_def(path):
    """Masters of the components and the connections of every net, with names as the timer prints them."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    sections = {}
    open_section = None
    for number, line in enumerate(lines):
        word = line.split()[:2]
        if not word:
            continue
        if open_section is None and word[0] in ("COMPONENTS", "NETS"):
            open_section = word[0]
            sections[open_section] = [number + 1, None]
        elif open_section is not None and word == ["END", open_section]:
            sections[open_section][1] = number
            open_section = None
    for section in ("COMPONENTS", "NETS"):
        if section not in sections or sections[section][1] is None:
            raise Unreadable(f"{path}: no complete {section} section")

    masters = {}
    for number, text in statements(lines, *sections["COMPONENTS"], path):
        match = re.match(r"- (\S+) (\S+)(?: |;|$)", text)
        if not match:
            raise Unreadable(f"{path}:{number}: component not read: {text[:80]}")
        masters[match.group(1).replace("\\", "")] = match.group(2)

    nets = {}
    start, stop = sections["NETS"]
    number = start
    while number < stop:
        line = lines[number].strip()
        number += 1
        if not line:
            continue
        first = number
        head = [line]
        while not head[-1].endswith(";") and " + " not in f" {head[-1]} " and number < stop:
            head.append(lines[number].strip())
            number += 1
        text = " ".join(head)
        connections = text.split(" + ")[0].rstrip(";").strip()
        match = re.fullmatch(r"- (\S+)((?: \( \S+ \S+ \))*)", connections)
        if not match:
            raise Unreadable(f"{path}:{first}: net statement not read: {connections[:80]}")
        name = match.group(1).replace("\\", "")
        terminals = []
        for instance, pin in CONNECTION.findall(match.group(2)):
            instance = instance.replace("\\", "")
            if instance != "PIN" and instance not in masters:
                raise Unreadable(f"{path}:{first}: net {name} names a component that COMPONENTS lacks: {instance}")
            terminals.append((instance, pin.replace("\\", "")))
        nets[name] = terminals
        while not text.endswith(";"):
            if number >= stop:
                raise Unreadable(f"{path}:{first}: net {name} has no ';' before END NETS")
            text = lines[number].rstrip()
            number += 1
    return masters, nets


def anchors(bus, anchor_list, instance_pins, port_nets):
    """Nets at the ends of a bus."""
    found = set()
    for anchor in anchor_list:
        matched = set()
        if anchor[0] == "port":
            matched = {net for port, net in port_nets.items() if fnmatch.fnmatchcase(port, anchor[1])}
        else:
            instance_pattern = re.compile(fnmatch.translate(anchor[1]))
            for instance, pins in instance_pins.items():
                if not instance_pattern.match(instance):
                    continue
                for pin, net in pins:
                    if anchor[0] == "pin" and fnmatch.fnmatchcase(pin, anchor[2]):
                        matched.add(net)
                    elif anchor[0] == "cell" and is_output(pin):
                        matched.add(net)
        if not matched:
            raise Unreadable(f"bus {bus}: {' '.join(anchor)} matches no net")
        found |= matched
    return found


def chains(start_nets, masters, nets, repeater_pins):
    """Groups of nets joined by repeaters, each with its repeaters and its deepest run of them."""
    seen = set()
    result = []
    for start in sorted(start_nets):
        if start in seen:
            continue
        group, repeaters, queue = {start}, set(), [start]
        while queue:
            net = queue.pop()
            for instance, pin in nets[net]:
                if instance == "PIN" or instance in repeaters or instance not in repeater_pins:
                    continue
                repeaters.add(instance)
                for other in repeater_pins[instance].values():
                    if other not in group:
                        group.add(other)
                        queue.append(other)
        seen |= group

        # the slices' unused pin copies are tied or open
        terminals = [terminal for net in group for terminal in nets[net]]
        if any(instance != "PIN" and TIE.match(masters[instance]) for instance, _ in terminals):
            continue
        if len(terminals) < 2:
            continue
        result.append((group, repeaters, depth(group, repeaters, repeater_pins)))
    return result


def depth(group, repeaters, repeater_pins):
    """The most repeaters that a signal passes from the chain's driver to one of its loads."""
    after = defaultdict(list)
    driven = set()
    for instance in repeaters:
        pins = repeater_pins[instance]
        if "A" in pins and "Y" in pins:
            after[pins["A"]].append(pins["Y"])
            driven.add(pins["Y"])
    longest = {}

    def walk(net, trail):
        if net in longest:
            return longest[net]
        if net in trail:
            return 0
        trail.add(net)
        value = max((1 + walk(next_net, trail) for next_net in after[net]), default=0)
        trail.discard(net)
        longest[net] = value
        return value

    return max((walk(net, set()) for net in group if net not in driven), default=0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the engine top")
    arguments = parser.parse_args()
    try:
        masters, nets = read_def(arguments.def_path)
        instance_pins, port_nets = defaultdict(list), {}
        repeater_pins = defaultdict(dict)
        for net, terminals in nets.items():
            for instance, pin in terminals:
                if instance == "PIN":
                    port_nets[pin] = net
                    continue
                instance_pins[instance].append((pin, net))
                if REPEATER.match(masters[instance]):
                    repeater_pins[instance][pin] = net
        results = []
        for bus, title, anchor_list in BUSES:
            found = chains(anchors(bus, anchor_list, instance_pins, port_nets), masters, nets, repeater_pins)
            results.append((bus, title, found))
        wanted = {net for _, _, found in results for group, _, _ in found for net in group}
        layers = routed_layers(arguments.def_path, wanted)
    except Unreadable as error:
        print(f"bus_repeaters: cannot count: {error}")
        return 1

    print(f"Repeaters and routed metal of the long buses in {arguments.def_path}")
    print("A chain is one driver's net with the nets that its buffers and inverters drive; stages are the most")
    print("repeaters between the chain's driver and one of its loads.")
    for bus, title, found in results:
        print()
        print(f"{bus}: {title}")
        if not found:
            print("  no connected chain")
            continue
        repeaters = [instance for _, group_repeaters, _ in found for instance in group_repeaters]
        stages = [stage for _, _, stage in found]
        by_prefix = Counter(origin(instance)[0] for instance in repeaters)
        by_origin = Counter(origin(instance)[1] for instance in repeaters)
        print(f"  {len(found)} chains, {len(repeaters)} repeaters, stages median {statistics.median(stages):g}, "
              f"most {max(stages)}")
        if repeaters:
            print("  by origin: " + ", ".join(f"{label} {count}" for label, count in by_origin.most_common()))
            print("  by prefix: " + ", ".join(f"{prefix} {count}" for prefix, count in by_prefix.most_common()))
        total = Counter()
        for group, _, _ in found:
            for net in group:
                total.update(layers[net])
        length = sum(total.values())
        print(f"  wire {length:.0f} um, {length / len(found):.0f} um a chain: " +
              ", ".join(f"{layer} {100 * total[layer] / length:.0f}%"
                        for layer in sorted(total, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
                        if length and total[layer] >= 0.005 * length))
    return 0


if __name__ == "__main__":
    sys.exit(main())
