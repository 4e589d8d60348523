"""Usage: openroad -no_init -no_splash -python -exit scripts/check_floorplan.py DATABASE.odb [LEVEL]"""

import fnmatch
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Utilization at global placement, cells, taps and macros over the core
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 3.0

MAX_CHAIN_FLOPS = 1200
MAX_CHANNEL_UM = 12.0

# Highest layer for signals and for supply, by level
LAYERS = {
    "hank_channel": ("M6", "M6"),
    "hank_pdc": ("M7", "M9"),
}

# Partition macros: the fakeram pins are on its west edge, so MY turns them east
PARTITION_MACROS = {
    "u_spectra_a0": "MY",
    "u_spectra_b0": "R0",
    "u_coef_bank0": "MY",
    "u_coef_bank1": "R0",
    "u_spectra_a1": "R0",
    "u_spectra_b1": "MY",
}

# Top pins: edge, and the share of the north edge (from west) where they may sit
TOP_PINS = [
    (["s_axis_in*"], "west", None),
    (["m_axis_out_*"], "east", None),
    (["s_axil_*"], "north", None),
    (["clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"], "north", (1 / 3, 2 / 3)),
    (["scan_en", "test_mode", "scan_in*", "scan_out*"], "north", (1 / 2, 1)),
]

CHAIN_CELLS = ("BUF", "INV", "HB")
# Buffers and inverters searched between two stops of a chain: at the top, the wire from
# the last flop of a chain on the west edge to its scan_out pin on the north edge takes
# 13 repeaters
MAX_CHAIN_STAGES = 40

results = []


def check(name, passed, detail):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def flow_setting(level, name):
    program = f"include flow/config.mk\n$(info $({name}))\nall: ;@:\n"
    found = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", f"LEVEL={level}",
                            f"FLOW_HOME={os.environ.get('FLOW_HOME', '/opt/orfs/flow')}"],
                           input=program, capture_output=True, text=True, cwd=ROOT, check=True)
    value = found.stdout.strip()
    if not value:
        raise RuntimeError(f"flow/config.mk sets no {name} for {level}")
    return value


def is_macro(inst):
    return inst.getMaster().isBlock()


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        used += box.getDX() * box.getDY()
    pct = 100.0 * used / (core.dx() * core.dy())
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    check("utilization", low <= pct <= high, f"{pct:.1f}% (planned {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")


def halos(block, level):
    """The keep-out is the halo that the flow gives tapcell: no row and no cell may enter it."""
    planned = float(flow_setting(level, "MACRO_HALO"))
    check("halos/flow", planned > 0, f"MACRO_HALO {planned:g} um")
    margin = round(planned * block.getDbUnitsPerMicron())
    keep_outs = []
    for inst in block.getInsts():
        if is_macro(inst) and inst.getMaster().getName().startswith("fakeram"):
            box = inst.getBBox()
            keep_outs.append((inst.getName(), box.xMin() - margin, box.yMin() - margin,
                              box.xMax() + margin, box.yMax() + margin))
    if not keep_outs:
        check("keep_outs", False, "no SRAM macro found")
        return

    def inside(box):
        for name, x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                return name
        return None

    rows = [row.getName() for row in block.getRows() if inside(row.getBBox())]
    check("keep_outs/rows", not rows, f"{len(rows)} rows enter the {planned:g} um keep-out of {len(keep_outs)} SRAMs")
    # Global placement leaves cells off the rows, a few of them on a macro's pin edge, and
    # legalization moves them onto rows outside the keep-out. Cells are judged after that.
    row_heights = {row.getBBox().yMin() for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not is_macro(inst) and inst.isPlaced()]
    if not all(inst.getBBox().yMin() in row_heights for inst in cells):
        print("note  keep_outs/cells: cells are not legalized yet, so only the rows were judged")
        return
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        name = inside(odb.Rect(x, y, x + 1, y + 1))
        if name:
            intruders.append(f"{inst.getName()} in {name}")
    check("keep_outs/cells", not intruders, f"{len(intruders)} cell centres inside an SRAM keep-out"
          + (f": {', '.join(intruders[:5])}" if intruders else ""))


def pin_edge(block, bterm):
    die = block.getDieArea()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    centre = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / die.dx()
    if box.yMax() >= die.yMax():
        return "north", centre
    if box.yMin() <= die.yMin():
        return "south", centre
    if box.xMin() <= die.xMin():
        return "west", centre
    if box.xMax() >= die.xMax():
        return "east", centre
    return "inside", centre


def signal_pins(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def partition_pins(block):
    pins = signal_pins(block)
    astray = [bterm.getName() for bterm in pins if pin_edge(block, bterm)[0] != "north"]
    check("pins", pins and not astray, f"{len(pins) - len(astray)} of {len(pins)} pins on the north edge"
          + (f"; elsewhere: {', '.join(astray[:8])}" if astray else ""))


def top_pins(block):
    for patterns, edge, span in TOP_PINS:
        pins = [bterm for bterm in signal_pins(block)
                if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)]
        astray = []
        for bterm in pins:
            found, centre = pin_edge(block, bterm)
            if found != edge or (span and not span[0] <= centre <= span[1]):
                astray.append(bterm.getName())
        where = edge if not span else f"{edge} edge between {span[0]:.2f} and {span[1]:.2f} of its width"
        check(f"pins/{patterns[0]}", pins and not astray, f"{len(pins) - len(astray)} of {len(pins)} on the {where}"
              + (f"; elsewhere: {', '.join(astray[:8])}" if astray else ""))


def find_macro(block, wrapper):
    pattern = re.compile(rf"(^|[./]){wrapper}([./]|$)")
    return [inst for inst in block.getInsts() if is_macro(inst) and pattern.search(inst.getName().replace("\\", ""))]


def partition_macros(block):
    for wrapper, orient in PARTITION_MACROS.items():
        found = find_macro(block, wrapper)
        if len(found) != 1:
            check(f"macro/{wrapper}", False, f"{len(found)} macros match")
            continue
        check(f"macro/{wrapper}", found[0].getOrient() == orient, f"{found[0].getOrient()} (planned {orient})")


def top_macros(block):
    for wrapper in ("u_reorder_ram0", "u_reorder_ram1"):
        found = find_macro(block, wrapper)
        if len(found) != 1:
            check(f"macro/{wrapper}", False, f"{len(found)} macros match")
            continue
        check(f"macro/{wrapper}", found[0].getOrient() == "R0", f"{found[0].getOrient()} (planned R0, pins west)")
    channels = []
    for index in range(4):
        found = [inst for inst in block.getInsts() if inst.getMaster().getName() == "hank_channel"
                 and re.search(rf"(^|[./])u_channel{index}$", inst.getName().replace("\\", ""))]
        if len(found) != 1:
            check(f"macro/u_channel{index}", False, f"{len(found)} partitions match")
            return
        channels.append(found[0])
        check(f"macro/u_channel{index}", found[0].getOrient() in ("R0", "MY"), f"{found[0].getOrient()} (R0 or MY, not rotated)")
    xs = [inst.getBBox().xMin() for inst in channels]
    ys = {inst.getBBox().yMin() for inst in channels}
    check("row", xs == sorted(xs) and len(ys) == 1, "u_channel0 to u_channel3 from west to east in one row")
    gaps = [microns(block, east.getBBox().xMin() - west.getBBox().xMax()) for west, east in zip(channels, channels[1:])]
    check("channels", all(0 <= gap <= MAX_CHANNEL_UM for gap in gaps),
          f"{', '.join(f'{gap:.2f}' for gap in gaps)} um between partitions (at most {MAX_CHANNEL_UM:g})")


def next_stop(net, seen):
    """The next scan flop, scan_out port or partition pin of a chain, searched through buffers and inverters."""
    queue, visited = [(net, 0)], set()
    while queue:
        net, depth = queue.pop(0)
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI" and inst.getName() not in seen:
                return "flop", inst
            if is_macro(inst) and iterm.getMTerm().getName().startswith("scan_in"):
                return "block", inst
        for bterm in net.getBTerms():
            if fnmatch.fnmatchcase(bterm.getName().replace("\\", ""), "scan_out*"):
                return "port", bterm
        if depth < MAX_CHAIN_STAGES:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith(CHAIN_CELLS) and iterm.isInputSignal():
                    queue.extend((term.getNet(), depth + 1) for term in inst.getITerms() if term.isOutputSignal())
    return None, None


def chains(block):
    """Follows each chain from its scan_in port through SI pins to a scan_out port."""
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        check("chains", False, "no scan flop in the database")
        return
    lengths, open_ends, seen = {}, [], set()
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not fnmatch.fnmatchcase(bterm.getName().replace("\\", ""), "scan_in*") or bterm.getNet() is None:
            continue
        count, net = 0, bterm.getNet()
        while True:
            kind, found = next_stop(net, seen)
            if kind != "flop":
                break
            seen.add(found.getName())
            count += 1
            net = found.findITerm("QN").getNet()
        if kind == "block" and count == 0:
            continue
        if kind != "port":
            open_ends.append(bterm.getName())
        lengths[bterm.getName()] = count
    if not any(lengths.values()):
        check("chains", False, f"{len(scan_flops)} scan flops, and no chain from a scan_in port reaches one")
        return
    longest = max(lengths.values())
    check("chains", longest <= MAX_CHAIN_FLOPS and not open_ends,
          f"{len(lengths)} chains, longest {longest} flops (at most {MAX_CHAIN_FLOPS})"
          + (f"; no scan_out at the end of {', '.join(open_ends)}" if open_ends else ""))
    check("chained_flops", len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops on a chain")


def layers(block, level):
    signal_top, supply_top = LAYERS[level]
    setting = flow_setting(level, "MAX_ROUTING_LAYER")
    check("layers/flow", setting == signal_top, f"MAX_ROUTING_LAYER {setting} (planned {signal_top})")
    tech = block.getTech()
    limit = tech.findLayer(signal_top).getRoutingLevel()
    high = sorted({box.getTechLayer().getName() for bterm in signal_pins(block) for bpin in bterm.getBPins()
                   for box in bpin.getBoxes() if box.getTechLayer().getRoutingLevel() > limit})
    check("layers/pins", not high, f"signal pins at {signal_top} or below" + (f"; found on {', '.join(high)}" if high else ""))
    limit = tech.findLayer(supply_top).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.add(layer.getName())
    check("layers/supply", not high, f"supply straps at {supply_top} or below" + (f"; found on {', '.join(sorted(high))}" if high else ""))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py DATABASE.odb [LEVEL]")
    path = sys.argv[1]
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    level = sys.argv[2] if len(sys.argv) > 2 else block.getName()
    if level not in LAYERS:
        sys.exit(f"check_floorplan: no plan for {level}")
    print(f"{level}: {path}")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    if level == "hank_channel":
        utilization(block)
        partition_pins(block)
        partition_macros(block)
    else:
        top_pins(block)
        top_macros(block)
    halos(block, level)
    chains(block)
    layers(block, level)
    failed = results.count(False)
    print(f"check_floorplan {level}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"check_floorplan: could not run: {error}")
    sys.exit(2)
