#!/usr/bin/env python3
"""SLVT share, clock-gated flops, scan chain lengths and utilization of a placed or routed database."""

import os
import subprocess
import sys

MAX_SLVT_PCT = 32.0
MIN_GATED_PCT = 92.0
MAX_CHAIN_FLOPS = 1200
PARTITION = "hank_channel"
CLOCK_PINS = {"clk_core", "clk_cfg"}
PASS_CELLS = ("BUF", "HB", "INV", "CKINV")
FLOP_CELLS = ("SDF", "DFF")
EXCLUDED_CELLS = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def relaunch():
    """odb exists only inside OpenROAD, so a plain python3 call runs the script again there."""
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-python", "-exit",
               os.path.abspath(__file__), *sys.argv[1:]]
    try:
        result = subprocess.run(command, timeout=1800)
    except FileNotFoundError:
        print("error: openroad is not installed\nFAIL")
        return 1
    except subprocess.TimeoutExpired:
        print("error: openroad timed out after 1800 s\nFAIL")
        return 1
    return result.returncode


def load(path):
    import odb
    if not os.path.isfile(path):
        raise CheckError(f"database {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return db.getChip().getBlock()


def find_port(block, name):
    for candidate in (name, name.replace("[", "\\[").replace("]", "\\]")):
        bterm = block.findBTerm(candidate)
        if bterm is not None:
            return bterm
    return None


def find_pin(inst, name):
    for candidate in (name, name.replace("[", "\\[").replace("]", "\\]")):
        iterm = inst.findITerm(candidate)
        if iterm is not None:
            return iterm
    return None


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def driver(net):
    """('port', name) for a net driven by an input port, ('pin', iterm) for a cell output, else None."""
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return ("port", plain(bterm.getName()))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return None


def clock_gate_of(iterm):
    """The clock gate that a clock pin is reached from through buffers and inverters, or None."""
    net = iterm.getNet()
    for _ in range(200):
        source = driver(net)
        if source is None or source[0] == "port":
            return None
        inst = source[1].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return inst
        if not master.startswith(PASS_CELLS):
            return None
        net = inst.findITerm("A").getNet()
    raise CheckError(f"clock path of {iterm.getInst().getName()} does not end")


def standard_cells(block):
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(EXCLUDED_CELLS):
            continue
        suffix = name.rsplit("_ASAP7_75t_", 1)
        if len(suffix) != 2 or suffix[1] not in counts:
            raise CheckError(f"cell {name} ({inst.getName()}) has no ASAP7 Vt suffix")
        counts[suffix[1]] += 1
    return counts


def flops_and_gates(block):
    flops = 0
    gated = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.startswith(FLOP_CELLS):
            continue
        flops += 1
        clock = inst.findITerm("CLK")
        if clock is None:
            raise CheckError(f"flop {inst.getName()} ({name}) has no CLK pin")
        gate = clock_gate_of(clock)
        if gate is not None:
            gated[inst.getName()] = gate.getName()
    return flops, gated


def chain_lengths(block, partition_chains=None):
    lengths = []
    index = 0
    while find_port(block, f"scan_out[{index}]") is not None:
        net = find_port(block, f"scan_out[{index}]").getNet()
        flops = 0
        for _ in range(100000):
            source = driver(net)
            if source is None:
                raise CheckError(f"chain {index}: net {net.getName() if net else 'none'} has no driver")
            if source[0] == "port":
                if source[1] != f"scan_in[{index}]":
                    raise CheckError(f"chain {index} starts at {source[1]}")
                break
            iterm = source[1]
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF"):
                flops += 1
                net = inst.findITerm("SI").getNet()
            elif master.startswith(PASS_CELLS):
                net = inst.findITerm("A").getNet()
            elif master == PARTITION and partition_chains is not None:
                pin = plain(iterm.getMTerm().getName())
                inner = int(pin[len("scan_out["):-1])
                flops += partition_chains[inner]
                net = find_pin(inst, f"scan_in[{inner}]").getNet()
            else:
                raise CheckError(f"chain {index} passes through {master} {inst.getName()}")
        else:
            raise CheckError(f"chain {index} does not end")
        lengths.append(flops)
        index += 1
    if not lengths:
        raise CheckError(f"{block.getName()} has no scan_out ports")
    return lengths


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise CheckError("the database has no core area")
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    return 100.0 * used / core_area, used, core_area


def pct(part, whole):
    if whole == 0:
        raise CheckError("nothing to count")
    return 100.0 * part / whole


def main():
    import argparse
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="database of the level (4_place.odb, final.odb)")
    parser.add_argument("--partition", help="partition database for the top (default: the same stage of hank_channel)")
    args = parser.parse_args()

    path = os.path.abspath(args.database)
    block = load(path)
    level = block.getName()
    failures = []

    # Level's own cells
    counts = standard_cells(block)
    flops, gated = flops_and_gates(block)
    percent, used, core_area = utilization(block)
    print(f"{level}: {sum(counts.values())} standard cells (R {counts['R']}, L {counts['L']}, SL {counts['SL']}), "
          f"{flops} flops, {len(gated)} behind its own clock gates")
    print(f"FIGURE utilization_pct {percent:.1f}")
    print(f"FIGURE utilization_area_um2 {used:.0f}")
    print(f"FIGURE core_area_um2 {core_area:.0f}")

    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    partition_chains = None
    if not partitions:
        print(f"FIGURE slvt_pct {pct(counts['SL'], sum(counts.values())):.1f}")
        print(f"FIGURE flops {flops}")
        print(f"FIGURE clock_gated_pct {pct(len(gated), flops):.1f}")
        print("The gated share counts the partition's own gates only; the target holds for the whole design "
              "with the root gates and is judged at the top.")
        slvt = pct(counts["SL"], sum(counts.values()))
    else:
        # Whole design: the partition's figures for every placed copy
        partition_path = args.partition or os.path.join(os.path.dirname(os.path.dirname(path)), PARTITION,
                                                        os.path.basename(path))
        partition = load(os.path.abspath(partition_path))
        if partition.getName() != PARTITION:
            raise CheckError(f"{partition_path} holds {partition.getName()}, not {PARTITION}")
        partition_counts = standard_cells(partition)
        partition_flops, partition_gated = flops_and_gates(partition)
        partition_chains = chain_lengths(partition)
        copies = len(partitions)
        print(f"{PARTITION} ({partition_path}): {copies} copies of {sum(partition_counts.values())} cells, "
              f"{partition_flops} flops, {len(partition_gated)} behind its own gates")

        root_gates = {}
        for inst in partitions:
            clock = find_pin(inst, "clk_core")
            gate = clock_gate_of(clock) if clock is not None else None
            if gate is None:
                failures.append(f"{inst.getName()} is clocked without a root gate")
            else:
                root_gates[inst.getName()] = gate.getName()
        own_gated = sum(1 for gate in gated.values() if gate not in root_gates.values())
        total_flops = copies * partition_flops + flops
        without_root = copies * len(partition_gated) + own_gated
        with_root = sum(partition_flops if inst.getName() in root_gates else len(partition_gated)
                        for inst in partitions) + len(gated)
        total_cells = copies * sum(partition_counts.values()) + sum(counts.values())
        slvt = pct(copies * partition_counts["SL"] + counts["SL"], total_cells)
        print(f"top: {flops} flops, {own_gated} behind its own gates; root gates {sorted(set(root_gates.values()))}")
        print(f"FIGURE slvt_pct {slvt:.1f}")
        print(f"FIGURE slvt_top_pct {pct(counts['SL'], sum(counts.values())):.1f}")
        print(f"FIGURE flops {total_flops}")
        print(f"FIGURE clock_gated_without_root_pct {pct(without_root, total_flops):.1f}")
        print(f"FIGURE clock_gated_pct {pct(with_root, total_flops):.1f}")
        if pct(with_root, total_flops) < MIN_GATED_PCT:
            failures.append(f"{pct(with_root, total_flops):.1f}% of flops behind clock gates (at least {MIN_GATED_PCT:g})")

    # Limits
    chains = chain_lengths(block, partition_chains)
    print(f"FIGURE scan_chain_length_max {max(chains)}")
    print(f"scan chains: {', '.join(str(length) for length in chains)}")
    if slvt > MAX_SLVT_PCT:
        failures.append(f"SLVT share {slvt:.1f}% (at most {MAX_SLVT_PCT:g})")
    if max(chains) > MAX_CHAIN_FLOPS:
        failures.append(f"longest scan chain {max(chains)} flops (at most {MAX_CHAIN_FLOPS})")
    for failure in failures:
        print(f"fail: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        sys.exit(relaunch())
    try:
        code = main()
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        code = 1
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print("FAIL")
        code = 1
    sys.stdout.flush()
    os._exit(code)
