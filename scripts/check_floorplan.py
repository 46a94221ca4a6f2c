#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys

import odb  # only in OpenROAD's Python (openroad -python)

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
FREEZE_CELL_AREA = 2469086.0   # um2, netlist of the RTL freeze after scan replacement
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO_PIN = 5.0
HALO_OTHER = 20.0
CHANNELS = (100.0, 44.0)   # channel of a macro pair, and the fallback for a short core
ORIENTATIONS = ("R0", "MX")
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_COUNT = 10
CAPTURE_DISTANCE = 50.0
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PIN_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
CHAINS = 16
CHAIN_BALANCE = 0.05
SIDES = {
    "west": ["s_axis_*", "rst_adc_n", "rst_core_n"],
    "east": ["m_axis_*", "clk_pkt", "rst_pkt_n"],
    "north": ["clk_adc", "clk_core"],
    "south": ["clk_scan", "test_mode", "scan_en", "scan_in*", "scan_out*"],
}
CLOCK_PIN_PAIR = 50.0     # clk_adc and clk_core side by side
COLUMN_MACROS = 6         # sample buffer, west column
ROW_MACROS = 2            # context, in each of the north and south rows
OPEN_SPAN_SIDES = ("north", "south")
SYNCHRONIZER_FIRST = ["*.stage1_reg", "*.async_stage1_reg", "*.sync_stage1_reg"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{'  ' + detail if detail else ''}")
        if not ok:
            self.failures += 1
        return ok


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cannot read {path}")
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(r):
    return (r[2] - r[0]) * (r[3] - r[1])


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def is_macro(inst):
    return inst.getMaster().isBlock()


def clean(name):
    return name.replace("\\", "")


# SETTINGS
def check_settings(report, settings):
    report.check(float(settings.get("UTILIZATION", 0)) == UTILIZATION, "setting UTILIZATION",
                 settings.get("UTILIZATION", "missing"))
    report.check(float(settings.get("OUTLINE_CELL_AREA", 0)) == FREEZE_CELL_AREA, "setting OUTLINE_CELL_AREA",
                 settings.get("OUTLINE_CELL_AREA", "missing"))
    report.check(float(settings.get("ASPECT", 0)) == ASPECT, "setting ASPECT", settings.get("ASPECT", "missing"))
    report.check(float(settings.get("HALO_PIN", -1)) == HALO_PIN and float(settings.get("HALO_OTHER", -1)) == HALO_OTHER,
                 "setting macro halos", f"{settings.get('HALO_PIN')} / {settings.get('HALO_OTHER')}")
    report.check(int(settings.get("SCAN_CHAINS", 0)) == CHAINS, "setting SCAN_CHAINS", settings.get("SCAN_CHAINS", "missing"))
    layers = settings.get("SIGNAL_LAYERS", "")
    match = re.match(r"(\w+)-(\w+)$", layers)
    ok = bool(match) and match.group(1) in SIGNAL_LAYERS and match.group(2) in SIGNAL_LAYERS
    report.check(ok, "setting SIGNAL_LAYERS within Metal1 to Metal5", layers or "missing")


# OUTLINE AND UTILIZATION
def check_outline(report, block, label):
    core = rect(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"{label}: core aspect west to east",
                 f"{width:.1f} x {height:.1f} um, {aspect:.3f}")
    return core


def utilization(block, core):
    cells = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                for inst in block.getInsts())
    return cells / area(core)


def check_utilization(report, block, core):
    # The outline is sized for the netlist of the RTL freeze. A later netlist
    # keeps that outline and starts at its own utilization.
    value = FREEZE_CELL_AREA / area(core)
    report.check(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan: outline at the freeze utilization",
                 f"{value:.4f} against {UTILIZATION}")
    print(f"INFO  starting utilization of this netlist {utilization(block, core):.4f}")


# MACROS
def halo_rect(block, inst):
    box = rect(block, inst.getBBox())
    pin_up = inst.getOrient() == "MX"
    bottom = HALO_OTHER if pin_up else HALO_PIN
    top = HALO_PIN if pin_up else HALO_OTHER
    return (box[0] - HALO_OTHER, box[1] - bottom, box[2] + HALO_OTHER, box[3] + top)


def check_macros(report, block):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    report.check(len(macros) == MACRO_COUNT and all(m.getMaster().getName() == MACRO for m in macros),
                 "macros", f"{len(macros)} of {MACRO}")
    bad = [clean(m.getName()) + " " + m.getOrient() for m in macros if m.getOrient() not in ORIENTATIONS]
    report.check(not bad, "macro orientation R0 or MX", ", ".join(bad))
    unfixed = [clean(m.getName()) for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.check(not unfixed, "macros fixed", ", ".join(unfixed))

    # The west column holds face-to-face pairs: each MX macro faces an R0
    # macro above it across one channel.
    core = rect(block, block.getCoreArea())
    middle = (core[0] + core[2]) / 2
    column = [m for m in macros if rect(block, m.getBBox())[2] < middle]
    rows = [m for m in macros if m not in column]
    faults = []
    for lower in (m for m in column if m.getOrient() == "MX"):
        low = rect(block, lower.getBBox())
        partners = []
        for upper in (m for m in column if m.getOrient() == "R0"):
            up = rect(block, upper.getBBox())
            gap = up[1] - low[3]
            if abs(up[0] - low[0]) < 0.01 and any(abs(gap - c) < 1.0 for c in CHANNELS):
                partners.append(upper)
        if len(partners) != 1:
            faults.append(clean(lower.getName()))
    faced = sum(1 for m in column if m.getOrient() == "R0")
    report.check(len(column) == COLUMN_MACROS and not faults and faced == COLUMN_MACROS // 2,
                 "west column of pairs facing a channel", ", ".join(faults) or f"{faced} pairs")

    # The context rows stand flush with the north and south core edges at the
    # east end, pin edges facing the engine: R0 in the north row, MX in the south.
    north = [m for m in rows if abs(rect(block, m.getBBox())[3] - core[3]) < 1.0 and m.getOrient() == "R0"]
    south = [m for m in rows if abs(rect(block, m.getBBox())[1] - core[1]) < 1.0 and m.getOrient() == "MX"]
    stray = [clean(m.getName()) + " " + m.getOrient() for m in rows if m not in north and m not in south]
    report.check(len(north) == ROW_MACROS and len(south) == ROW_MACROS and not stray,
                 "context rows on the north and south edges, pins facing the engine",
                 ", ".join(stray) or f"{len(north)} north, {len(south)} south")
    east = [clean(r[-1].getName()) for r in (north, south)
            if r and abs(max(rect(block, m.getBBox())[2] for m in r) - core[2]) > 1.0]
    report.check(not east and north and south, "context rows end at the east core edge", ", ".join(east))

    # Stored halos
    wrong = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is None:
            wrong.append(clean(inst.getName()) + " none")
            continue
        stored = tuple(microns(block, v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()))
        # Stored in the master's frame, whose bottom edge holds the pins.
        expected = (HALO_OTHER, HALO_PIN, HALO_OTHER, HALO_OTHER)
        if any(abs(a - b) > 0.001 for a, b in zip(stored, expected)):
            wrong.append(f"{clean(inst.getName())} {stored}")
    report.check(not wrong, "macro halos 5 um on the pin side, 20 um elsewhere", ", ".join(wrong))
    return macros, column, north, south


def check_keepouts(report, block, macros, legal):
    # Keep-outs are held on the legalized database only, because global
    # placement leaves cells over the macros and in their halos until then.
    if not legal:
        print("SKIP  no cell inside a macro keep-out: not legalized, held by make check-floorplan after detailed placement")
        return
    zones = [(clean(m.getName()), halo_rect(block, m)) for m in macros]
    intruders = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        box = rect(block, inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{clean(inst.getName())} in {name}")
                break
    report.check(not intruders, "no cell inside a macro keep-out",
                 f"{len(intruders)}: " + ", ".join(intruders[:5]) if intruders else "")


def check_placed(report, block):
    unplaced = [clean(i.getName()) for i in block.getInsts() if not i.isPlaced()]
    report.check(not unplaced, "every instance placed", f"{len(unplaced)}: " + ", ".join(unplaced[:5]) if unplaced else "")


# PINS
def check_pins(report, block, column, north, south):
    die = rect(block, block.getDieArea())
    found = {}
    wrong_side, wrong_layer, unplaced = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        layers = {box.getTechLayer().getName() for box in boxes}
        if not layers <= set(PIN_LAYERS):
            wrong_layer.append(f"{name} {','.join(sorted(layers))}")
        box = rect(block, bterm.getBBox())
        edges = {"west": box[0] <= die[0] + 0.01, "east": box[2] >= die[2] - 0.01,
                 "south": box[1] <= die[1] + 0.01, "north": box[3] >= die[3] - 0.01}
        side = [s for s, patterns in SIDES.items() if matches(name, patterns)]
        if len(side) != 1 or not edges[side[0]]:
            wrong_side.append(f"{name} {side}")
        found[name] = box
    report.check(not unplaced, "every port has a pin", ", ".join(unplaced))
    report.check(not wrong_side, "pins on their edges", ", ".join(wrong_side[:8]))
    report.check(not wrong_layer, "pins on Metal2 to Metal5", ", ".join(wrong_layer[:8]))

    # North and south pins stand in the open span between the column and the
    # rows, and the east pins between the rows.
    if not (column and north and south):
        report.check(False, "pins against the macro column and rows", "no column or rows to measure from")
        return
    span = (max(rect(block, m.getBBox())[2] for m in column) + HALO_OTHER,
            min(rect(block, m.getBBox())[0] for m in north + south) - HALO_OTHER)
    between = (max(rect(block, m.getBBox())[3] for m in south) + HALO_PIN,
               min(rect(block, m.getBBox())[1] for m in north) - HALO_PIN)
    outside = []
    for name, box in found.items():
        side = [s for s, patterns in SIDES.items() if matches(name, patterns)]
        if side and side[0] in OPEN_SPAN_SIDES and not (span[0] <= box[0] and box[2] <= span[1]):
            outside.append(f"{name} x {box[0]:.1f}")
        if side == ["east"] and not (between[0] <= box[1] and box[3] <= between[1]):
            outside.append(f"{name} y {box[1]:.1f}")
    report.check(not outside, "north and south pins in the open span, east pins between the rows",
                 ", ".join(outside[:8]) or f"span x {span[0]:.1f} to {span[1]:.1f}, rows apart y {between[0]:.1f} to {between[1]:.1f}")

    clocks = {}
    for name in ("clk_adc", "clk_core", "clk_scan"):
        if name in found:
            clocks[name] = (found[name][0] + found[name][2]) / 2
    if report.check(len(clocks) == 3, "clock pins present"):
        report.check(abs(clocks["clk_adc"] - clocks["clk_core"]) <= CLOCK_PIN_PAIR, "clk_adc beside clk_core",
                     f"{abs(clocks['clk_adc'] - clocks['clk_core']):.1f} um apart")

    supply = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    layers = {box.getTechLayer().getName() for b in supply for pin in b.getBPins() for box in pin.getBoxes()}
    report.check(bool(supply) and layers == {"TopMetal2"}, "supply pins on TopMetal2", ",".join(sorted(layers)))


# ROUTING LAYERS
def check_wires(report, block):
    above, routed = set(), 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                above.add(clean(net.getName()))
    report.check(not above, "signal wires on Metal1 to Metal5",
                 ", ".join(sorted(above)[:5]) if above else f"{routed} routed nets")


# CAPTURE FLOPS
def loads_through_buffers(net, seen=None):
    seen = seen if seen is not None else set()
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|dlygate)", master):
            out = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
            if out is not None and out.getNet() is not None and out.getNet().getId() not in seen:
                seen.add(out.getNet().getId())
                found.extend(loads_through_buffers(out.getNet(), seen))
        else:
            found.append(iterm)
    return found


def centre(block, box):
    r = rect(block, box)
    return ((r[0] + r[2]) / 2, (r[1] + r[3]) / 2)


def check_capture(report, block, macros):
    captured, far = 0, []
    for macro in macros:
        for iterm in macro.getITerms():
            name = iterm.getMTerm().getName()
            if not re.match(r"[AB]_DOUT\[", name) or iterm.getNet() is None:
                continue
            pin = centre(block, iterm.getBBox())
            for load in loads_through_buffers(iterm.getNet()):
                if load.getMTerm().getName() != "D" or not load.getInst().getMaster().isSequential():
                    continue
                captured += 1
                cell = centre(block, load.getInst().getBBox())
                distance = math.dist(pin, cell)
                if distance > CAPTURE_DISTANCE:
                    far.append(f"{clean(load.getInst().getName())} {distance:.0f} um from {clean(macro.getName())}/{name}")
    report.check(captured > 0, "capture flops found", f"{captured}")
    report.check(not far, f"capture flops within {CAPTURE_DISTANCE:.0f} um of their macro pins",
                 f"{len(far)} far: " + ", ".join(far[:5]) if far else "")


# SCAN CHAINS
def chain_successors(net):
    """Scan inputs, lockup latches and output ports that the net reaches through buffers."""
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD":
            found.append(("flop", inst))
        elif pin == "D" and master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate"):
            found.append(("lockup", inst))
        elif re.match(r"sg13g2_buf_", master):
            out = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
            if out is not None and out.getNet() is not None:
                found.extend(chain_successors(out.getNet()))
    return found


def output_net(inst):
    term = inst.findITerm("Q")
    return term.getNet() if term is not None else None


def check_scan(report, block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    plain_first = [clean(i.getName()) for i in block.getInsts()
                   if matches(clean(i.getName()), SYNCHRONIZER_FIRST) and i.findITerm("SCD") is not None]
    report.check(not plain_first, "synchronizer first stages are plain flops", ", ".join(plain_first[:5]))

    lengths, faults, visited, lockups = [], [], set(), 0
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            faults.append(f"scan_in[{index}] missing")
            continue
        net, count, last, end = port.getNet(), 0, None, None
        for _ in range(len(scan_flops) + 64):
            successors = chain_successors(net)
            if len(successors) != 1:
                faults.append(f"chain {index} forks or stops after {count} flops")
                break
            kind, item = successors[0]
            if kind == "port":
                end = item
                break
            if kind == "lockup":
                lockups += 1
            else:
                if item.getName() in visited:
                    faults.append(f"chain {index} revisits {clean(item.getName())}")
                    break
                visited.add(item.getName())
                count += 1
                last = item
            net = output_net(item)
            if net is None:
                faults.append(f"chain {index} stops at {clean(item.getName())}")
                break
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        if last is not None and matches(clean(last.getName()), SYNCHRONIZER_FIRST):
            faults.append(f"chain {index} ends on a synchronizer first stage")
        lengths.append(count)

    report.check(not faults, f"{CHAINS} chains from scan_in to scan_out", "; ".join(faults[:5]))
    missing = len(scan_flops - visited)
    report.check(missing == 0 and scan_flops, "every scan flop on a chain",
                 f"{len(visited)} of {len(scan_flops)} stitched, {lockups} lockup latches")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= CHAIN_BALANCE, "chain lengths within 5%",
                     f"{min(lengths)} to {max(lengths)} ({100 * spread:.1f}%)")
    else:
        report.check(False, "chain lengths within 5%", "no chain traced")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="database after floorplan and scan replacement")
    parser.add_argument("placed", help="database after placement and scan stitching")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    args = parser.parse_args()

    report = Report()
    check_settings(report, read_settings(args.settings))

    _, floorplan = load(args.floorplan)
    core = check_outline(report, floorplan, "floorplan")
    check_utilization(report, floorplan, core)

    _, placed = load(args.placed)
    core = check_outline(report, placed, "placed")
    print(f"INFO  placed utilization {utilization(placed, core):.4f}")
    check_placed(report, placed)
    macros, column, north, south = check_macros(report, placed)
    check_keepouts(report, placed, macros, not args.global_placement)
    check_pins(report, placed, column, north, south)
    check_wires(report, placed)
    check_capture(report, placed, macros)
    check_scan(report, placed)

    print(f"floorplan check: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.stdout.flush()
    # Leave directly, because OpenROAD's Python prints a traceback for SystemExit.
    os._exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
