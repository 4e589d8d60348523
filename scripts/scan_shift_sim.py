#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hank_netlist as nl  # noqa: E402

PARTITION = "hank_channel"
PATTERN = "00110101"
RANDOM_BITS = 64
CLOCK_PORTS = ("clk_core", "clk_cfg")
HELD_HIGH = ("scan_en", "test_mode", "rst_core_n", "rst_cfg_n")


def drivers_of(module, directions):
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (instance, cell, pin)
    for target, source in module.assigns:
        drivers[target] = ("assign", "assign", source)
    return drivers


def pin_bit(pins, name, index):
    if f"{name}[{index}]" in pins:
        return pins[f"{name}[{index}]"][0]
    nl.require(name in pins, f"pin {name}[{index}] is not connected")
    return pins[name][-1 - index]


def trace(module, drivers, index, partition_chains=None):
    """Walk back from scan_out[index] to a scan_in port: flops in shift order and the inversion count."""
    inputs = {bit for name, direction, width in module.ports if direction == "input"
              for bit in nl.expand_port(name, width)}
    outputs = {bit for name, direction, width in module.ports if direction == "output"
               for bit in nl.expand_port(name, width)}
    start = f"scan_out[{index}]"
    nl.require(start in outputs, f"{module.name} has no port {start}")
    net = start
    flops = []
    inversions = 0
    for _ in range(200000):
        if net in inputs:
            nl.require(net == f"scan_in[{index}]", f"chain {index} of {module.name} starts at {net}")
            flops.reverse()
            return flops, inversions
        nl.require(not net.startswith("1'b"), f"chain {index} of {module.name} is tied to {net}")
        nl.require(net in drivers, f"chain {index} of {module.name}: net {net} has no driver")
        instance, cell, pin = drivers[net]
        if cell == "assign":
            net = pin
            continue
        pins = module.instances[instance][1]
        if cell.startswith("SDFH"):
            flops.append(instance)
            inversions += 1
            net = pins["SI"][0]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"][0]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"][0]
        elif cell == PARTITION:
            nl.require(partition_chains is not None, f"{instance} is a partition, but no partition netlist was read")
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin) or re.fullmatch(r"scan_out", pin)
            nl.require(match is not None, f"chain {index} passes through {instance}.{pin}")
            inner = int(match.group(1)) if match.groups() else len(pins["scan_out"]) - 1 - pins["scan_out"].index(net)
            chain_flops, chain_inversions = partition_chains[inner]
            flops.extend(f"{instance}.{flop}" for flop in reversed(chain_flops))
            inversions += chain_inversions
            net = pin_bit(pins, "scan_in", inner)
        else:
            nl.require(False, f"chain {index} of {module.name} passes through {cell} {instance}.{pin}")
    nl.require(False, f"chain {index} of {module.name} does not end")


def scan_ports(module):
    count = 0
    for name, direction, width in module.ports:
        for bit in nl.expand_port(name, width):
            match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if match:
                count = max(count, int(match.group(1)) + 1)
    return count


def stitch_report(netlist):
    """Chain lengths from the stitching report beside the netlist, when it exists."""
    report = Path(netlist).parent / "reports" / "scan_chains.txt"
    if not report.is_file():
        return {}
    lengths = {}
    for line in report.read_text().splitlines()[1:]:
        fields = line.split()
        nl.require(len(fields) >= 3 and fields[0].isdigit(), f"unparsed line in {report}: {line!r}")
        lengths[int(fields[0])] = int(fields[2])
    return lengths


def count_scan_flops(modules, top):
    count = 0
    for cell, _ in top.instances.values():
        if cell.startswith("SDFH"):
            count += 1
        elif cell in modules:
            count += count_scan_flops(modules, modules[cell])
    return count


def sram_macros(modules, module, prefix="", path="u_dut"):
    """Every SRAM macro below a module: (name, hierarchical path in the testbench)."""
    macros = []
    for instance, (cell, pins) in module.instances.items():
        name = f"{prefix}{instance}"
        # The simulation copy renames instances that share a net's name
        copied = f"{instance}_instance" if instance in module.declared else instance
        reference = f"{path}.{nl.port_reference(copied)}"
        if cell in nl.SRAMS:
            nl.require(pins.get("ce_in"), f"ce_in of {name} is not connected")
            macros.append((name, reference))
        elif cell in modules:
            # A bit-blasted partition sits one level down, under its bus wrapper
            if cell == PARTITION and nl.split_ports(modules[cell]):
                reference += ".u_gates"
            macros += sram_macros(modules, modules[cell], f"{name}.", reference)
    return macros


def testbench(top, chains, streams, cycles, macros):
    """Shift every chain at once: scan_in is set while the clock is low, and scan_out and
    the ce_in of every SRAM macro are sampled before each edge."""
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clock = 1'b0;",
             f"  logic [{count - 1}:0] scan_in;", f"  wire [{count - 1}:0] scan_out;",
             f"  logic [{cycles - 1}:0] stream [{count}];", f"  logic [{cycles - 1}:0] sampled [{count}];",
             f"  logic [{cycles - 1}:0] enabled [{len(macros)}];", f"  logic [{cycles - 1}:0] written [{len(macros)}];",
             ""]
    directions = {base: direction for base, direction, _, _ in nl.buses(top.ports)}

    def signal(base):
        if base in ("scan_in", "scan_out"):
            return base
        if directions[base] != "input":
            return ""
        if base in CLOCK_PORTS:
            return "clock"
        return "'1" if base in HELD_HIGH else "'0"

    connections = nl.connections(top.ports, signal)
    lines.append(f"  {top.name} u_dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("")
    lines.append("  initial begin")
    for index, stream in enumerate(streams):
        value = int("".join(reversed(stream)), 2)
        lines.append(f"    stream[{index}] = {cycles}'h{value:x};")
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      for (int chain = 0; chain < {count}; chain++) scan_in[chain] = stream[chain][cycle];",
              "      #2;",
              f"      for (int chain = 0; chain < {count}; chain++) sampled[chain][cycle] = scan_out[chain];"]
    for index, (_, path) in enumerate(macros):
        lines += [f"      enabled[{index}][cycle] = {path}.ce_in;",
                  f"      written[{index}][cycle] = {path}.ce_in & {path}.we_in;"]
    lines += ["      #3 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "    end",
              f"    for (int chain = 0; chain < {count}; chain++) $display(\"SAMPLED %0d %b\", chain, sampled[chain]);",
              f"    for (int index = 0; index < {len(macros)}; index++)",
              "      $display(\"ENABLED %0d %b %b\", index, enabled[index], written[index]);",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the level (4_place.v, final.v)")
    parser.add_argument("--partition", help="partition netlist for the top (default: the same stage of hank_channel)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    modules = nl.read_netlist(netlist)
    top = nl.top_module(modules)
    models = nl.cell_models()
    directions = nl.cell_directions(models)
    sram_files = nl.sram_models()
    for path in sram_files:
        directions.update(nl.cell_directions(path))
    work = nl.SCRATCH / f"scan_{top.name}"
    work.mkdir(parents=True, exist_ok=True)
    sources = [nl.simulation_copy(netlist, modules, work / netlist.name)[0]]

    # The top reads the partition from its own netlist
    partition_chains = None
    if any(cell == PARTITION for cell, _ in top.instances.values()):
        partition_path = Path(args.partition) if args.partition else netlist.parent.parent / PARTITION / netlist.name
        partition_modules = nl.read_netlist(partition_path)
        partition = nl.top_module(partition_modules, PARTITION)
        nl.require(PARTITION not in modules, f"{netlist} already defines {PARTITION}")
        modules.update(partition_modules)
        sources += nl.partition_sources(partition_path, partition_modules, PARTITION, work)
        partition_drivers = drivers_of(partition, directions)
        partition_chains = [trace(partition, partition_drivers, index) for index in range(scan_ports(partition))]
        # The top connects whole buses, so the pins go in by bus name as well as by bit
        directions[PARTITION] = {base: direction for base, direction, _, _ in nl.buses(partition.ports)}
        directions[PARTITION].update({bit: direction for name, direction, width in partition.ports
                                      for bit in nl.expand_port(name, width)})
        print(f"partition {partition_path}: {len(partition_chains)} chains of "
              f"{', '.join(str(len(flops)) for flops, _ in partition_chains)} flops")

    # Chains by tracing SI pins
    drivers = drivers_of(top, directions)
    count = scan_ports(top)
    nl.require(count > 0, f"{top.name} has no scan_out ports")
    chains = [trace(top, drivers, index, partition_chains) for index in range(count)]
    stitched = stitch_report(netlist)
    for index, length in stitched.items():
        nl.require(index < count and len(chains[index][0]) == length,
                   f"chain {index}: {len(chains[index][0]) if index < count else 'none'} flops traced, "
                   f"{length} in scan_chains.txt")
    scan_flops = count_scan_flops(modules, top)
    chained = sum(len(flops) for flops, _ in chains)
    macros = sram_macros(modules, top)
    nl.require(macros, f"{top.name} holds no SRAM macro ({', '.join(nl.SRAMS)})")

    # Patterns: 0011 0101, a random word, then random fill
    generator = random.Random(args.seed)
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + len(PATTERN) + RANDOM_BITS
    streams = []
    for _ in chains:
        bits = PATTERN + "".join(generator.choice("01") for _ in range(cycles - len(PATTERN)))
        streams.append(bits)

    # Testbench and Verilator run
    (work / "scan_shift_tb.sv").write_text(testbench(top, chains, streams, cycles, macros))
    stubs = nl.physical_stubs(modules, directions, work / "physical_cells.v")
    command = [nl.tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb", "-j", "4",
               "--build-jobs", "4", "--Mdir", str(work / "obj"), "-o", "scan_shift_tb",
               str(work / "scan_shift_tb.sv"), str(models), *map(str, sram_files), str(stubs), *map(str, sources)]
    print(f"building the testbench in {work}")
    nl.run(command, work / "verilator.log", args.timeout)
    nl.run([str(work / "obj" / "scan_shift_tb")], work / "run.log", args.timeout)
    output = (work / "run.log").read_text()
    nl.require("SHIFT DONE" in output, f"the simulation did not finish (log {work / 'run.log'})")
    sampled = {}
    for line in output.splitlines():
        match = re.fullmatch(r"SAMPLED (\d+) ([01xzXZ]+)", line.strip())
        if match:
            sampled[int(match.group(1))] = match.group(2)[::-1]
    nl.require(sorted(sampled) == list(range(count)), "scan_out samples missing from the simulation log")
    enables = {}
    for line in output.splitlines():
        match = re.fullmatch(r"ENABLED (\d+) ([01xzXZ]+) ([01xzXZ]+)", line.strip())
        if match:
            enables[int(match.group(1))] = (match.group(2)[::-1], match.group(3)[::-1])
    nl.require(sorted(enables) == list(range(len(macros))), "ce_in samples missing from the simulation log")

    # Comparison, with the inversion parity of each chain
    failed = 0
    print(f"{'chain':>5} {'length':>7} {'parity':>7} {'bits':>6}  result")
    for index, (flops, inversions) in enumerate(chains):
        length = len(flops)
        parity = inversions % 2
        expected = "".join(str(int(bit) ^ parity) for bit in streams[index][:cycles - length])
        seen = sampled[index][length:]
        result = "PASS" if seen == expected else "FAIL"
        if result == "FAIL":
            failed += 1
            # A wrong length shows as the pattern at another delay
            for delay in range(1, cycles - 16):
                window = sampled[index][delay:delay + 16]
                for flip in (0, 1):
                    if window == "".join(str(int(bit) ^ flip) for bit in streams[index][:16]):
                        result += f" (pattern seen after {delay} cycles, parity {flip})"
                        break
                if "seen" in result:
                    break
        print(f"{index:>5} {length:>7} {'odd' if parity else 'even':>7} {len(seen):>6}  {result}")

    # SRAM enables, which must stay low at every shift edge
    enabled_macros = 0
    width = max(len(name) for name, _ in macros)
    print(f"\nSRAM ce_in at {cycles} shift edges")
    print(f"{'macro':<{width}} {'enabled':>8} {'writes':>7} {'first':>6}  result")
    for index, (name, _) in enumerate(macros):
        enabled, written = enables[index]
        edges = [cycle + 1 for cycle, bit in enumerate(enabled) if bit != "0"]
        writes = sum(bit != "0" for bit in written)
        enabled_macros += bool(edges)
        print(f"{name:<{width}} {len(edges):>8} {writes:>7} {edges[0] if edges else '-':>6}  "
              f"{'FAIL' if edges else 'PASS'}")
    print()

    print(f"FIGURE scan_chains {count}")
    print(f"FIGURE scan_flops {scan_flops}")
    print(f"FIGURE scan_flops_outside_chains {scan_flops - chained}")
    print(f"FIGURE scan_chain_length_max {longest}")
    print(f"FIGURE scan_chains_failed {failed}")
    print(f"FIGURE sram_macros {len(macros)}")
    print(f"FIGURE sram_macros_enabled_in_shift {enabled_macros}")
    if failed or scan_flops != chained or enabled_macros:
        if scan_flops != chained:
            print(f"{scan_flops - chained} scan flops are on no chain")
        if enabled_macros:
            print(f"{enabled_macros} of {len(macros)} SRAM macros enabled in shift")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    nl.run_check(main)
