#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import odb  # only in OpenROAD's Python (openroad -python)

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
FREEZE_CELL_AREA = 2469086.0   # um2, netlist of the RTL freeze after scan replacement
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
FILLERS = ("sg13g2_fill_*", "sg13g2_decap_*")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("SCAN_MAP", "NOSCAN"):
        if key not in settings:
            raise ValueError(f"{key} missing from {path}")
    return settings


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db, db.getChip().getBlock()


def is_filler(master):
    return master.getType() == "CORE_SPACER" or any(fnmatch.fnmatchcase(master.getName(), p) for p in FILLERS)


def areas(db, block, settings=None):
    """Standard-cell and macro area in um2, fillers left out.

    With settings, a flop that scan replacement would swap is counted at
    the area of its scan twin, so the figure is the one after replacement
    whether or not the database has been through it.
    """
    dbu = block.getDbUnitsPerMicron()
    scan_map = {}
    noscan = []
    if settings:
        for pair in settings["SCAN_MAP"].split():
            plain, scan = pair.split("=")
            master = db.findMaster(scan)
            if master is None:
                raise RuntimeError(f"scan cell {scan} not in the database's libraries")
            scan_map[plain] = master
        noscan = settings["NOSCAN"].split()

    std, macro, fillers, unswapped = 0.0, 0.0, 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            fillers += 1
            continue
        name = inst.getName().replace("\\", "")
        if master.getName() in scan_map and not any(fnmatch.fnmatchcase(name, p) for p in noscan):
            master = scan_map[master.getName()]
            unswapped += 1
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro += area
        else:
            std += area
    return std, macro, fillers, unswapped


def outline(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    return ((core.dx() / dbu, core.dy() / dbu), (die.dx() / dbu, die.dy() / dbu))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", nargs="?", default="build/flow/1_floorplan.odb")
    parser.add_argument("--final", default="build/flow/6_final.odb",
                        help="final database, for information only ('none' leaves it out and says so)")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--target", type=float, default=UTILIZATION)
    parser.add_argument("--aspect", type=float, default=ASPECT)
    parser.add_argument("--report", default="build/checks/utilization.txt")
    args = parser.parse_args()

    figures = []
    failures = []
    if os.path.exists(args.report):
        os.remove(args.report)

    def figure(key, value, text):
        figures.append(f"{key} {value}")
        print(f"{key:28s} {value:>12}  {text}")

    # STARTING UTILIZATION
    try:
        settings = read_settings(args.settings)
        db, block = load(args.floorplan)
        std, macro, fillers, unswapped = areas(db, block, settings)
        (core_width, core_height), (die_width, die_height) = outline(block)
    except Exception as error:
        print(f"FAIL  starting utilization: {error}")
        print("utilization check: FAIL (could not run)")
        return 1
    print(f"floorplan {args.floorplan}")
    core_area = core_width * core_height
    utilization = (std + macro) / core_area
    outline_utilization = FREEZE_CELL_AREA / core_area
    aspect = core_width / core_height
    figure("start_std_area_um2", f"{std:.1f}", f"standard cells after scan replacement ({unswapped} flops counted at their scan twin)")
    figure("start_macro_area_um2", f"{macro:.1f}", "macros")
    figure("core_area_um2", f"{core_area:.1f}", f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
    figure("outline_utilization_pct", f"{100 * outline_utilization:.2f}",
           f"netlist of the RTL freeze in this outline, target {100 * args.target:.1f} +- {100 * UTILIZATION_TOLERANCE:.1f}")
    figure("start_utilization_pct", f"{100 * utilization:.2f}", "this netlist in the same outline, for information")
    figure("core_aspect", f"{aspect:.4f}", f"width over height, target {args.aspect} +- {100 * ASPECT_TOLERANCE:.0f}%")
    # The outline is sized for the netlist of the RTL freeze and kept for
    # later netlists, which start at their own utilization.
    if abs(outline_utilization - args.target) > UTILIZATION_TOLERANCE:
        failures.append(f"outline utilization {100 * outline_utilization:.2f}% outside {100 * args.target:.1f} +- {100 * UTILIZATION_TOLERANCE:.1f}%")
    if settings.get("OUTLINE_CELL_AREA") is None or float(settings["OUTLINE_CELL_AREA"]) != FREEZE_CELL_AREA:
        failures.append(f"setting OUTLINE_CELL_AREA {settings.get('OUTLINE_CELL_AREA', 'missing')} is not the freeze cell area {FREEZE_CELL_AREA}")
    if abs(aspect - args.aspect) > args.aspect * ASPECT_TOLERANCE:
        failures.append(f"core aspect {aspect:.4f} is not {args.aspect}:1 with the long side west to east")

    # FINAL UTILIZATION
    if args.final == "none":
        print("final utilization not measured (--final none)")
    else:
        try:
            db, block = load(args.final)
            std, macro, fillers, _ = areas(db, block)
            (core_width, core_height), _ = outline(block)
        except Exception as error:
            failures.append(f"final utilization: {error}")
        else:
            print(f"final {args.final}")
            figure("final_std_area_um2", f"{std:.1f}", f"standard cells, {fillers} fillers left out")
            figure("final_utilization_pct", f"{100 * (std + macro) / (core_width * core_height):.2f}", "for information")

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(figures) + "\n")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"utilization check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    # Leave directly, because OpenROAD's Python prints a traceback for sys.exit.
    status = main()
    sys.stdout.flush()
    os._exit(status)
