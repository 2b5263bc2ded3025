#!/usr/bin/env python3
"""Hold a routed level to zero router violations and non-negative slack at both corners, unless signoff/pending
lists the miss under LEVEL_STAGE_CORNER_CHECK or LEVEL_STAGE_drc."""
import argparse
import re
import sys

LINE = re.compile(r"(slow|fast)\s+(setup|hold)\s+worst\s+(-?\d+(?:\.\d+)?) ps\s+total\s+(-?\d+(?:\.\d+)?) ps")


def cannot(message):
    print(f"check_route: FAIL, cannot check: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        cannot(str(error))


def pending_keys(path):
    keys = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="route")
    parser.add_argument("--slack", required=True, help="the stage's slack report, a line a corner and check")
    parser.add_argument("--drc", required=True, help="the stage's count of router violations")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    for line in read_text(args.slack).splitlines():
        if not line.strip():
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            cannot(f"unparsed line in {args.slack}: {line.strip()}")
        corner, check, worst, _ = match.groups()
        figures[f"{corner}_{check}"] = float(worst)
    missing = {"slow_setup", "slow_hold", "fast_setup", "fast_hold"} - figures.keys()
    if missing:
        cannot(f"{args.slack} lacks {', '.join(sorted(missing))}")

    drc_text = read_text(args.drc).strip()
    if not drc_text.isdigit():
        cannot(f"{args.drc} holds no count: {drc_text[:40]}")
    figures["drc"] = int(drc_text)

    pending = pending_keys(args.pending)
    failed = 0
    for name, value in sorted(figures.items()):
        key = f"{args.level}_{args.stage}_{name}"
        missed = value > 0 if name == "drc" else value < 0
        shown = f"{value} violations" if name == "drc" else f"{value:.1f} ps"
        if not missed:
            print(f"check_route: PASS {key} {shown}")
            if key in pending:
                print(f"check_route: FAIL {key} is listed in {args.pending} but nothing fails under it")
                failed += 1
        elif key in pending:
            print(f"check_route: OPEN {key} {shown}, listed: {pending[key]}")
        else:
            print(f"check_route: FAIL {key} {shown}, and {args.pending} does not list it")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
