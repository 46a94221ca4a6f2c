#!/usr/bin/env python3
"""Setup at detailed placement against a floor.

Reads the "KEY value" lines that the placement stage writes to
reports/place_timing.txt (slow corner, functional mode, placement
parasitics) and fails when wns_ns lies below the floor. Placement is the
first stage whose timing the whole flow follows: on the layouts so far the
routed and repaired design ended 0.35 to 0.45 ns below its placement figure,
so a loss that shows here reaches sign-off.

    place_timing.py REPORT --floor NS --report OUT

A missing report, a missing or repeated key, or a line that is not a
"KEY number" pair, a "#" comment or the report's "corner" heading fails the
check.
"""
import argparse
import re
import sys

KEYS = ("wns_ns", "tns_ns", "hold_wns_ns")


def read(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("corner "):
                continue
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            key, value = match.group(1), float(match.group(2))
            if key in values:
                raise ValueError(f"{path}:{number}: {key} given twice")
            values[key] = value
    for key in KEYS:
        if key not in values:
            raise ValueError(f"{path}: no {key}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="reports/place_timing.txt of a build")
    parser.add_argument("--floor", type=float, required=True, help="lowest allowed wns_ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        values = read(args.timing)
    except (OSError, ValueError) as error:
        print(f"place timing: cannot read the report: {error}", file=sys.stderr)
        return 1
    lines = [
        f"place_wns_ns {values['wns_ns']:.3f}",
        f"place_tns_ns {values['tns_ns']:.3f}",
        f"place_wns_floor_ns {args.floor:.3f}",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if values["wns_ns"] < args.floor:
        print(f"FAIL place timing: setup WNS {values['wns_ns']:.3f} ns at placement is below the floor "
              f"of {args.floor:.3f} ns")
        return 1
    print(f"PASS place timing: setup WNS {values['wns_ns']:.3f} ns at placement, floor {args.floor:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
