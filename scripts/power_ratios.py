#!/usr/bin/env python3
"""Standard-cell power of the idle and one-channel workloads against full load, IR maps, and SRAM enables of OFF channels."""

import argparse
import hashlib
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hank_netlist as nl  # noqa: E402

TOP = "hank_pdc"
PARTITION = "hank_channel"
CHANNELS = 4
WORKLOADS = {"workload": [], "idle": [0, 1, 2, 3], "one_channel": [1, 2, 3]}   # run: channels that stay OFF
MAX_RATIO_PCT = {"idle": 15.0, "one_channel": 40.0}
MIN_ANNOTATED_PCT = 95.0

# Input ports that drive nothing get no SPEF net, as in flat_timing.py
MAX_UNANNOTATED_DRIVERS = 20
PERIOD_NS = "0.88889"
SIMULATOR_SCOPE = ("power_top", "u_bench", "dut")
SCOPE = "hank_pdc_tb/dut"
TRACE_PREFIX = "trace"
SUPPLIES = ("VDD", "VSS")
IR_CHANNEL = 0

# The views stage extracts the final database; the routing and ECO stages extract before fill and renaming
SPEF_STAGES = ("abstract/{level}.spef", "6_windows.spef", "6_closure.spef", "6_eco.spef", "6_route.spef")

# The platform gives M8 and M9 no resistance, which stops analyze_power_grid (PSM-0021), so
# the top takes the values of the extraction rules
TOP_LAYER_OHMS = {"M8": 8.4e-3, "M9": 8.9e-3}

# Bump array of the top for the IR maps, after the bump pitch and pad size in signoff/hank_pdc.toml.
# PSM takes whole microns, and an interval of 1 makes every bump a source of the net analysed.
BUMP_PITCH_UM = 50
BUMP_SIZE_UM = 16


def level_inputs(args, level, name):
    paths = {}
    for kind in ("netlist", "database"):
        paths[kind] = Path(getattr(args, f"{level}_{kind}"))
        nl.require(paths[kind].is_file(), f"{level} {kind} {paths[kind]} does not exist")
    if level == "top" and args.estimate_top_parasitics:
        paths["spef"] = None
    elif getattr(args, f"{level}_spef"):
        paths["spef"] = Path(getattr(args, f"{level}_spef"))
        nl.require(paths["spef"].is_file(), f"{level} SPEF {paths['spef']} does not exist")
    else:
        folder = paths["netlist"].parent
        candidates = [folder / stage.format(level=name) for stage in SPEF_STAGES]
        found = [path for path in candidates if path.is_file()]
        nl.require(found, f"no SPEF beside {paths['netlist']} (looked for {', '.join(map(str, candidates))})")
        paths["spef"] = max(found, key=lambda path: path.stat().st_mtime)
    return paths


# Netlists with bus ports

def bus_port_copy(path, target):
    """Copy of a netlist in which every bit-blasted port (\\in_data[0] and so on) joins a bus port.

    The bench connects the top by bus ports and the top connects the partitions by bus
    ports, and neither Verilator nor OpenSTA matches those to single-bit ports.
    """
    text = Path(path).read_text()
    modules = nl.read_netlist(path)
    pieces = []
    position = 0
    joined = set()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        module = modules[match.group(1)]
        bits = {}
        for name, direction, width in module.ports:
            bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if width is None and bit:
                bits[name] = (bit.group(1), int(bit.group(2)), direction)
        if not bits:
            continue
        widths = {}
        for base, index, direction in bits.values():
            nl.require(base not in module.declared, f"{module.name} declares both {base} and its bits")
            widths.setdefault(base, (direction, set()))[1].add(index)
        for base, (direction, indices) in widths.items():
            nl.require(indices == set(range(max(indices) + 1)), f"port {base} of {module.name} has gaps")

        header = []
        for name, _, _ in module.ports:
            entry = bits[name][0] if name in bits else nl.port_reference(name)
            if entry not in header:
                header.append(entry)

        declared = set()

        def declaration(found):
            name = found.group(2)
            if name not in bits:
                return found.group(0)
            base = bits[name][0]
            if base in declared:
                return ""
            declared.add(base)
            direction, indices = widths[base]
            return f" {direction} [{max(indices)}:0] {base};\n"
        body = re.sub(r"^\s*(input|output|inout)\s+\\(\S+) ;\n", declaration, match.group(3), flags=re.M)
        body = re.sub(r"\\(\S+) ", lambda found: f"{bits[found.group(1)][0]}[{bits[found.group(1)][1]}]"
                      if found.group(1) in bits else found.group(0), body)
        nl.require(declared == set(widths), f"port declarations of {module.name} not found")
        joined.update(widths)
        pieces.append(text[position:match.start()])
        pieces.append(f"module {module.name} (" + ",\n    ".join(header) + ");" + body + "endmodule")
        position = match.end()
    pieces.append(text[position:])
    Path(target).write_text("".join(pieces))
    return target, joined


def bus_port_spef(path, ports, target):
    """Copy of a SPEF whose port bits (in_data\\[0\\]) are named as bits of the bus ports."""
    if not ports:
        return path
    pattern = re.compile(r"(?<![\w$.\\/])(" + "|".join(map(re.escape, sorted(ports))) + r")\\\[(\d+)\\\]")
    with open(path) as source, open(target, "w") as out:
        for line in source:
            out.write(pattern.sub(r"\1[\2]", line))
    return target


# Simulation

def traceable(path):
    """Rename every plain identifier that begins with an underscore (_12345_) to trace_12345_.

    Yosys names most cells and nets that way, and Verilator leaves such names out of the
    trace, so their pins would get no activity.
    """
    text = Path(path).read_text()
    nl.require(not re.search(r"(?<![\w$])trace_", text), f"{path} already holds names that begin with trace_")
    text = re.sub(r"(\\\S+\s)|(?<![\w$'])(_[\w$]*)",
                  lambda found: found.group(1) or TRACE_PREFIX + found.group(2), text)
    Path(path).write_text(text)


def sram_monitor(partition):
    """Enabled SRAM accesses of each channel: ce_in high at a clock edge of the macro after rst_core_n rises.

    The activity file has no time window, and the QN-only flops start with ce_in high
    until the first edge, so the accesses are counted here from the end of reset.
    """
    macros = [name for name, (cell, _) in partition.instances.items() if cell in nl.SRAMS and name.endswith("u_macro")]
    nl.require(macros, f"{PARTITION} has no u_macro instances")
    lines = [f"  int sram_accesses [{CHANNELS}];"]
    for channel in range(CHANNELS):
        for name in macros:
            path = f"u_bench.dut.u_channel{channel}.{nl.port_reference(name)}"
            lines.append(f"  always @(posedge {path}.clk) if (u_bench.rst_core_n === 1'b1 && {path}.ce_in === 1'b1) "
                         f"sram_accesses[{channel}]++;")
    lines.append(f"  final for (int channel = 0; channel < {CHANNELS}; channel++)\n"
                 "    $display(\"SRAM_ACCESSES %0d %0d\", channel, sram_accesses[channel]);")
    return "\n".join(lines) + "\n"


def simulation_net(module, bit, joined):
    """Spelling of a net bit of the top in the simulation copy."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in joined:
        return bit
    if bit in module.declared:
        if re.fullmatch(r"_[\w$]*", bit):
            return TRACE_PREFIX + bit
        return nl.port_reference(bit)
    nl.require(match is not None and match.group(1) in module.declared, f"net {bit} of {module.name} is not declared")
    return f"{nl.port_reference(match.group(1))}[{match.group(2)}]"


def top_net_bits(module, joined):
    """Every net bit of the top's own cells and ports, in a fixed order."""
    bits = {}
    for _, (cell, pins) in module.instances.items():
        if cell == PARTITION:
            continue
        for connected in pins.values():
            for bit in connected:
                if not bit.startswith("1'b"):
                    bits.setdefault(bit, simulation_net(module, bit, joined))
    for name, _, width in module.ports:
        for bit in nl.expand_port(name, width):
            bits.setdefault(bit, simulation_net(module, bit, joined))
    return list(bits.items())


def top_monitor(nets):
    """Toggles and high samples of every net of the top, sampled just before each clk_core edge.

    Without delays every net changes only at clock edges, the resets apart, so one sample a
    half period counts every toggle. The high time is counted in half periods.
    """
    lines = [f"  localparam int TOP_NETS = {len(nets)};", "  logic [TOP_NETS-1:0] top_nets;",
             "  logic [TOP_NETS-1:0] top_previous;", "  longint top_toggles [TOP_NETS];",
             "  longint top_high [TOP_NETS];", "  longint top_samples;"]
    lines += [f"  assign top_nets[{index}] = u_bench.dut.{spelling};" for index, (_, spelling) in enumerate(nets)]
    lines += ["  always @(posedge u_bench.clk_core or negedge u_bench.clk_core) begin",
              "    top_samples++;",
              "    for (int index = 0; index < TOP_NETS; index++) begin",
              "      top_toggles[index] += longint'(top_nets[index] != top_previous[index]);",
              "      top_high[index] += longint'(top_nets[index]);",
              "    end",
              "    top_previous = top_nets;",
              "  end",
              "  string top_activity;",
              "  final if ($value$plusargs(\"top_activity=%s\", top_activity)) begin",
              "    int file;",
              "    file = $fopen(top_activity, \"w\");",
              "    $fwrite(file, \"samples %0d\\n\", top_samples);",
              "    for (int index = 0; index < TOP_NETS; index++)",
              "      $fwrite(file, \"%0d %0d %0d\\n\", index, top_toggles[index], top_high[index]);",
              "    $fclose(file);",
              "  end"]
    return "\n".join(lines) + "\n"


def build_bench(inputs, work, timeout):
    modules = {}
    sources = []
    renamed = set()
    for level, name in (("top", TOP), ("partition", PARTITION)):
        level_modules = nl.read_netlist(inputs[level]["netlist"])
        nl.require(name in level_modules, f"module {name} is not in {inputs[level]['netlist']}")
        bus, joined = bus_port_copy(inputs[level]["netlist"], work / f"{name}_bus.v")
        copy, _ = nl.simulation_copy(bus, level_modules, work / f"{name}_simulation.v")
        traceable(copy)
        if name == TOP:
            joined_ports = joined
        for module in level_modules.values():
            renamed.update(instance for instance in module.instances if instance in module.declared)
        sources.append(copy)
        modules.update(level_modules)
    nl.require(all(cell == PARTITION for cell, _ in
                   (modules[TOP].instances[f"u_channel{channel}"] for channel in range(CHANNELS))),
               f"{TOP} does not hold u_channel0 to u_channel{CHANNELS - 1}")

    models = nl.cell_models()
    srams = nl.sram_models()
    directions = nl.cell_directions(models)
    for path in srams:
        directions.update(nl.cell_directions(path))
    stubs = nl.physical_stubs(modules, directions, work / "physical_cells.v")

    # The bench writes no files, so a wrapper around it opens the activity file
    top_nets = top_net_bits(modules[TOP], joined_ports)
    wrapper = work / "power_top.sv"
    wrapper.write_text("`timescale 1ns/1ps\nmodule power_top;\n  hank_pdc_tb u_bench ();\n"
                       "  string activity;\n  initial begin\n"
                       "    if (!$value$plusargs(\"activity=%s\", activity)) $fatal(1, \"no +activity file\");\n"
                       "    $dumpfile(activity);\n    $dumpvars(0, u_bench.dut);\n  end\n"
                       + sram_monitor(modules[PARTITION]) + top_monitor(top_nets) + "endmodule\n")
    bench = nl.ROOT / "tb" / "hank_pdc_tb.sv"
    nl.require(bench.is_file(), f"{bench} is missing")

    # Verilator 5.046 stops in V3Localize (AstVarRef not under function) whenever it traces the
    # top's cells with this bench, so the bench's file is left out of the trace. That also drops
    # the scope of the dut and every cell inlined into it, and top_monitor samples those nets.
    configuration = work / "trace.vlt"
    configuration.write_text(f"`verilator_config\ntracing_off -file \"*/{bench.name}\"\n"
                             f"tracing_off -file \"*/{wrapper.name}\"\n")

    command = [nl.tool("verilator"), "--binary", "--timing", "--trace-saif",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", "power_top", "-j", "4", "--build-jobs", "4",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--Mdir", str(work / "obj"), "-o", "power_bench", str(configuration), str(wrapper), str(bench),
               *map(str, sources), str(models), *map(str, srams), str(stubs)]

    # A build of the same sources is reused, since it takes most of the run time
    binary = work / "obj" / "power_bench"
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [configuration, wrapper, bench, *sources, models, *srams, stubs]:
        digest.update(Path(path).read_bytes())
    stamp = work / "obj" / "power_bench.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"simulation: {binary} is up to date")
        return binary, renamed, top_nets
    stamp.unlink(missing_ok=True)
    nl.run(command, work / "verilator.log", timeout)
    stamp.write_text(digest.hexdigest())
    return binary, renamed, top_nets


def run_bench(binary, workload, work, timeout):
    raw = work / f"{workload}.raw.saif"
    top = work / f"{workload}.top_nets"
    log = work / f"{workload}.log"
    nl.run([str(binary), f"+test={workload}", f"+activity={raw}", f"+top_activity={top}", f"+period_ns={PERIOD_NS}"],
           log, timeout, cwd=nl.ROOT)
    nl.require(raw.is_file() and raw.stat().st_size > 0, f"run {workload} wrote no activity")
    nl.require(top.is_file() and top.stat().st_size > 0, f"run {workload} wrote no activity of the top's nets")
    return raw, top, log


def top_activity(module, nets, path):
    """SAIF entries of the top's ports and own cells from the sampled nets, for a run of the given duration."""
    lines = Path(path).read_text().splitlines()
    match = re.fullmatch(r"samples (\d+)", lines[0]) if lines else None
    nl.require(match and int(match.group(1)) > 0, f"{path} has no sample count")
    samples = int(match.group(1))
    counts = {}
    for line in lines[1:]:
        index, toggles, high = map(int, line.split())
        counts[nets[index][0]] = (toggles, high)
    nl.require(len(counts) == len(nets), f"{path} holds {len(counts)} of {len(nets)} nets")

    def entry(name, bit, duration):
        if bit in ("1'b0", "1'b1"):
            toggles, high = 0, duration if bit == "1'b1" else 0
        else:
            toggles, high = counts[bit][0], round(duration * counts[bit][1] / samples)
        return f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    def spelling(pin, bits, position):
        return pin if len(bits) == 1 else f"{pin}\\[{len(bits) - 1 - position}\\]"

    def write(duration):
        text = ["   (NET"]
        for name, _, width in module.ports:
            for bit in nl.expand_port(name, width):
                text.append("    " + entry(saif_name(bit), bit, duration))
        text.append("   )")
        for instance, (cell, pins) in module.instances.items():
            connected = {pin: bits for pin, bits in pins.items() if bits}
            if cell == PARTITION or not connected:
                continue
            text += [f"   (INSTANCE {saif_name(instance)}", "    (NET"]
            for pin, bits in connected.items():
                text += ["     " + entry(spelling(pin, bits, position), bit, duration) for position, bit in enumerate(bits)]
            text += ["    )", "   )"]
        return "\n".join(text) + "\n"
    return write


def bench_results(workload, log):
    lines = Path(log).read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    nl.require(verdicts and set(verdicts) == {"BENCH PASS"}, f"run {workload} did not pass (log {log})")
    accesses = {}
    for line in lines:
        match = re.fullmatch(r"SRAM_ACCESSES (\d+) (\d+)", line.strip())
        if match:
            accesses[int(match.group(1))] = int(match.group(2))
    nl.require(sorted(accesses) == list(range(CHANNELS)), f"run {workload} gave no SRAM access counts (log {log})")
    return accesses


def saif_name(name):
    """SAIF spelling of an instance name: Verilator writes dots and brackets bare, which OpenSTA does not match."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def extract_activity(raw, target, renamed, top):
    """The partitions' part of a simulator SAIF and the top's own activity, under hank_pdc_tb/dut.

    Verilator writes one INSTANCE, NET list, net or closing bracket a line, which is what
    this relies on; any other line stops the check. Instance names are given back their
    netlist spelling.
    """
    stack = []
    inside = None
    skip = None
    header = []
    partitions = {f"u_channel{channel}" for channel in range(CHANNELS)}
    with open(raw) as source, open(target, "w") as out:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not stack and not text.startswith("(INSTANCE"):
                if text.startswith(("(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER", "(TIMESCALE", "(DURATION")):
                    header.append(text)
                continue
            if text.startswith("(INSTANCE "):
                name = text.split(None, 1)[1]
                if name.endswith("_instance") and name[:-len("_instance")] in renamed:
                    name = name[:-len("_instance")]
                if name.startswith(TRACE_PREFIX + "_"):
                    name = name[len(TRACE_PREFIX):]
                stack.append(("instance", name))
                path = tuple(item[1] for item in stack if item[0] == "instance")
                if path == SIMULATOR_SCOPE:
                    inside = len(stack)
                    duration = next((int(item.split()[1].rstrip(")")) for item in header
                                     if item.startswith("(DURATION")), None)
                    nl.require(duration, f"{raw} has no DURATION")
                    out.write("\n".join(["(SAIFILE"] + header) + "\n(INSTANCE hank_pdc_tb\n (INSTANCE dut\n")
                    out.write(top(duration))
                elif inside is not None and len(stack) == inside + 1 and name not in partitions:
                    skip = len(stack)
                elif inside is not None and skip is None:
                    out.write(" " * len(stack) + f"(INSTANCE {saif_name(name)}\n")
            elif text == "(NET":
                stack.append(("net", None))
                if inside is not None and len(stack) == inside + 1:
                    skip = len(stack)
                elif inside is not None and skip is None:
                    out.write(" " * len(stack) + "(NET\n")
            elif text == ")":
                nl.require(stack, f"{raw} line {number}: unbalanced bracket")
                if inside is not None and skip is None:
                    out.write(" " * len(stack) + ")\n")
                    if len(stack) == inside:
                        out.write(")\n)\n")
                        inside = None
                if skip == len(stack):
                    skip = None
                stack.pop()
            elif text.startswith("(") and stack and stack[-1][0] == "net":
                if inside is not None and skip is None:
                    out.write(" " * (len(stack) + 1) + text + "\n")
            else:
                nl.require(text == "" and not stack, f"{raw} line {number}: unexpected {text[:60]!r}")
    nl.require(any(item.startswith("(DURATION") for item in header), f"{raw} has no DURATION")
    nl.require(Path(target).stat().st_size > 1000, f"{raw} holds no {'/'.join(SIMULATOR_SCOPE)}")
    return target


# Power

def liberty_lines(with_partition=None):
    lines = [f"read_liberty {path}" for path in nl.liberty_files("TT")]
    for macro in nl.SRAMS:
        path = nl.LIB_DIR / f"{macro}.lib"
        nl.require(path.is_file(), f"Liberty file {path} is missing")
        lines.append(f"read_liberty {path}")
    if with_partition:
        lines.append(f"read_liberty {with_partition}")
    return lines


def sdc_lines(level):
    paths = [nl.ROOT / "constraints" / f"{level}_func.sdc", nl.ROOT / "constraints" / f"{level}.sdc"]
    for path in paths:
        nl.require(path.is_file(), f"SDC {path} is missing")
    return [f"read_sdc {path}" for path in paths]


def estimate_top_script(inputs, partition_liberty, spef):
    return "\n".join([f"read_db {inputs['top']['database']}"] + liberty_lines(partition_liberty) + sdc_lines(TOP) + [
        f"source {nl.PLATFORM}/setRC.tcl",
        f"estimate_parasitics -placement -spef_file {spef}"]) + "\n"


def power_script(netlists, spefs, activities, work):
    """Flat OpenSTA session over both netlists, one report set a workload."""
    lines = liberty_lines()
    lines += [f"read_verilog {netlists[TOP]}", f"read_verilog {netlists[PARTITION]}", f"link_design {TOP}"]
    lines += sdc_lines(TOP)
    lines.append(f"read_spef {spefs[TOP]}")
    for channel in range(CHANNELS):
        lines.append(f"read_spef -path u_channel{channel} {spefs[PARTITION]}")
    lines.append(f"report_parasitic_annotation > {work / 'parasitics'}")
    lines += ["set srams [get_cells -hierarchical -filter {ref_name =~ fakeram*}]",
              "puts \"SRAM_COUNT [llength $srams]\""]
    for workload, activity in activities.items():
        report = work / workload
        lines += [f"read_saif -scope {SCOPE} {activity}",
                  f"report_activity_annotation > {report}.annotation",
                  f"report_activity_annotation -report_unannotated > {report}.unannotated",
                  f"report_power -digits 6 > {report}.power",
                  f"report_power -digits 6 -instances $srams > {report}.sram_power",
                  f"report_power -digits 6 -instances [get_cells u_channel*] > {report}.channel_power"]
    return "\n".join(lines) + "\n"


def annotated_share(report):
    counts = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    nl.require("unannotated" in counts, f"no annotation counts in {report}")
    total = sum(counts.values())
    real = sum(count for origin, count in counts.items() if origin in ("saif", "vcd"))
    return 100.0 * real / total, total


def power_rows(report):
    """Group rows of a report_power table, in W (internal, switching, leakage, total)."""
    rows = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[fields[0]] = [float(value) for value in fields[1:5]]
    nl.require({"Total", "Macro", "Pad"} <= set(rows), f"no power table in {report}")
    return rows


def instance_totals(report):
    """Total power of each instance of a report_power -instances table, in W."""
    totals = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5:
            try:
                values = [float(value) for value in fields[:4]]
            except ValueError:
                continue
            totals[fields[4]] = values[3]
    nl.require(totals, f"no instance rows in {report}")
    return totals


# IR maps

def ir_script(level, database, spef, activities, channel_watts, partition_liberty, work):
    lines = [f"read_db {database}"] + liberty_lines(partition_liberty if level == TOP else None)

    # The partition's own SDC clocks its clock port even while the top has gated it, which put
    # an OFF channel at 20 mW instead of 1 mW. Without it the session matches the flat one.
    if level == TOP:
        lines += sdc_lines(level)
    if spef:
        lines.append(f"read_spef {spef}")
    else:
        lines += [f"source {nl.PLATFORM}/setRC.tcl", "estimate_parasitics -placement"]
    if level == TOP:
        for layer, ohms in TOP_LAYER_OHMS.items():
            lines.append(f"set_layer_rc -layer {layer} -resistance {ohms}")
        lines.append(f"set_pdnsim_source_settings -bump_dx {BUMP_PITCH_UM} -bump_dy {BUMP_PITCH_UM} "
                     f"-bump_size {BUMP_SIZE_UM} -bump_interval 1")
    scope = SCOPE if level == TOP else f"{SCOPE}/u_channel{IR_CHANNEL}"
    sources = "-source_type BUMPS" if level == TOP else "-source_type FULL"
    for workload, activity in activities.items():
        stem = work / f"{workload}_{level}"
        lines += [f"read_saif -scope {scope} {activity}",
                  f"report_activity_annotation > {stem}_ir.annotation",
                  f"report_power -digits 6 > {stem}_ir.power"]
        if level == TOP:
            for channel, watts in channel_watts[workload].items():
                lines.append(f"set_pdnsim_inst_power -inst u_channel{channel} -power {watts:.6e}")
        for net in SUPPLIES:
            lines += [f"puts \"IR_MAP {workload} {net}\"",
                      f"analyze_power_grid -net {net} {sources} -voltage_file {stem}_{net}.voltage.csv "
                      f"-error_file {stem}_{net}.errors"]
    return "\n".join(lines) + "\n"


def ir_drops(log):
    """Worst drop of each IR map in an analyze_power_grid log: {(workload, net): (mV, %)}."""
    drops = {}
    current = None
    volts = None
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"IR_MAP (\S+) (\S+)$", line.strip())
        if match:
            current = (match.group(1), match.group(2))
            continue
        match = re.match(r"Worstcase IR drop\s*:\s*(\S+)\s*V", line.strip())
        if match and current:
            volts = float(match.group(1))
        match = re.match(r"Percentage drop\s*:\s*(\S+)\s*%", line.strip())
        if match and current and volts is not None:
            drops[current] = (1000.0 * volts, float(match.group(1)))
            current = None
            volts = None
    return drops


def openroad(script, log, timeout):
    nl.run([nl.tool("openroad"), "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)], log, timeout)


def main():
    build = nl.ROOT / "build"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=build / TOP / "final.v")
    parser.add_argument("--top-database", default=build / TOP / "final.odb")
    parser.add_argument("--top-spef", help="default: the newest SPEF of the top's final database")
    parser.add_argument("--partition-netlist", default=build / PARTITION / "final.v")
    parser.add_argument("--partition-database", default=build / PARTITION / "final.odb")
    parser.add_argument("--partition-spef", help="default: the newest SPEF of the partition's final database")
    parser.add_argument("--partition-liberty", help="typical view of the partition for the top's IR map (default: "
                        "abstract/hank_channel_typical.lib, else abstract/hank_channel.lib, beside its netlist)")
    parser.add_argument("--estimate-top-parasitics", action="store_true",
                        help="estimate the top's parasitics from placement (figures become estimates, the check fails)")
    parser.add_argument("--activity", type=Path,
                        help="folder with WORKLOAD.saif and WORKLOAD.log of an earlier run, in place of the simulation")
    parser.add_argument("--work", type=Path, default=build / "power")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    start = time.time()
    inputs = {"top": level_inputs(args, "top", TOP), "partition": level_inputs(args, "partition", PARTITION)}
    views = inputs["partition"]["netlist"].parent / "abstract"
    typical = views / f"{PARTITION}_typical.lib"
    partition_liberty = Path(args.partition_liberty or (typical if typical.is_file() else views / f"{PARTITION}.lib"))
    nl.require(partition_liberty.is_file(), f"partition Liberty {partition_liberty} does not exist")
    for level in ("top", "partition"):
        spef = "placement estimate" if level == "top" and args.estimate_top_parasitics else inputs[level]["spef"]
        print(f"{level}: {inputs[level]['netlist']}, {inputs[level]['database']}, {spef}")
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    times = {}

    # Netlists for OpenSTA with bus ports, as the top connects the partitions
    netlists = {}
    joined = {}
    for level, name in (("top", TOP), ("partition", PARTITION)):
        netlists[name], joined[name] = bus_port_copy(inputs[level]["netlist"], work / f"{name}_bus.v")
    spefs = {TOP: inputs["top"]["spef"], PARTITION: inputs["partition"]["spef"]}

    with ThreadPoolExecutor(max_workers=3) as pool:
        estimate = None
        if args.estimate_top_parasitics:
            spefs[TOP] = work / f"{TOP}_estimated.spef"
            script = work / f"{TOP}_estimate.tcl"
            script.write_text(estimate_top_script(inputs, partition_liberty, spefs[TOP]))
            estimate = pool.submit(openroad, script, work / f"{TOP}_estimate.log", args.timeout)

        # Simulation of the three workloads
        activities = {}
        logs = {}
        if args.activity:
            for workload in WORKLOADS:
                activities[workload] = args.activity / f"{workload}.saif"
                logs[workload] = args.activity / f"{workload}.log"
                nl.require(activities[workload].is_file() and logs[workload].is_file(),
                           f"{args.activity} lacks {workload}.saif or {workload}.log")
        else:
            simulation = work / "simulation"
            simulation.mkdir(exist_ok=True)
            clock = time.time()
            binary, renamed, top_nets = build_bench(inputs, simulation, args.timeout)
            times["verilator build"] = time.time() - clock
            clock = time.time()
            top_module = nl.read_netlist(inputs["top"]["netlist"])[TOP]
            runs = {workload: pool.submit(run_bench, binary, workload, simulation, args.timeout) for workload in WORKLOADS}
            for workload, future in runs.items():
                raw, top, log = future.result()
                activities[workload] = extract_activity(raw, work / f"{workload}.saif", renamed,
                                                        top_activity(top_module, top_nets, top))
                raw.unlink()
                logs[workload] = shutil.copyfile(log, work / f"{workload}.log")
            times["three runs"] = time.time() - clock
        if estimate:
            estimate.result()
        flat_spefs = {name: bus_port_spef(spefs[name], joined[name], work / f"{name}_bus.spef") for name in spefs}

        # SRAM accesses of the channels that stay OFF
        problems = []
        for workload, off_channels in WORKLOADS.items():
            accesses = bench_results(workload, logs[workload])
            for channel in off_channels:
                print(f"FIGURE sram_accesses_{workload}_channel{channel} {accesses[channel]}")
                if accesses[channel]:
                    problems.append(f"{workload}: {accesses[channel]} enabled SRAM accesses in channel {channel}, "
                                    "which is OFF")

        # Flat power of both levels, with the partition IR maps alongside
        clock = time.time()
        script = work / "power.tcl"
        script.write_text(power_script(netlists, flat_spefs, activities, work))
        partition_script = work / f"ir_{PARTITION}.tcl"
        partition_script.write_text(ir_script(PARTITION, inputs["partition"]["database"], spefs[PARTITION],
                                              activities, None, None, work))
        partition_ir = pool.submit(openroad, partition_script, work / f"ir_{PARTITION}.log", args.timeout)
        nl.run([nl.tool("sta"), "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
               work / "power.log", args.timeout)
        times["power"] = time.time() - clock
        missing = [line for line in (work / "power.log").read_text(errors="replace").splitlines()
                   if re.search(r"Warning \d+: .*\.spef line \d+, .*not found", line)]
        nl.require(not missing, f"{len(missing)} SPEF names not found in the netlists, first: {missing[:1]}")
        drivers = re.search(r"Found (\d+) unannotated drivers", (work / "parasitics").read_text())
        nl.require(drivers is not None, f"no parasitic annotation count in {work / 'parasitics'}")
        print(f"FIGURE drivers_without_parasitics {drivers.group(1)}")
        if int(drivers.group(1)) > MAX_UNANNOTATED_DRIVERS:
            problems.append(f"{drivers.group(1)} drivers have no parasitics (at most {MAX_UNANNOTATED_DRIVERS})")

        # Without real activity on nearly every pin the figures mean nothing, so the check stops
        shares = {}
        for workload in WORKLOADS:
            share, pins = annotated_share(work / f"{workload}.annotation")
            shares[workload] = share
            print(f"FIGURE activity_{workload}_annotated_pct {share:.2f} (of {pins} pins)")
        for workload, share in shares.items():
            nl.require(share >= MIN_ANNOTATED_PCT, f"{workload}: activity for only {share:.1f}% of the pins "
                       f"(at least {MIN_ANNOTATED_PCT:g}%, list in {work / workload}.unannotated)")

        power = {}
        channel_watts = {}
        for workload in WORKLOADS:
            rows = power_rows(work / f"{workload}.power")
            srams = instance_totals(work / f"{workload}.sram_power")
            nl.require(len(srams) == CHANNELS * 6 + 2, f"{len(srams)} SRAMs in {work / workload}.sram_power")
            sram_watts = sum(srams.values())
            nl.require(abs(rows["Macro"][3] - sram_watts) <= 0.01 * sram_watts,
                       f"macro power {rows['Macro'][3]:.6f} W is not the SRAMs' {sram_watts:.6f} W")
            cells = rows["Total"][3] - rows["Pad"][3] - rows["Macro"][3]
            channels = instance_totals(work / f"{workload}.channel_power")
            channel_watts[workload] = {channel: channels[f"u_channel{channel}"] for channel in range(CHANNELS)}
            power[workload] = cells
            marker = " (estimate)" if args.estimate_top_parasitics else ""
            print(f"FIGURE power_{workload}_mw {1000.0 * cells:.3f}{marker}")
            print(f"FIGURE power_{workload}_sram_mw {1000.0 * sram_watts:.3f}{marker}")
            top_cells = cells
            for channel, watts in channel_watts[workload].items():
                channel_srams = sum(value for name, value in srams.items() if name.startswith(f"u_channel{channel}/"))
                top_cells -= watts - channel_srams
                print(f"FIGURE power_{workload}_channel{channel}_mw {1000.0 * (watts - channel_srams):.3f}{marker}")
            print(f"FIGURE power_{workload}_top_cells_mw {1000.0 * top_cells:.3f}{marker}")

        # Ratios to full load
        nl.require(power["workload"] > 0, "full-load power is zero")
        for workload, limit in MAX_RATIO_PCT.items():
            ratio = 100.0 * power[workload] / power["workload"]
            print(f"FIGURE power_{workload}_pct {ratio:.1f}{' (estimate)' if args.estimate_top_parasitics else ''}")
            if ratio > limit:
                problems.append(f"{workload} power is {ratio:.1f}% of full load (at most {limit:g}%)")

        # IR map of the top, with each partition at its flat power
        clock = time.time()
        top_script = work / f"ir_{TOP}.tcl"
        top_script.write_text(ir_script(TOP, inputs["top"]["database"], None if args.estimate_top_parasitics else spefs[TOP],
                                        activities, channel_watts, partition_liberty, work))
        openroad(top_script, work / f"ir_{TOP}.log", args.timeout)
        partition_ir.result()
        times["IR maps"] = time.time() - clock
    for level in (PARTITION, TOP):
        drops = ir_drops(work / f"ir_{level}.log")
        for workload in WORKLOADS:
            for net in SUPPLIES:
                nl.require((workload, net) in drops, f"no IR result for {workload} {net} in {work / f'ir_{level}.log'}")
                millivolts, percent = drops[(workload, net)]
                print(f"FIGURE ir_drop_{workload}_{level}_{net}_mv {millivolts:.2f} ({percent:.2f}%)")

    for stage, seconds in times.items():
        print(f"time: {stage} {seconds:.0f} s")
    print(f"time: total {time.time() - start:.0f} s")
    if args.estimate_top_parasitics:
        problems.append("the top's parasitics are estimated from placement, not extracted")
    for problem in problems:
        print(f"fail: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    nl.run_check(main)
