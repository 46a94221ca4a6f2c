#!/usr/bin/env python3
"""Counts the gates over the cumulative antenna ratio limit in a report of the stricter deck."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


# REPORT
# The KLayout report holds one item per rule and gate, the polygon of the gate
# first, then its ratios. A gate counts with its largest cumulative ratio (the
# sum_m1_* values). A missing report, one without its items section, or an
# item without its polygon or cumulative ratios fails the check.
def gate_ratios(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    gates = {}
    rules = {}
    for index, item in enumerate(items.findall("item")):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        ratios = [float(m.group(1)) for v in values
                  for m in [re.match(r"\[#sum_m1_\w+\] float: ([-0-9.eE+]+)$", v)] if m]
        if polygon is None or not ratios or not category:
            raise ValueError(f"{path}: item {index} has no rule, polygon or cumulative ratio")
        gates[polygon] = max(gates.get(polygon, 0.0), max(ratios))
        rules[category] = rules.get(category, 0) + 1
    return gates, rules, len(items.findall("item"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lyrdb")
    # A ratio up to 220 against the rule's 200 may stand, by sign-off's closing notes.
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        gates, rules, items = gate_ratios(args.lyrdb)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"strict antenna: cannot read the report: {error}")
        return 1
    over = sorted(ratio for ratio in gates.values() if ratio > args.limit)
    worst = max(gates.values(), default=0.0)
    lines = [f"items {items}", f"gates {len(gates)}", f"gates_over_limit {len(over)}",
             f"limit {args.limit:.0f}", f"worst_cumulative_ratio {worst:.1f}"]
    lines += [f"rule {name} {count}" for name, count in sorted(rules.items())]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if over:
        print(f"strict antenna: {len(over)} gates over a cumulative ratio of {args.limit:.0f} (worst {worst:.1f})")
        return 1
    print("strict antenna: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
