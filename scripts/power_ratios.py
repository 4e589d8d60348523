#!/usr/bin/env python3
"""Standard-cell power of the idle and one-channel workloads against full load, and SRAM enables of OFF channels."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hank_netlist as nl  # noqa: E402

TOP = "hank_pdc"
PARTITION = "hank_channel"
CHANNELS = 4
WORKLOADS = {"workload": [], "idle": [0, 1, 2, 3], "one_channel": [1, 2, 3]}   # run: channels that stay OFF
MAX_RATIO_PCT = {"idle": 15.0, "one_channel": 40.0}
SCOPE = "power_top/u_bench/dut"
MIN_ANNOTATED_PCT = 95.0


def stage_files(level, stage):
    """Database, netlist and parasitics of a level at the latest stage that has them."""
    folder = nl.ROOT / "build" / level
    for database, netlist in (("final.odb", "final.v"), ("4_place.odb", "4_place.v")):
        if stage and not database.startswith(stage):
            continue
        if (folder / database).is_file() and (folder / netlist).is_file():
            spef = sorted(folder.glob(f"{database.split('.')[0]}*.spef"))
            return folder / database, folder / netlist, (spef[0] if spef else None)
    return None


def bench_sources(top_netlist, partition_netlist, work):
    """The bench's own files with the netlists in place of the RTL they stand for."""
    rtl = sorted((nl.ROOT / "rtl").glob("*.sv"))
    modules = nl.read_netlist(partition_netlist)
    partition = nl.top_module(modules, PARTITION)
    sources = []
    if top_netlist is None:
        gates = f"{PARTITION}_gates"
        copy, _ = nl.simulation_copy(partition_netlist, modules, work / f"{PARTITION}.v", {PARTITION: gates})
        partition.name = gates
        (work / f"{PARTITION}_wrapper.sv").write_text(nl.wrapper(partition, PARTITION))
        sources += [copy, work / f"{PARTITION}_wrapper.sv"] + [path for path in rtl if path.name != f"{PARTITION}.sv"]
        prefixes = [f"u_bench.dut.u_channel{channel}.u_gates" for channel in range(CHANNELS)]
    else:
        top_modules = nl.read_netlist(top_netlist)
        sources += [nl.simulation_copy(top_netlist, top_modules, work / f"{TOP}.v")[0],
                    nl.simulation_copy(partition_netlist, modules, work / f"{PARTITION}.v")[0]]
        modules.update(top_modules)
        prefixes = [f"u_bench.dut.u_channel{channel}" for channel in range(CHANNELS)]
    scopes = ["power_top/" + prefix.replace(".", "/") for prefix in prefixes]
    return sources, modules, prefixes, scopes


def sram_monitor(modules, prefixes):
    """Enabled SRAM accesses of each channel: ce_in high at a clock edge of the macro after rst_core_n rises.

    The activity file has no time window, and the QN-only flops start with ce_in high
    until the first edge, so the accesses are counted here from the end of reset.
    """
    partition = nl.top_module(modules, PARTITION) if PARTITION in modules else None
    nl.require(partition is not None, f"{PARTITION} is not in the netlists")
    macros = [name for name, (cell, _) in partition.instances.items() if cell in nl.SRAMS and name.endswith("u_macro")]
    nl.require(macros, f"{PARTITION} has no u_macro instances")
    lines = [f"  int sram_accesses [{len(prefixes)}];"]
    for channel, prefix in enumerate(prefixes):
        for name in macros:
            path = f"{prefix}.{nl.port_reference(name)}"
            lines.append(f"  always @(posedge {path}.clk) if (u_bench.rst_core_n === 1'b1 && {path}.ce_in === 1'b1) "
                         f"sram_accesses[{channel}]++;")
    lines.append("  final for (int channel = 0; channel < "
                 f"{len(prefixes)}; channel++) $display(\"SRAM_ACCESSES %0d %0d\", channel, sram_accesses[channel]);")
    return "\n".join(lines) + "\n"


def build_bench(sources, modules, prefixes, work, timeout):
    models = nl.cell_models()
    srams = nl.sram_models()
    directions = nl.cell_directions(models)
    for path in srams:
        directions.update(nl.cell_directions(path))
    stubs = nl.physical_stubs(modules, directions, work / "physical_cells.v")

    # The bench writes no files, so a wrapper around it opens the activity file
    wrapper = work / "power_top.sv"
    wrapper.write_text("`timescale 1ns/1ps\nmodule power_top;\n  hank_pdc_tb u_bench ();\n"
                       "  string activity;\n  initial begin\n"
                       "    if (!$value$plusargs(\"activity=%s\", activity)) $fatal(1, \"no +activity file\");\n"
                       "    $dumpfile(activity);\n    $dumpvars(0, u_bench.dut);\n  end\n"
                       + sram_monitor(modules, prefixes) + "endmodule\n")
    bench = nl.ROOT / "tb" / "hank_pdc_tb.sv"
    nl.require(bench.is_file(), f"{bench} is missing")
    command = [nl.tool("verilator"), "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "power_top", "-j", "4", "--build-jobs", "4",
               "--Mdir", str(work / "obj"), "-o", "power_bench", str(wrapper), str(bench),
               *map(str, sources), str(models), *map(str, srams), str(stubs)]
    nl.run(command, work / "verilator.log", timeout)
    return work / "obj" / "power_bench"


def run_bench(binary, workload, work, timeout):
    activity = work / f"{workload}.saif"
    log = work / f"{workload}.log"
    nl.run([str(binary), f"+test={workload}", f"+activity={activity}", "+period_ns=0.88889"], log, timeout, cwd=nl.ROOT)
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    nl.require(verdicts and set(verdicts) == {"BENCH PASS"}, f"run {workload} did not pass (log {log})")
    nl.require(activity.is_file() and activity.stat().st_size > 0, f"run {workload} wrote no activity")
    accesses = {}
    for line in lines:
        match = re.fullmatch(r"SRAM_ACCESSES (\d+) (\d+)", line.strip())
        if match:
            accesses[int(match.group(1))] = int(match.group(2))
    nl.require(sorted(accesses) == list(range(CHANNELS)), f"run {workload} gave no SRAM access counts (log {log})")
    return activity, accesses


def power_script(database, spef, scopes, activity, report, level):
    lib_dir = nl.LIB_DIR
    lines = [f"read_db {database}"]
    for path in nl.liberty_files("TT"):
        lines.append(f"read_liberty {path}")
    for macro in nl.SRAMS:
        lines.append(f"read_liberty {lib_dir}/{macro}.lib")
    if level == TOP:
        lines.append(f"read_liberty {nl.ROOT}/build/{PARTITION}/abstract/{PARTITION}.lib")
    lines += [f"read_sdc {nl.ROOT}/constraints/{level}_func.sdc", f"read_sdc {nl.ROOT}/constraints/{level}.sdc"]
    if spef:
        lines.append(f"read_spef {spef}")
    else:
        lines += [f"source {nl.PLATFORM}/setRC.tcl", "estimate_parasitics -placement"]
    for index, scope in enumerate(scopes):
        lines += [f"read_saif -scope {scope} {activity}",
                  f"report_power -digits 6 > {report}.{index}",
                  f"report_activity_annotation > {report}.{index}.annotation"]
    return "\n".join(lines) + "\n"


def annotated_pct(report):
    counts = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    nl.require("unannotated" in counts and len(counts) > 1, f"no annotation counts in {report}")
    total = sum(counts.values())
    return 100.0 * (total - counts["unannotated"]) / total


def standard_cell_mw(report):
    """Total less macro and pad power from a report_power table, in mW."""
    text = Path(report).read_text()
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[fields[0]] = float(fields[4])
    nl.require({"Total", "Macro", "Pad"} <= set(rows), f"no power table in {report}")
    return (rows["Total"] - rows["Macro"] - rows["Pad"]) * 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=["final", "4_place"], help="stage to use (default: the latest built)")
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for each tool run")
    args = parser.parse_args()

    partition = stage_files(PARTITION, args.stage)
    nl.require(partition is not None, f"{PARTITION} has no database and netlist yet")
    top = stage_files(TOP, args.stage)
    estimate = partition[2] is None or top is None or top[2] is None
    print(f"partition: {partition[1]} ({'extracted' if partition[2] else 'placement-estimated'} parasitics)")
    print(f"top: {top[1] if top else 'no netlist yet, RTL in the bench and no top power'}")

    work = nl.SCRATCH / "power"
    work.mkdir(parents=True, exist_ok=True)
    sources, modules, prefixes, scopes = bench_sources(top[1] if top else None, partition[1], work)
    binary = build_bench(sources, modules, prefixes, work, args.timeout)

    power = {}
    problems = []
    for workload, off_channels in WORKLOADS.items():
        activity, accesses = run_bench(binary, workload, work, args.timeout)

        # SRAM accesses of the channels that stay OFF
        for channel in off_channels:
            print(f"FIGURE sram_accesses_{workload}_channel{channel} {accesses[channel]}")
            if accesses[channel]:
                problems.append(f"{workload}: {accesses[channel]} enabled SRAM accesses in channel {channel}, which is OFF")

        # Power of every channel's cells, and of the top's when it has a netlist
        total = 0.0
        report = work / f"{workload}_{PARTITION}.rpt"
        script = work / f"{workload}_{PARTITION}.tcl"
        script.write_text(power_script(partition[0], partition[2], scopes, activity, report, PARTITION))
        nl.run([nl.tool("openroad"), "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
               work / f"{workload}_{PARTITION}.log", args.timeout)
        for channel in range(CHANNELS):
            channel_mw = standard_cell_mw(f"{report}.{channel}")
            coverage = annotated_pct(f"{report}.{channel}.annotation")
            print(f"FIGURE power_{workload}_channel{channel}_mw {channel_mw:.3f}")
            print(f"FIGURE activity_{workload}_channel{channel}_annotated_pct {coverage:.1f}")
            if coverage < MIN_ANNOTATED_PCT:
                problems.append(f"{workload}: activity for only {coverage:.1f}% of the pins of channel {channel}")
            total += channel_mw
        if top:
            report = work / f"{workload}_{TOP}.rpt"
            script = work / f"{workload}_{TOP}.tcl"
            script.write_text(power_script(top[0], top[2], [SCOPE], activity, report, TOP))
            nl.run([nl.tool("openroad"), "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                   work / f"{workload}_{TOP}.log", args.timeout)
            top_mw = standard_cell_mw(f"{report}.0")
            coverage = annotated_pct(f"{report}.0.annotation")
            print(f"FIGURE power_{workload}_top_mw {top_mw:.3f}")
            print(f"FIGURE activity_{workload}_top_annotated_pct {coverage:.1f}")
            if coverage < MIN_ANNOTATED_PCT:
                problems.append(f"{workload}: activity for only {coverage:.1f}% of the top's pins")
            total += top_mw
        power[workload] = total
        print(f"FIGURE power_{workload}_mw {total:.3f}{' (estimate)' if estimate else ''}")

    # Ratios to full load
    nl.require(power["workload"] > 0, "full-load power is zero")
    for workload, limit in MAX_RATIO_PCT.items():
        ratio = 100.0 * power[workload] / power["workload"]
        print(f"FIGURE power_{workload}_pct {ratio:.1f}{' (estimate)' if estimate else ''}")
        if ratio > limit:
            problems.append(f"{workload} power is {ratio:.1f}% of full load (at most {limit:g}%)")
    if top is None:
        problems.append("the top has no netlist, so the ratios cover the partitions alone")

    for problem in problems:
        print(f"fail: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except nl.CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print("FAIL")
        sys.exit(1)
