"""Macro placement by query: SRAMs of the partition, SRAMs and partitions of the top."""

import odb


def find_macro(block, pattern):
    """The one block instance whose hierarchical name ends with pattern."""
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getName().replace("\\", "").endswith(pattern)]
    if len(found) != 1:
        raise RuntimeError(f"expected one macro matching {pattern}, found {[inst.getName() for inst in found]}")
    return found[0]


def place(block, inst, x_um, y_um, orient, grid):
    """Fix a macro with its lower left corner at (x, y), given in um on the placement grid."""
    dbu = block.getDbUnitsPerMicron()
    x = round(x_um * dbu)
    y = round(y_um * dbu)
    step_x, step_y = (round(step * dbu) for step in grid)
    if x % step_x or y % step_y:
        raise RuntimeError(f"{inst.getName()} at ({x_um}, {y_um}) is off the {grid} um grid")
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def snap_up(value, step):
    return -(-round(value * 1000) // round(step * 1000)) * step


def snap_down(value, step):
    return (round(value * 1000) // round(step * 1000)) * step


def place_partition_srams(block, core, halo, grid):
    """Corner SRAMs at the south corners, coefficient banks above them on the west and east
    edges, and the second spectra pair back to back at the south edge centre."""
    left, bottom, right, top = core
    step_x, step_y = grid
    a0 = find_macro(block, "u_spectra_a0.u_macro")
    b0 = find_macro(block, "u_spectra_b0.u_macro")
    a1 = find_macro(block, "u_spectra_a1.u_macro")
    b1 = find_macro(block, "u_spectra_b1.u_macro")
    bank0 = find_macro(block, "u_coef_bank0.u_macro")
    bank1 = find_macro(block, "u_coef_bank1.u_macro")
    dbu = block.getDbUnitsPerMicron()
    width = a0.getMaster().getWidth() / dbu
    height = a0.getMaster().getHeight() / dbu

    # Pins face the logic: MY puts the west-edge pins of the fakeram on its east side
    # The SRAM width is not a whole number of sites, so the east ones stop short of the
    # core edge by less than a site, which no row can use
    east = snap_down(right - width, step_x)
    place(block, a0, left, bottom, "MY", grid)
    place(block, b0, east, bottom, "R0", grid)
    bank_y = snap_up(bottom + height + 2 * halo, step_y)
    place(block, bank0, left, bank_y, "MY", grid)
    place(block, bank1, east, bank_y, "R0", grid)

    centre = (left + right) / 2
    a1_x = snap_down(centre - width, step_x)
    b1_x = snap_up(a1_x + width, step_x)
    place(block, a1, a1_x, bottom, "R0", grid)
    place(block, b1, b1_x, bottom, "MY", grid)

    channel = a1_x - (left + width)
    north_band = top - (bank_y + bank0.getMaster().getHeight() / dbu)
    return {"channel": channel, "north_band": north_band}


def place_top_macros(block, core, halo, west_band, pitch, partition_grid, sram_grid):
    """Partitions in a row from the west band eastward, channel 0 first; the reorder SRAMs
    stacked against the east edge with their pins west."""
    left, bottom, right, top = core
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "hank_channel"),
                        key=lambda inst: inst.getName())
    if len(partitions) != 4:
        raise RuntimeError(f"expected four partitions, found {len(partitions)}")
    for index, inst in enumerate(partitions):
        if not inst.getName().endswith(f"u_channel{index}"):
            raise RuntimeError(f"partition {index} is {inst.getName()}")
        place(block, inst, left + west_band + index * pitch, bottom, "R0", partition_grid)

    dbu = block.getDbUnitsPerMicron()
    ram0 = find_macro(block, "u_reorder_ram0.u_macro")
    ram1 = find_macro(block, "u_reorder_ram1.u_macro")
    width = ram0.getMaster().getWidth() / dbu
    height = ram0.getMaster().getHeight() / dbu
    east = snap_down(right - width, sram_grid[0])
    place(block, ram0, east, bottom, "R0", sram_grid)
    place(block, ram1, east, snap_up(bottom + height + 2 * halo, sram_grid[1]), "R0", sram_grid)
    return partitions
