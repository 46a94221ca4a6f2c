#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

TM2_GDS = (134, 0)
TM2_NAME = "TopMetal2"
WIDE = 5.0        # a line wider than this
SPACE = 5.0       # needs this much space
RUN = 50.0        # where the parallel run is longer than this
DBU = 0.001


# DATABASE DUMP
def dump_database(database, output):
    """Runs inside OpenROAD's Python, writes the TopMetal2 rectangles in um."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != TM2_NAME:
                    continue
                lines.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == TM2_NAME:
                    lines.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), bterm.getName()))
    with open(output, "w") as handle:
        for x1, y1, x2, y2, name in lines:
            handle.write(f"{x1 / dbu} {y1 / dbu} {x2 / dbu} {y2 / dbu} {name}\n")


# LAYOUT
# A .rects file holds one "x1 y1 x2 y2" rectangle in um a line.
def read_rectangles(path, db):
    region = db.Region()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                x1, y1, x2, y2 = (round(float(v) / DBU) for v in fields[:4])
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if x2 <= x1 or y2 <= y1:
                raise ValueError(f"{path}:{number}: empty rectangle '{line.strip()}'")
            region.insert(db.Box(x1, y1, x2, y2))
    return region, DBU


def read_layout(path, db):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    layer = layout.find_layer(*TM2_GDS)
    if layer is None:
        raise ValueError(f"{path} has no layer {TM2_GDS[0]}/{TM2_GDS[1]}")
    # Copied, since a region on the iterator would go with the layout.
    region = db.Region()
    region.insert(tops[0].begin_shapes_rec(layer))
    # Rescale to 1 nm so that the limits below mean the same on every source.
    if abs(layout.dbu - DBU) > 1e-12:
        region = region.transformed(db.ICplxTrans(layout.dbu / DBU))
    return region, DBU


def load(path, db, work):
    extension = os.path.splitext(path)[1].lower()
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {path}")
    if extension in (".gds", ".gds2", ".oas"):
        return read_layout(path, db) + ("layout",)
    if extension == ".odb":
        rectangles = os.path.join(work, "tm2.rects")
        command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), "--dump", path, rectangles]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(rectangles):
            raise RuntimeError(f"database dump failed: {result.stdout[-800:]} {result.stderr[-800:]}")
        return read_rectangles(rectangles, db) + ("database",)
    if extension == ".rects":
        return read_rectangles(path, db) + ("rectangles",)
    raise ValueError(f"unknown layout format {path}")


# RULE
def widest(region, db):
    """Largest width in um that survives an opening of the merged shapes."""
    low, high = 0, 200000
    if region.is_empty():
        return 0.0
    while high - low > 10:
        middle = (low + high) // 2
        half = middle // 2
        if region.sized(-half).sized(half).is_empty():
            high = middle
        else:
            low = middle
    return low * DBU


def check(region, db):
    merged = region.merged()
    half = round(WIDE / 2 / DBU)
    # Shapes that survive an opening by half the width are wider than WIDE.
    wide = merged.sized(-half).sized(half)
    # Shielding is off, because each wide line is also in the first input and
    # its edges there would shield it from the neighbour being measured.
    violations = merged.separation_check(wide, round(SPACE / DBU), False, db.Metrics.Euclidian,
                                         None, round(RUN / DBU) + 1, None, False)
    places = sorted({pair.bbox() for pair in violations.each()}, key=lambda box: (box.left, box.bottom))
    nearest = None
    if not wide.is_empty():
        pairs = merged.separation_check(wide, round(10 * SPACE / DBU), False, db.Metrics.Euclidian,
                                        None, round(RUN / DBU) + 1, None, False)
        if pairs.count():
            nearest = min(pair.distance() for pair in pairs.each()) * DBU
    return merged, wide, places, nearest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", default="build/flow/2_pdn.odb")
    parser.add_argument("--report", default="build/checks/tm2.txt")
    parser.add_argument("--dump", nargs=2, metavar=("DATABASE", "OUTPUT"), help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.dump:
        dump_database(*args.dump)
        return 0

    if os.path.exists(args.report):
        os.remove(args.report)
    try:
        # klayout.db is in $PYTHON_EXE, odb only in OpenROAD's Python
        import klayout.db as db
        with tempfile.TemporaryDirectory() as work:
            region, _, source = load(args.layout, db, work)
        if region.is_empty():
            raise ValueError(f"no TopMetal2 shape in {args.layout}")
        merged, wide, places, nearest = check(region, db)
        width = widest(merged, db)
    except Exception as error:
        print(f"FAIL  TopMetal2 spacing: {error}")
        print("TM2 spacing check: FAIL (could not run)")
        return 1

    print(f"{source} {args.layout}, TopMetal2 {'drawing 134/0' if source == 'layout' else 'supply wires and pins'}")
    figures = [
        ("tm2_shapes", region.count(), "shapes read"),
        ("tm2_widest_um", f"{width:.2f}", f"widest line, rule applies above {WIDE}"),
        ("tm2_wide_shapes", wide.count(), f"merged shapes wider than {WIDE} um"),
        ("tm2_wide_nearest_um", "none" if nearest is None else f"{nearest:.3f}",
         f"nearest neighbour of a wide line over a run above {RUN} um"),
        ("tm2_br_violations", len(places), f"places with a space under {SPACE} um"),
    ]
    for key, value, text in figures:
        print(f"{key:22s} {value:>10}  {text}")
    for box in places[:10]:
        print(f"  TM2.bR {box.height() * DBU if box.width() > box.height() else box.width() * DBU:.3f} um between "
              f"({box.left * DBU:.2f}, {box.bottom * DBU:.2f}) and ({box.right * DBU:.2f}, {box.top * DBU:.2f})")

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("".join(f"{key} {value}\n" for key, value, _ in figures))
    failed = len(places) > 0
    print(f"TM2 spacing check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
