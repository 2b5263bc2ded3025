#!/usr/bin/env python3
"""Hold a level's placed setup slack to the placement target, unless signoff/pending lists the miss."""
import argparse
import re
import sys


def read_slack(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_place_slack: cannot check: {error}")
    match = re.fullmatch(r"\s*worst slack max (-?\d+(?:\.\d+)?)\s*", text)
    if not match:
        sys.exit(f"check_place_slack: cannot check: {path} holds no single 'worst slack max' line")
    return float(match.group(1))


def pending_keys(path):
    keys = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--target-ps", type=float, default=-34.0)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    slack = read_slack(args.report)
    key = f"{args.level}_place_setup"
    if slack >= args.target_ps:
        print(f"check_place_slack: PASS {args.level} placed setup slack {slack:.1f} ps, target {args.target_ps:.1f} ps")
        if key in pending_keys(args.pending):
            print(f"check_place_slack: FAIL {key} is listed in {args.pending} but nothing fails under it")
            return 1
        return 0
    reason = pending_keys(args.pending).get(key)
    if reason is not None:
        print(f"check_place_slack: OPEN {args.level} placed setup slack {slack:.1f} ps misses {args.target_ps:.1f} ps, "
              f"listed as {key}: {reason}")
        return 0
    print(f"check_place_slack: FAIL {args.level} placed setup slack {slack:.1f} ps misses {args.target_ps:.1f} ps "
          f"and {args.pending} does not list {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
