#!/usr/bin/env python3
"""Four-state simulation of a level from unknown state through its minimum reset, with idle inputs.

The testbench holds the reset for the specification's minimum and reports every control output that is unknown in
any cycle after it. Each --run is one simulation with its own plusargs. With --cell-models the sources are a netlist,
and the kit's cell models come first. --replace OLD=NEW runs the check on a changed copy of one source, which is how
the check is shown to fail.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CheckError, run_simulator, write_cell_models


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--cell-models", help="the kit's folder of cell models, for a netlist")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run, space separated")
    parser.add_argument("--replace", action="append", default=[], help="OLD=NEW")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    failures = []
    try:
        os.makedirs(options.work, exist_ok=True)
        sources = list(options.sources)
        for change in options.replace:
            old, new = change.split("=", 1)
            if old not in sources:
                raise CheckError(f"{old} is not among the sources")
            if not os.path.isfile(new):
                raise CheckError(f"no file {new}")
            sources[sources.index(old)] = new
            print(f"reset_sim: {old} replaced by {new}")
        for path in sources + options.bench:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        if options.cell_models:
            sources.insert(0, write_cell_models(options.cell_models, os.path.join(options.work, "cells.v")))

        for number, plusargs in enumerate(options.run or [""]):
            words = [f"+{word.lstrip('+')}" for word in plusargs.split()]
            status, log, seconds, log_path = run_simulator(options.simulator, options.bench_top,
                                                           [*sources, *options.bench, *words], options.work,
                                                           f"reset_{number}", options.timeout)
            summary = re.search(r"^RESET (.*): (\d+) cycles, (\d+) output bits, (\d+) unknown$", log, re.M)
            name = plusargs or "default"
            if summary is None:
                failures.append(f"run {name}: no summary in {log_path}")
                continue
            setting, cycles, bits, unknown = summary.group(1), *map(int, summary.groups()[1:])
            print(f"reset_sim: {options.level} {setting}: {bits} control output bits watched for {cycles} cycles "
                  f"after the reset, {unknown} samples unknown ({seconds:.1f} s)")
            for line in re.findall(r"^RESET unknown .*$", log, re.M)[:10]:
                print(f"  {line}")
            if cycles < 1 or bits < 1:
                failures.append(f"run {name}: nothing was watched")
            if unknown:
                failures.append(f"run {name}: {unknown} samples of control outputs unknown after the reset")
            if status != 0:
                failures.append(f"run {name}: the simulator exited with {status}, log {log_path}")
            if not re.search(r"^RESET PASS$", log, re.M):
                failures.append(f"run {name}: the bench did not print RESET PASS")
    except CheckError as error:
        failures.append(f"cannot check: {error}")

    if failures:
        for failure in failures:
            print(f"reset_sim: {failure}")
        print("reset_sim: FAIL")
        return 1
    print("reset_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
