"""Floorplan of either level on OpenDB."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech  # noqa: E402

import macros  # noqa: E402
import pins  # noqa: E402
import scan  # noqa: E402

SITE = (0.054, 0.27)
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
halo = float(os.environ["MACRO_HALO"])
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/floorplan.tcl")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
report = []

# Scan flops first, so that the outline counts their area
replaced = scan.replace_flops(db, block)
report.append(f"scan flops: {replaced}")


def area_um2(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


cell_area = sum(area_um2(inst) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area_um2(inst) for inst in block.getInsts() if inst.getMaster().isBlock())
cell_count = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock())


def snap(value, step):
    return round(value / step) * step


def initialize(core_width, core_height, margin):
    die = (0, 0, core_width + 2 * margin, core_height + 2 * margin)
    core = (margin, margin, margin + core_width, margin + core_height)
    design.evalTclString(
        "initialize_floorplan -site asap7sc7p5t "
        f"-die_area {{{' '.join(f'{v:.3f}' for v in die)}}} -core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
    design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
    return core


if level == "hank_channel":
    # Core from the utilization target at the planned aspect, taps estimated from the rows
    utilization = float(os.environ["CORE_UTILIZATION"]) / 100
    aspect = float(os.environ["ASPECT_RATIO"])
    core_area = (cell_area + macro_area) / utilization
    for _ in range(3):
        width = math.sqrt(core_area / aspect)
        taps = (aspect * width / SITE[1]) * (width / TAP_DISTANCE + 2)
        core_area = (cell_area + macro_area + taps * TAP_AREA) / utilization
    width = snap(math.sqrt(core_area / aspect), SITE[0])
    height = snap(aspect * width, 2.16)
    margin = 2.16
    core = initialize(width, height, margin)
    fit = macros.place_partition_srams(block, core, halo, (SITE[0], 2.16))
    report.append(f"channel beside the corner SRAMs: {fit['channel']:.2f} um")
    report.append(f"north band: {fit['north_band']:.2f} um")
    if fit["channel"] < 2 * halo + 10 or fit["north_band"] < 15:
        raise RuntimeError("the SRAMs leave too little room for logic: check the outline")
else:
    # The partitions set the height; the outline ratio then leaves the east band
    partition = db.findMaster("hank_channel")
    partition_width = partition.getWidth() / dbu
    partition_height = partition.getHeight() / dbu
    west_band = float(os.environ["WEST_BAND"])
    north_strip = float(os.environ["NORTH_STRIP"])
    channel = float(os.environ["PARTITION_CHANNEL"])
    ratio = float(os.environ["OUTLINE_RATIO"])
    margin = 4.32
    partition_grid = (0.432, 4.32)
    pitch = math.floor((partition_width + channel) / partition_grid[0]) * partition_grid[0]
    sram_width = 33.25
    height = snap(partition_height + north_strip, 2.16)
    width = snap(ratio * (height + 2 * margin) - 2 * margin, SITE[0])
    core = initialize(width, height, margin)
    west_band = math.ceil(west_band / partition_grid[0]) * partition_grid[0]
    placed = macros.place_top_macros(block, core, halo, west_band, pitch, partition_grid, (SITE[0], 2.16))
    east_band = core[2] - (core[0] + west_band + 3 * pitch + partition_width)
    report.append(f"partition {partition_width:.2f} x {partition_height:.2f} um, channels {pitch - partition_width:.2f} um")
    report.append(f"east band: {east_band:.2f} um")
    if east_band < sram_width + 20:
        raise RuntimeError("the east band leaves too little room for the reorder logic")

# Taps, with rows cut around every macro and its halo
design.evalTclString(
    f"tapcell -distance {TAP_DISTANCE} -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {halo} -halo_width_y {halo}")

if level == "hank_channel":
    pins.place_partition_pins(design)
else:
    ram1 = macros.find_macro(block, "u_reorder_ram1.u_macro")
    pins.place_top_pins(design, ram1.getBBox().yMax() / dbu + halo)

core_width = (core[2] - core[0])
core_height = (core[3] - core[1])
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
tap_area = sum(area_um2(inst) for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
die = block.getDieArea()
report[:0] = [
    f"die: {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um",
    f"core: {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2)",
    f"standard cells: {cell_count} cells, {cell_area:.0f} um2 (taps excluded)",
    f"macros: {macro_area:.0f} um2",
    f"taps: {taps}, {tap_area:.0f} um2",
    f"utilization: {100 * (cell_area + macro_area + tap_area) / (core_width * core_height):.1f}%",
]
with open(f"{out}/reports/2_floorplan.rpt", "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))

design.writeDb(f"{out}/2_floorplan.odb")
design.evalTclString(f"write_sdc {out}/2_floorplan.sdc")
