#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from clock_report import parasitics_for, views

HERE = os.path.dirname(os.path.abspath(__file__))
BUDGET_PCT = 8.0
CLASSES = ("macro", "scan", "cross", "other")
TITLES = {"macro": "macro", "scan": "scan shift", "cross": "cross-domain", "other": "other"}
SESSION_TIMEOUT = 1800

SETTINGS = {
    "CHECK_PATTERN": r"^hold[0-9]+$",
    "CHECK_DELAY_CELLS": "sg13g2_dlygate*",
    "CHECK_FILLERS": "sg13g2_fill_* sg13g2_decap_*",
    "CHECK_SCAN_PORTS": "scan_in* scan_out* scan_en test_mode",
    "CHECK_SCAN_PINS": "SCD SCE",
    "CHECK_SCAN_CELLS": "*",
    "CHECK_LOCKUP": "scan_lockup_*",
}


def run_session(args, mode, sdc, free_test_pins, only, libs, lefs, rc, spef):
    os.makedirs(args.work, exist_ok=True)
    out = os.path.join(args.work, f"{mode}.txt")
    log = os.path.join(args.work, f"{mode}.log")
    candidates = os.path.join(args.work, f"{mode}_candidates.txt")
    for path in (out, log):
        if os.path.exists(path):
            os.remove(path)
    if only is not None:
        with open(candidates, "w") as handle:
            handle.write("\n".join(only) + "\n")
    environment = dict(os.environ, CHECK_DATABASE=args.database, CHECK_LIBS=" ".join(libs), CHECK_SDC=sdc,
                       CHECK_SPEF=spef, CHECK_RC=rc, CHECK_OUT=out, CHECK_TOP=args.top, CHECK_LEFS=" ".join(lefs),
                       CHECK_FREE_TEST_PINS="1" if free_test_pins else "0",
                       CHECK_CANDIDATES_IN=candidates if only is not None else "", **SETTINGS)
    environment["CHECK_PATTERN"] = args.pattern
    command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads), os.path.join(HERE, "hold_fix.tcl")]
    print(f"session {mode}: {' '.join(shlex.quote(c) for c in command)} > {log}", flush=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{mode}: timed out after {SESSION_TIMEOUT} s, see {log}")
    cells, unclassified, not_buffers, std_area, tree_cells, complete = {}, {}, [], None, None, False
    if os.path.exists(out):
        with open(out) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if words[:1] == ["cell"] and len(words) == 12:
                    cells[words[1]] = words[2:]
                elif words[:1] == ["unclassified"] and len(words) == 5:
                    unclassified[words[1]] = words[2:]
                elif words[:1] == ["notbuffer"] and len(words) == 4:
                    not_buffers.append((words[1], words[2], float(words[3])))
                elif words[:1] == ["std_area_um2"] and len(words) == 2:
                    std_area = float(words[1])
                elif words[:1] == ["clock_tree_delay_cells"] and len(words) == 2:
                    tree_cells = int(words[1])
                elif words == ["complete", "1"]:
                    complete = True
                else:
                    raise RuntimeError(f"{out}:{number}: cannot read '{line.strip()}'")
    if status != 0 or not complete or std_area is None or tree_cells is None:
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith(("Error", "[ERROR"))]
        raise RuntimeError(f"{mode}: session failed (status {status}): {' '.join(errors[-3:])}, see {log}")
    return cells, unclassified, not_buffers, std_area, tree_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
    parser.add_argument("--func", default="constraints/func.sdc")
    parser.add_argument("--shift", default="constraints/shift.sdc", help="'none' leaves the shift mode out")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--spef-dir", default="build/signoff/mlsd/parasitics")
    parser.add_argument("--spef", help="SPEF of the database at the corner, instead of sign-off's")
    parser.add_argument("--signoff-odb", help="database that sign-off extracted, when run with -D build=...")
    parser.add_argument("--pattern", default=SETTINGS["CHECK_PATTERN"], help="regular expression of hold-fix names")
    parser.add_argument("--budget", type=float, default=BUDGET_PCT, help="percent of standard-cell area")
    parser.add_argument("--top", default="mlsd", help="top module of a Verilog netlist")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", default="build/checks/holdfix")
    parser.add_argument("--report", default="build/checks/holdfix.txt")
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)

    failures = []
    corners, lefs, rc = views()
    try:
        if not os.path.isfile(args.database):
            raise RuntimeError(f"missing {args.database}")
        corner_name, libs = corners[args.corner]
        for path in libs + [args.func] + ([args.shift] if args.shift != "none" else []):
            if not os.path.isfile(path):
                raise RuntimeError(f"missing {path}")
        if args.spef:
            if not os.path.isfile(args.spef) or os.path.getsize(args.spef) == 0:
                raise RuntimeError(f"missing or empty {args.spef}")
            spef, note = args.spef, f"read {args.spef}"
        else:
            spef, note = parasitics_for(args, corner_name)
        if args.database.endswith(".odb"):
            print(f"parasitics {args.corner}: {note}; {'SPEF' if spef else 'placement estimate'} used")
        cells, unclassified, not_buffers, std_area, tree_cells = run_session(args, "func", args.func, True, None,
                                                                 libs, lefs, rc, spef)
        if unclassified and args.shift != "none":
            found, unclassified, _, _, _ = run_session(args, "shift", args.shift, False, sorted(unclassified),
                                                    libs, lefs, rc, spef)
            cells.update(found)
    except (RuntimeError, KeyError, OSError) as error:
        print(f"FAIL  {error}")
        print("hold-fix check: FAIL (could not run)")
        return 1

    # FIGURES
    lines = []

    def figure(key, value, text=""):
        lines.append(f"{key} {value}")
        print(f"{key:28s} {value:>12}  {text}")

    print(f"database {args.database}, {args.corner} corner")
    parasitics = "spef" if spef else ("placement" if args.database.endswith(".odb") else "none")
    figure("holdfix_parasitics", parasitics, f"{args.corner} corner")
    total_count = len(cells) + len(unclassified)
    total_area = sum(float(entry[1]) for entry in cells.values()) + sum(float(e[1]) for e in unclassified.values())
    by_cell = sum(1 for entry in list(cells.values()) + list(unclassified.values()) if entry[2] == "cell")
    for name in CLASSES:
        members = [entry for entry in cells.values() if entry[3] == name]
        area = sum(float(entry[1]) for entry in members)
        figure(f"holdfix_{name}_count", len(members), TITLES[name])
        figure(f"holdfix_{name}_area_um2", f"{area:.1f}")
    reasons = {}
    for entry in cells.values():
        if entry[3] == "other":
            reasons.setdefault(entry[9], []).append(float(entry[1]))
    for reason, areas in sorted(reasons.items()):
        key = re.sub(r"[^a-z0-9]+", "_", reason.lower()).strip("_")
        figure(f"holdfix_other_{key}_count", len(areas), reason)
        figure(f"holdfix_other_{key}_area_um2", f"{sum(areas):.1f}")
    figure("holdfix_unclassified_count", len(unclassified), "no hold path through them")
    figure("holdfix_count", total_count, f"{total_count - by_cell} by name, {by_cell} delay cells by cell only")
    figure("holdfix_area_um2", f"{total_area:.1f}")
    figure("clock_tree_delay_cells", tree_cells, "delay cells that drive the clock tree, not counted")
    figure("std_area_um2", f"{std_area:.1f}", "fillers left out")
    percent = 100 * total_area / std_area if std_area else float("inf")
    figure("holdfix_area_pct", f"{percent:.2f}", f"budget under {args.budget}")

    # TABLE
    # Cells that fit none of the three classes get a row for each kind of
    # path that holds them, and cells on no hold path a row of their own.
    rows = []
    for name in CLASSES[:3]:
        areas = [float(entry[1]) for entry in cells.values() if entry[3] == name]
        rows.append((TITLES[name], areas, ""))
    for reason, areas in sorted(reasons.items()):
        rows.append(("other", areas, f"worst hold path: {reason}, no macro, scan or second clock on it"))
    if not reasons:
        rows.append(("other", [], ""))
    rows.append(("no hold path", [float(entry[1]) for entry in unclassified.values()],
                 "no hold path passes through them" if unclassified else ""))
    if not_buffers:
        rows.append(("not a buffer", [entry[2] for entry in not_buffers],
                     "named as hold fixes but not buffers, left out of the total"))
    print()
    print(f"{'class':14s} {'count':>6s} {'area_um2':>10s} {'pct_std':>8s}  reason")
    for title, areas, reason in rows:
        share = 100 * sum(areas) / std_area if std_area else float("inf")
        print(f"{title:14s} {len(areas):6d} {sum(areas):10.1f} {share:8.2f}  {reason}".rstrip())
    print(f"{'total':14s} {total_count:6d} {total_area:10.1f} {percent:8.2f}  budget under {args.budget}% "
          f"of {std_area:.1f} um2")
    print()

    if percent >= args.budget:
        failures.append(f"hold-fix cells take {percent:.2f}% of the standard-cell area, budget under {args.budget}%")
    if unclassified:
        failures.append(f"{len(unclassified)} hold-fix cells on no hold path: {', '.join(sorted(unclassified)[:10])}")
    if not_buffers:
        names = ", ".join(f"{name} ({master})" for name, master, _ in not_buffers[:10])
        failures.append(f"{len(not_buffers)} cells named as hold fixes are not buffers: {names}")
    worst = sorted(cells.items(), key=lambda item: float(item[1][4]))[:5]
    for name, entry in worst:
        print(f"  {name} {entry[0]} {TITLES[entry[3]]} hold slack {entry[4]} ns, {entry[5]} -> {entry[6]}")

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.work, "cells.txt"), "w") as handle:
        for name, entry in sorted(cells.items()):
            handle.write(f"{name} {' '.join(entry)}\n")
        for name, entry in sorted(unclassified.items()):
            handle.write(f"{name} {' '.join(entry)} unclassified\n")
    for text in failures:
        print(f"FAIL  {text}")
    print(f"hold-fix check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
