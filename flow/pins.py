"""Pin placement: interfaces grouped along their edges, bits in order, on routing tracks."""

import re


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name.replace("\\", ""))
    return (match.group(1), int(match.group(2))) if match else (name.replace("\\", ""), -1)


def ports(block, patterns):
    """Ports whose names match any of the patterns, in the order of the patterns, then by bit."""
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    chosen = []
    for pattern in patterns:
        matching = sorted((name for name in names if re.fullmatch(pattern, port_key(name)[0])), key=port_key)
        chosen.extend(name for name in matching if name not in chosen)
    return chosen


def place_groups(design, edge, groups, start_um, end_um, layer, pitch_tracks):
    """Spread groups of pins over [start, end] along one edge, a fixed pitch inside a group
    and equal gaps between groups."""
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech_layer = block.getTech().findLayer(layer)
    vertical = edge in ("north", "south")
    track_grid = block.findTrackGrid(tech_layer)
    origin, count, step = (track_grid.getGridPatternX(0) if vertical else track_grid.getGridPatternY(0))
    pitch = step * pitch_tracks

    start = round(start_um * dbu)
    end = round(end_um * dbu)
    pin_count = sum(len(group) for group in groups)
    gap = (end - start - pitch * (pin_count - len(groups))) // max(1, len(groups) - 1)
    if gap < pitch:
        raise RuntimeError(f"{pin_count} pins do not fit on the {edge} edge between {start_um} and {end_um} um")

    width = tech_layer.getWidth()
    depth = 4 * width
    position = start
    placed = []
    for group in groups:
        for name in group:
            track = origin + -(-(position - origin) // step) * step
            if vertical:
                x, y = track, (die.yMax() if edge == "north" else die.yMin())
                size = (width, depth)
            else:
                x, y = (die.xMax() if edge == "east" else die.xMin()), track
                size = (depth, width)
            design.evalTclString(
                f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu} {y / dbu}}} "
                f"-pin_size {{{size[0] / dbu} {size[1] / dbu}}} -force_to_die_boundary")
            placed.append(name)
            position = track + pitch
        position += gap - pitch
    return placed


def partition_groups(block):
    """North edge of the partition, west to east: bin input, parameters, clock and reset,
    control and status, phase statistic, combined output, scan."""
    return [
        ports(block, [r"scan_en", r"scan_in"]),
        ports(block, [r"in_valid", r"in_data", r"in_radius", r"in_last", r"in_credit"]),
        ports(block, [r"par_weight_x", r"par_weight_y", r"par_step_shift", r"par_smooth_shift"]),
        ports(block, [r"clk_core", r"rst_core_n"]),
        ports(block, [r"ctl_.*", r"sts_.*"]),
        ports(block, [r"stat_valid", r"stat_drop", r"stat_rho_re", r"stat_rho_im"]),
        ports(block, [r"out_valid", r"out_data", r"out_last", r"out_hold"]),
        ports(block, [r"scan_out"]),
    ]


def place_partition_pins(design, core_width_fraction=0.9):
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    margin = width * (1 - core_width_fraction) / 2
    groups = [group for group in partition_groups(block) if group]
    placed = place_groups(design, "north", groups, die.xMin() / dbu + margin, die.xMax() / dbu - margin, "M5", 3)
    check_all_placed(block, placed)


def place_top_pins(design, east_pins_bottom_um):
    """Spectra in on the upper part of the west edge, combined out on the east edge above the
    SRAMs, AXI4-Lite on the north edge west of centre, clocks and resets at the centre, test
    ports to the east."""
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    x0, y0, x1, y1 = (value / dbu for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    width = x1 - x0
    placed = []

    links = [ports(block, [rf"s_axis_in{link}_tdata", rf"s_axis_in{link}_tvalid", rf"s_axis_in{link}_tlast"])
             for link in (3, 2, 1, 0)]
    # The ingress registers sit between their pins and the north strip, so the links keep
    # to the upper part of the edge.
    placed += place_groups(design, "west", links, y1 - 130, y1 - 8, "M4", 3)
    # The four tready pins sit together at the top of the edge, nearest the north strip:
    # their registers take the credits from the distribution there, and the core reset
    # pin gates them through a wire from the north edge that leaves 309 ps.
    ready = [ports(block, [rf"s_axis_in{link}_tready" for link in (3, 2, 1, 0)])]
    placed += place_groups(design, "west", ready, y1 - 6, y1 - 3, "M4", 3)

    output = [ports(block, [r"m_axis_out_tdata", r"m_axis_out_tvalid", r"m_axis_out_tlast",
                            r"m_axis_out_tdest", r"m_axis_out_tready"])]
    placed += place_groups(design, "east", output, east_pins_bottom_um, y1 - 2, "M4", 2)

    axi = [ports(block, [rf"s_axil_{channel}.*"]) for channel in ("aw", "w", "b", "ar", "r")]
    placed += place_groups(design, "north", axi, x0 + 0.15 * width, x0 + 0.45 * width, "M5", 3)
    clocks = [ports(block, [r"rst_core_n", r"clk_core"]), ports(block, [r"clk_cfg", r"rst_cfg_n"])]
    placed += place_groups(design, "north", clocks, x0 + 0.49 * width, x0 + 0.51 * width, "M5", 4)
    test = [ports(block, [r"scan_en", r"test_mode"]), ports(block, [r"scan_in"]), ports(block, [r"scan_out"])]
    placed += place_groups(design, "north", test, x0 + 0.6 * width, x0 + 0.9 * width, "M5", 3)
    check_all_placed(block, placed)


def check_all_placed(block, placed):
    missing = sorted(bterm.getName() for bterm in block.getBTerms()
                     if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed)
    if missing:
        raise RuntimeError(f"ports without a place: {missing}")
