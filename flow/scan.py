"""Scan flop replacement (floorplan stage) and stitching by location (after global placement)."""

import os
import sys

import odb

SCAN_MASTER = "SDFHx1_ASAP7_75t_R"
PLAIN_MASTER = "DFFHQNx1_ASAP7_75t_R"
CLOCK_PASS_PINS = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        bterm = block.findBTerm(name)
        if bterm is not None:
            net = bterm.getNet()
    return net


def find_port(block, name):
    """Port by its plain name; the database keeps bus bits escaped (scan_in\\[0\\])."""
    for candidate in (name, name.replace("[", "\\[").replace("]", "\\]")):
        bterm = block.findBTerm(candidate)
        if bterm is not None:
            return bterm
    return None


def replace_flops(db, block):
    """Swap every plain flop for SDFHx1 with SE on scan_en; SI stays open until stitching."""
    scan_master = db.findMaster(SCAN_MASTER)
    scan_enable = find_net(block, "scan_en")
    if scan_master is None or scan_enable is None:
        raise RuntimeError("scan replacement needs SDFHx1 and the scan_en port")

    replaced = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if master.getName() != PLAIN_MASTER:
            continue
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, scan_master, name)
        for pin in ("D", "CLK", "QN"):
            if nets.get(pin) is not None:
                scan_flop.findITerm(pin).connect(nets[pin])
        scan_flop.findITerm("SE").connect(scan_enable)
        replaced += 1

    # Flops that are neither scan flops nor the asynchronous synchronizer flops have no scan twin
    others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                     if inst.getMaster().getName().startswith(("DFF", "SDFL", "DHL", "DLL"))
                     and not inst.getMaster().getName().startswith("DFFASRHQN")})
    if others:
        raise RuntimeError(f"flops without a scan twin: {others}")
    return replaced


def clock_source(iterm, limit=40):
    """Name of the port that clocks a pin, traced back through gates and buffers."""
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
                break
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pass_pin = next((pin for prefix, pin in CLOCK_PASS_PINS.items() if master.startswith(prefix)), None)
        if pass_pin is None:
            return None
        net = inst.findITerm(pass_pin).getNet()
    return None


def serpentine(items, columns, location=lambda inst: inst.getLocation()):
    """Order items down one column and up the next, so that every pair of columns starts and ends in the north."""
    by_x = sorted(items, key=lambda item: location(item)[0])
    ordered = []
    for column in range(columns):
        part = by_x[column * len(by_x) // columns:(column + 1) * len(by_x) // columns]
        part.sort(key=lambda item: location(item)[1], reverse=(column % 2 == 0))
        ordered.extend(part)
    return ordered


def qn_net(block, inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        iterm.connect(net)
    return net


def stitch(block, chains, max_length, report):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    domains = {}
    for inst in flops:
        source = clock_source(inst.findITerm("CLK"))
        if source is None:
            raise RuntimeError(f"cannot trace the clock of {inst.getName()}")
        domains.setdefault(source, []).append(inst)

    # Chains per clock domain in proportion to its flops, at least one each
    names = sorted(domains, key=lambda name: -len(domains[name]))
    share = {name: max(1, round(chains * len(domains[name]) / len(flops))) for name in names}
    while sum(share.values()) > chains:
        share[max(names, key=lambda name: share[name])] -= 1
    while sum(share.values()) < chains:
        share[names[0]] += 1

    # Flops of one domain cut into its chains, each a pair of columns
    ordered_chains = []
    for name in names:
        count = share[name]
        order = serpentine(domains[name], 2 * count)
        for k in range(count):
            ordered_chains.append((name, order[k * len(order) // count:(k + 1) * len(order) // count]))

    tie_nets = set()
    lines = [f"{'chain':>5}  {'clock':<10}{'length':>7}  first / last flop"]
    for index, (clock, chain) in enumerate(ordered_chains):
        if len(chain) > max_length:
            raise RuntimeError(f"chain {index} has {len(chain)} flops, more than {max_length}")
        scan_in = find_port(block, f"scan_in[{index}]")
        scan_out = find_port(block, f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            raise RuntimeError(f"ports scan_in[{index}] and scan_out[{index}] are missing")

        previous = scan_in.getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"scan_in_{index}")
            scan_in.connect(previous)
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = qn_net(block, inst)

        # scan_out is tied low in the RTL: free it from the tie cell
        if scan_out.getNet() is not None:
            tie_nets.add(scan_out.getNet().getName())
            scan_out.disconnect()
        if previous.getBTerms():
            buffer = odb.dbInst_create(block, block.getDb().findMaster("BUFx2_ASAP7_75t_R"), f"scan_out_buffer_{index}")
            buffer.setLocation(*chain[-1].getLocation())
            buffer.setPlacementStatus("PLACED")
            buffer.findITerm("A").connect(previous)
            previous = odb.dbNet_create(block, f"scan_out_{index}")
            buffer.findITerm("Y").connect(previous)
        scan_out.connect(previous)
        lines.append(f"{index:>5}  {clock:<10}{len(chain):>7}  {chain[0].getName()} / {chain[-1].getName()}")

    # Tie cells left without a load go
    for name in sorted(tie_nets):
        net = block.findNet(name)
        if net is None or net.getBTerms():
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if not loads:
            for iterm in list(net.getITerms()):
                odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(net)

    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def buffer_scan_enable(block, fanout=16, columns=8):
    """Drive every SE pin from a tree of buffers, each over neighbouring pins, so that repair
    does not string one long chain of buffers along the thousands of loads."""
    net = find_net(block, "scan_en")
    master = block.getDb().findMaster("BUFx4_ASAP7_75t_R")

    # Timing-driven placement has already strung buffers along the net: take them out
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in list(current.getITerms()):
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                odb.dbInst_destroy(inst)
                if output is not None:
                    pending.append(output)
            else:
                sinks.append(iterm)
        if current is not net:
            for iterm in list(current.getITerms()):
                iterm.disconnect()
            odb.dbNet_destroy(current)
    sinks = serpentine(sinks, columns, lambda iterm: iterm.getInst().getLocation())

    nets = []
    level = 0
    while len(sinks) > fanout:
        drivers = []
        for index in range(0, len(sinks), fanout):
            group = sinks[index:index + fanout]
            name = f"scan_en_buffer_{level}_{index // fanout}"
            buffer = odb.dbInst_create(block, master, name)
            x = sum(iterm.getInst().getLocation()[0] for iterm in group) // len(group)
            y = sum(iterm.getInst().getLocation()[1] for iterm in group) // len(group)
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            output = odb.dbNet_create(block, f"{name}_net")
            nets.append(output)
            buffer.findITerm("Y").connect(output)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(output)
            drivers.append(buffer.findITerm("A"))
        sinks = drivers
        level += 1
    for iterm in sinks:
        if iterm.getNet() is None:
            iterm.connect(net)
    return nets


def main():
    from openroad import Design, Tech

    out = os.environ["OUT_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{out}/4_1_gpl_unstitched.odb")
    block = design.getBlock()
    stitch(block, int(os.environ["SCAN_CHAINS"]), int(os.environ["SCAN_MAX_LENGTH"]),
           f"{out}/reports/scan_chains.txt")
    buffer_scan_enable(block)
    design.evalTclString("global_connect")
    design.writeDb(f"{out}/4_1_global_place.odb")


if __name__ == "__main__" and sys.argv[-1] == "stitch":
    main()
