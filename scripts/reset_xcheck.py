#!/usr/bin/env python3
"""Four-state simulation from power-up: no control output of hank_pdc is X or Z after reset."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hank_netlist as nl  # noqa: E402

TOP = "hank_pdc"
PARTITION = "hank_channel"
RESET_CYCLES = 16
IDLE_CYCLES = 200
ENABLED_CYCLES = 6000
CHIRPS = 2
BINS = 512
# scan_out carries the last flop of each chain, a datapath flop with no reset, and is read only in shift
DATA_OUTPUTS = ("m_axis_out_tdata", "s_axil_rdata", "scan_out")
QUALIFIERS = {"m_axis_out_tlast": "m_axis_out_tvalid", "m_axis_out_tdest": "m_axis_out_tvalid",
              "s_axil_bresp": "s_axil_bvalid", "s_axil_rresp": "s_axil_rvalid"}
# Control outputs of the enabled channel, watched at its boundary once it is enabled. The
# RTL around a partition takes an unknown condition as false, so an open or unknown
# partition output can vanish before it reaches a port of the top.
CHANNEL = "dut.u_channel0"
CHANNEL_CONTROLS = ("in_credit", "out_valid", "stat_valid", "stat_drop", "sts_state", "sts_idle", "sts_length_error")


def rtl_ports(folder):
    """Ports of hank_pdc from its RTL header."""
    path = folder / f"{TOP}.sv"
    nl.require(path.is_file(), f"{path} does not exist")
    text = path.read_text()
    header = text[text.index(f"module {TOP}"):text.index(");")]
    ports = []
    for direction, high, low, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        ports.append((name, direction, (int(high), int(low)) if high else None))
    nl.require(ports, f"no ports found in {path}")
    return ports


def testbench(ports):
    signals = nl.buses(ports)
    names = {base for base, _, _, _ in signals}
    for needed in ("clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n", "s_axis_in0_tvalid", "s_axil_awvalid", "scan_out"):
        nl.require(needed in names, f"{TOP} has no port {needed}")
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    for base, direction, width, _ in signals:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base};")
    controls = [(base, width) for base, direction, width, _ in signals
                if direction == "output" and base not in DATA_OUTPUTS]
    lines += ["  int phase = 0;", "  bit unknown;", "  int x_cycles [3];", "  int reports = 0;", "  int beats = 0;", "  int output_beats = 0;",
              f"  {TOP} dut (\n    " + ",\n    ".join(nl.connections(ports, lambda base: base)) + "\n  );", ""]

    # Clocks: clk_cfg rises with every other clk_core edge
    lines += ["  initial clk_core = 1'b0;", "  initial clk_cfg = 1'b0;",
              "  always #0.444 clk_core = ~clk_core;", "  always #0.888 clk_cfg = ~clk_cfg;", ""]

    # Control outputs checked between edges, each also counted while its valid is high
    lines.append(f"  int unknown_cycles [{len(controls)}];")
    lines.append(f"  int unknown_while_valid [{len(controls)}];")
    lines.append(f"  realtime first_unknown [{len(controls)}];")
    lines.append("  always @(negedge clk_core) if (phase > 0) begin")
    lines.append("    unknown = 1'b0;")
    for index, (base, width) in enumerate(controls):
        qualifier = QUALIFIERS.get(base, "1'b1")
        lines += [f"    if ((^{base}) === 1'bx) begin",
                  "      unknown = 1'b1;",
                  f"      if (unknown_cycles[{index}] == 0) first_unknown[{index}] = $realtime;",
                  f"      unknown_cycles[{index}]++;",
                  f"      if ({qualifier} !== 1'b0) unknown_while_valid[{index}]++;",
                  "    end"]
    lines += ["    if (unknown) x_cycles[phase]++;", "  end", ""]

    # Boundary of the enabled channel
    watched = ", ".join(f"{CHANNEL}.{name}" for name in CHANNEL_CONTROLS)
    lines += ["  int channel_x_cycles = 0;",
              "  always @(negedge clk_core) if (phase == 2) begin",
              f"    if ((^{{{watched}}}) === 1'bx || ({CHANNEL}.out_valid === 1'b1 && {CHANNEL}.out_last === 1'bx))",
              "      channel_x_cycles++;",
              "  end", ""]
    report = ["    $timeformat(-9, 3, \" ns\", 0);"]
    for index, (base, width) in enumerate(controls):
        report.append(f"    if (unknown_cycles[{index}] > 0) $display(\"XSIGNAL {base} %0d %0d %t\", "
                      f"unknown_cycles[{index}], unknown_while_valid[{index}], first_unknown[{index}]);")

    # AXI4-Lite master
    lines += ["  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);",
              "    @(negedge clk_cfg);",
              "    s_axil_awaddr = address; s_axil_awvalid = 1'b1; s_axil_wdata = data; s_axil_wstrb = 4'hf; s_axil_wvalid = 1'b1;",
              "    fork",
              "      begin do @(posedge clk_cfg); while (s_axil_awready !== 1'b1); @(negedge clk_cfg) s_axil_awvalid = 1'b0; end",
              "      begin do @(posedge clk_cfg); while (s_axil_wready !== 1'b1); @(negedge clk_cfg) s_axil_wvalid = 1'b0; end",
              "    join",
              "    do @(posedge clk_cfg); while (s_axil_bvalid !== 1'b1);",
              "  endtask", "",
              "  task automatic axil_read(input logic [11:0] address);",
              "    @(negedge clk_cfg);",
              "    s_axil_araddr = address; s_axil_arvalid = 1'b1;",
              "    do @(posedge clk_cfg); while (s_axil_arready !== 1'b1);",
              "    @(negedge clk_cfg) s_axil_arvalid = 1'b0;",
              "    do @(posedge clk_cfg); while (s_axil_rvalid !== 1'b1);",
              "  endtask", ""]

    # Link 0 stream, output always ready
    lines += ["  always @(posedge clk_core) if (m_axis_out_tvalid === 1'b1) output_beats <= output_beats + 1;",
              "  always @(posedge clk_core) if (s_axis_in0_tvalid === 1'b1 && s_axis_in0_tready === 1'b1) begin",
              "    beats <= beats + 1;",
              "  end",
              "  always @(negedge clk_core) if (phase == 2) begin",
              f"    s_axis_in0_tvalid = beats < {CHIRPS * BINS};",
              "    s_axis_in0_tdata = {$urandom, $urandom};",
              f"    s_axis_in0_tlast = (beats % {BINS}) == {BINS - 1};",
              "  end", ""]

    # Sequence: every input known from time 0, resets for 16 cycles of the slower clock
    lines.append("  initial begin")
    for base, direction, width, _ in signals:
        if direction == "input" and base not in ("clk_core", "clk_cfg"):
            value = "1'b1" if base in ("m_axis_out_tready", "s_axil_bready", "s_axil_rready") else "'0"
            lines.append(f"    {base} = {value};")
    lines += [f"    repeat ({RESET_CYCLES}) @(posedge clk_cfg);",
              "    @(negedge clk_cfg);",
              "    rst_core_n = 1'b1;",
              "    rst_cfg_n = 1'b1;",
              "    phase = 1;",
              f"    repeat ({IDLE_CYCLES}) @(posedge clk_core);",
              "    axil_write(12'h004, 32'h1);",
              "    phase = 2;",
              "    axil_read(12'h00c);",
              f"    repeat ({ENABLED_CYCLES}) @(posedge clk_core);",
              "    axil_read(12'h00c);",
              *report,
              "    $display(\"XCHECK output %0d\", output_beats);",
              "    $display(\"XCHECK channel %0d\", channel_x_cycles);",
              "    $display(\"XCHECK beats %0d x_after_reset %0d x_after_enable %0d\", beats, x_cycles[1], x_cycles[2]);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def simulate(name, ports, sources, timeout):
    work = nl.SCRATCH / "xcheck" / name
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_xcheck_tb.sv"
    bench.write_text(testbench(ports))
    image = work / "reset_xcheck.vvp"
    nl.run([nl.tool("iverilog"), "-g2012", "-o", str(image), "-s", "reset_xcheck_tb", str(bench), *map(str, sources)],
           work / "iverilog.log", timeout)
    nl.run([nl.tool("vvp"), "-n", str(image)], work / "run.log", timeout)
    output = (work / "run.log").read_text(errors="replace")
    match = re.search(r"XCHECK beats (\d+) x_after_reset (\d+) x_after_enable (\d+)", output)
    nl.require(match is not None, f"the {name} simulation did not finish (log {work / 'run.log'})")
    beats, after_reset, after_enable = map(int, match.groups())
    for line in output.splitlines():
        if line.startswith("XSIGNAL "):
            _, signal, cycles, while_valid, first = line.split(None, 4)
            print(f"  {name}: {signal} unknown in {cycles} cycles ({while_valid} of them while valid), first at {first}")
    sram_x = output.count("warning: ce_in=1")
    output_beats = re.search(r"XCHECK output (\d+)", output)
    nl.require(output_beats is not None, f"no output count in {work / 'run.log'}")
    output_beats = int(output_beats.group(1))
    channel = re.search(r"XCHECK channel (\d+)", output)
    nl.require(channel is not None, f"no channel count in {work / 'run.log'}")
    channel = int(channel.group(1))
    print(f"FIGURE xcheck_{name}_output_beats {output_beats}")
    print(f"FIGURE xcheck_{name}_channel0_x_cycles {channel}")
    print(f"FIGURE xcheck_{name}_x_cycles_after_reset {after_reset}")
    print(f"FIGURE xcheck_{name}_x_cycles_after_enable {after_enable}")
    print(f"FIGURE xcheck_{name}_sram_x_accesses {sram_x}")
    print(f"FIGURE xcheck_{name}_beats_taken {beats}")
    problems = []
    if after_reset or after_enable:
        problems.append(f"{name}: control outputs unknown in {after_reset} cycles after reset "
                        f"and {after_enable} after the enable")
    if sram_x:
        problems.append(f"{name}: {sram_x} SRAM accesses with an unknown address or write enable")
    if beats == 0:
        problems.append(f"{name}: link 0 took no beat after the enable")
    if output_beats == 0:
        problems.append(f"{name}: no output beat after the enable")
    if channel:
        problems.append(f"{name}: control outputs of u_channel0 unknown in {channel} cycles after the enable")
    return problems, output_beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="netlist of hank_pdc or hank_channel (4_place.v, final.v); "
                        "a partition netlist runs under the RTL top")
    parser.add_argument("--partition", help="partition netlist for a top netlist (default: the same stage of hank_channel)")
    parser.add_argument("--rtl", default=str(nl.ROOT / "rtl"), help="RTL folder (default: %(default)s)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    models = nl.cell_models()
    srams = nl.sram_models()
    folder = Path(args.rtl).resolve()
    rtl = sorted(folder.glob("*.sv"))
    nl.require(rtl, f"no RTL in {folder}")
    problems = []

    # RTL, with the kit's clock gate and SRAM models
    print("RTL")
    found, rtl_beats = simulate("rtl", rtl_ports(folder), [*rtl, models, *srams], args.timeout)
    problems += found

    # Netlist, with the cell models from Liberty
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        modules = nl.read_netlist(netlist)
        top = nl.top_module(modules)
        work = nl.SCRATCH / "xcheck" / "netlist"
        work.mkdir(parents=True, exist_ok=True)
        stubs = work / "physical_cells.v"
        directions = nl.cell_directions(models)
        for path in srams:
            directions.update(nl.cell_directions(path))
        if top.name == TOP:
            partition_path = Path(args.partition) if args.partition else netlist.parent.parent / PARTITION / netlist.name
            partition_modules = nl.read_netlist(partition_path)
            sources = [nl.simulation_copy(netlist, modules, work / netlist.name)[0],
                       *nl.partition_sources(partition_path, partition_modules, PARTITION, work)]
            modules.update(partition_modules)
            ports = top.ports
            print(f"netlist {netlist} with {partition_path}")
        else:
            nl.require(top.name == PARTITION, f"{netlist} holds {top.name}, neither {TOP} nor {PARTITION}")
            gates = f"{PARTITION}_gates"
            copy, _ = nl.simulation_copy(netlist, modules, work / netlist.name, {PARTITION: gates})
            top.name = gates
            wrapper = work / f"{PARTITION}_wrapper.sv"
            wrapper.write_text(nl.wrapper(top, PARTITION))
            rtl = [path for path in rtl if path.name != f"{PARTITION}.sv"]
            sources = [copy, wrapper, *rtl]
            ports = rtl_ports(folder)
            print(f"netlist {netlist} in every channel of the RTL top")
        nl.physical_stubs(modules, directions, stubs)
        found, netlist_beats = simulate("netlist", ports, [*sources, models, *srams, stubs], args.timeout)
        problems += found
        if netlist_beats != rtl_beats:
            problems.append(f"the netlist gave {netlist_beats} output beats and the RTL {rtl_beats}")

    for problem in problems:
        print(f"fail: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    nl.run_check(main)
