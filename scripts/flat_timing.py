#!/usr/bin/env python3
"""Flat setup and hold of hank_pdc with every partition copy, at SS and FF in func and shift."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hank_netlist as nl  # noqa: E402

TOP = "hank_pdc"
PARTITION = "hank_channel"
CORNERS = ("ss", "ff")
MODES = {"func": ["constraints/hank_pdc_func.sdc", "constraints/hank_pdc.sdc"],
         "shift": ["constraints/hank_pdc_shift.sdc"]}
SESSION = Path(__file__).resolve().with_name("flat_timing.tcl")
# The views stage extracts the final database. The routing and ECO extractions come before
# fill and the renaming of nets, and stand in until the views exist.
SPEF_STAGES = ("abstract/{level}.spef", "6_windows.spef", "6_closure.spef", "6_eco.spef", "6_route.spef")
# A driver that no SPEF covers is timed without wires. Input ports that drive nothing get
# no SPEF net (17 in the placed top), so a few are allowed.
MAX_UNANNOTATED = 20
# The kit's own Liberty warning (timing group from an output port), and taps or fill left
# in a placed netlist, which have no Liberty and no signal pins
KNOWN_WARNINGS = re.compile(r"Warning 1212:|Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found")


def latest_spef(folder, level):
    """The newest parasitics that the flow wrote for a level."""
    names = [name.format(level=level) for name in SPEF_STAGES]
    found = [folder / name for name in names if (folder / name).is_file()]
    nl.require(found, f"no SPEF in {folder} (looked for {', '.join(names)})")
    return max(found, key=lambda path: path.stat().st_mtime)


def existing(path, what):
    path = Path(path)
    nl.require(path.is_file() and path.stat().st_size > 0, f"{what} {path} does not exist or is empty")
    return path.resolve()


def corner_libraries(corner):
    files = nl.liberty_files(corner.upper())
    for macro in nl.SRAMS:
        files.append(existing(nl.LIB_DIR / f"{macro}.lib", "SRAM Liberty"))
    return files


# Partition ports against the top's connections

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


def partition_ports(path):
    """Ports of the partition module: {base name: width}, and whether they are split into bits."""
    text = path.read_text()
    match = re.search(rf"^module\s+{PARTITION}\b", text, re.M)
    nl.require(match is not None, f"module {PARTITION} is not in {path}")
    body = text[match.start():text.index("endmodule", match.start())]
    widths = {}
    split = False
    for direction, width, name in DECLARATION.findall(body):
        name = name.lstrip("\\")
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            widths[name] = abs(high - low) + 1
        elif bit:
            split = True
            widths[bit.group(1)] = max(widths.get(bit.group(1), 0), int(bit.group(2)) + 1)
        else:
            widths[name] = None
    nl.require(widths, f"no ports found on {PARTITION} in {path}")
    return widths, split


INSTANCE = re.compile(rf"^\s*{PARTITION}\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def partition_instances(text):
    instances = [match.group(1).strip().lstrip("\\") for match in INSTANCE.finditer(text)]
    nl.require(instances, f"the top netlist places no {PARTITION}")
    return instances


def split_connections(text, widths):
    """The top's bus connections to the partitions, written bit by bit.

    A partition netlist with its ports split into bits (in_data[0] as a name of its own)
    cannot link to a top that connects whole buses, so the top gets a copy in which every
    bus connection names its bits. Nets and instances keep their names, so both SPEF files
    still apply.
    """
    def rewrite(match):
        items = []
        for connection in CONNECTION.finditer(match.group(2)):
            pin = connection.group(1).strip().lstrip("\\")
            value = connection.group(2).strip()
            nl.require(pin in widths, f"{match.group(1).strip()} connects {pin}, which {PARTITION} does not have")
            width = widths[pin]
            if width is None:
                items.append(f".{nl.port_reference(pin)}({value} )")
                continue
            bits = re.findall(r"\\\S+\s|[^\s,{}]+", value.strip("{}")) if value.startswith("{") else [value]
            nl.require(len(bits) == width and not any(":" in bit for bit in bits),
                       f"{match.group(1).strip()}.{pin} connects {len(bits)} nets to {width} bits")
            for index, bit in enumerate(bits):
                items.append(f".{nl.port_reference(f'{pin}[{width - 1 - index}]')}({bit.strip()} )")
        return f" {PARTITION} {match.group(1)}(" + ",\n    ".join(items) + ");"
    return INSTANCE.sub(rewrite, text)


# Sessions

def session(args, corner, mode, inputs, work):
    env = {
        "FLAT_ROOT": str(nl.ROOT),
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_LIBERTY": " ".join(map(str, inputs["liberty"][corner])),
        "FLAT_NETLISTS": f"{inputs['partition']} {inputs['top']}",
        "FLAT_TOP": TOP,
        "FLAT_TOP_SPEF": str(inputs["top_spef"]),
        "FLAT_PARTITION_SPEF": str(inputs["partition_spef"]),
        "FLAT_INSTANCES": " ".join(inputs["instances"]),
        "FLAT_SDC": " ".join(str(nl.ROOT / sdc) for sdc in args.sdc[mode]),
        "FLAT_PATHS": str(work / f"{corner}_{mode}"),
    }
    log = work / f"{corner}_{mode}.log"
    for check in ("setup", "hold"):
        (work / f"{corner}_{mode}_{check}.rpt").unlink(missing_ok=True)
    os.environ.update(env)
    command = [nl.tool("sta"), "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)]
    start = time.time()
    error = None
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            if code != 0:
                error = f"sta exited with {code}"
        except subprocess.TimeoutExpired:
            error = f"sta timed out after {args.timeout} s"
    print(f"{corner} {mode}: {time.time() - start:.0f} s, log {log}")
    return log.read_text(errors="replace"), error


def worst_path(report):
    """Start, end and slack of the first path of a report sorted by slack."""
    if not report.is_file():
        return None
    text = report.read_text(errors="replace")
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        return None
    return start.group(1), end.group(1), float(slack.group(1))


def judge(text, corner, mode):
    """Results of one session, and the reasons it cannot be trusted."""
    problems = []
    for line in text.splitlines():
        if line.startswith("ERROR_LINE "):
            problems.append(line[len("ERROR_LINE "):])
        elif line.startswith("Error"):
            problems.append(line)
    if f"DONE {corner} {mode}" not in text:
        problems.append("the session did not finish")

    # Warnings by phase: any outside the kit's Liberty one means a net, port or constraint was missed
    phase = "start"
    warnings = {}
    for line in text.splitlines():
        if line.startswith("PHASE "):
            phase = line.split()[1]
        elif line.startswith("Warning") and not KNOWN_WARNINGS.match(line):
            warnings.setdefault(phase, []).append(line)
    for phase, lines in warnings.items():
        problems.append(f"{len(lines)} warnings while reading {phase}, the first: {lines[0]}")

    # Parasitics
    unannotated = None
    match = re.search(r"Found (\d+) unannotated drivers", text)
    if match:
        unannotated = int(match.group(1))
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    partial = int(partial.group(1)) if partial else 0
    if unannotated is None:
        problems.append("no parasitic annotation report")

    results = {}
    for check, worst, total in re.findall(rf"^RESULT {corner} {mode} (setup|hold) wns (\S+) tns (\S+)$", text, re.M):
        results[check] = (float(worst), float(total))
    violating = {check: int(count) for check, count in
                 re.findall(rf"^VIOLATING {corner} {mode} (setup|hold) (\d+)$", text, re.M)}
    if not problems and (set(results) != {"setup", "hold"} or set(violating) != {"setup", "hold"}):
        problems.append("no slack in the log")
    for check, (worst, _) in results.items():
        if abs(worst) > 1e6:
            problems.append(f"no constrained {check} path")
    sdc_read = re.findall(r"^SDC_READ (\S+)$", text, re.M)
    return results, violating, unannotated, partial, sdc_read, problems


def main():
    build = nl.ROOT / "build"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=str(build / TOP / "final.v"), help="top netlist (default: %(default)s)")
    parser.add_argument("--partition", default=str(build / PARTITION / "final.v"),
                        help="partition netlist (default: %(default)s)")
    parser.add_argument("--top-spef", help="top parasitics (default: the newest of abstract/hank_pdc.spef, "
                        "6_windows.spef, 6_closure.spef, 6_eco.spef and 6_route.spef beside the top netlist)")
    parser.add_argument("--partition-spef", help="partition parasitics (default: as for the top)")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to run (default: %(default)s)")
    parser.add_argument("--modes", default=",".join(MODES), help="modes to run (default: %(default)s)")
    parser.add_argument("--func-sdc", help="SDC files of func, comma-separated (default: %s)" % ",".join(MODES["func"]))
    parser.add_argument("--shift-sdc", help="SDC files of shift (default: %s)" % ",".join(MODES["shift"]))
    parser.add_argument("--max-unannotated", type=int, default=MAX_UNANNOTATED,
                        help="unannotated drivers allowed (default: %(default)s)")
    parser.add_argument("--work", default=str(nl.SCRATCH / "flat_timing"), help="logs and path reports")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    # Inputs
    top_path = existing(args.top, "top netlist")
    partition_path = existing(args.partition, "partition netlist")
    top_spef = existing(args.top_spef, "top SPEF") if args.top_spef else latest_spef(top_path.parent, TOP)
    partition_spef = (existing(args.partition_spef, "partition SPEF") if args.partition_spef
                      else latest_spef(partition_path.parent, PARTITION))
    corners = args.corners.split(",")
    modes = args.modes.split(",")
    nl.require(set(corners) <= set(CORNERS) and corners, f"corners are {', '.join(CORNERS)}")
    nl.require(set(modes) <= set(MODES) and modes, f"modes are {', '.join(MODES)}")
    args.sdc = {"func": args.func_sdc.split(",") if args.func_sdc else MODES["func"],
                "shift": args.shift_sdc.split(",") if args.shift_sdc else MODES["shift"]}
    for mode in modes:
        for sdc in args.sdc[mode]:
            existing(nl.ROOT / sdc, f"{mode} SDC")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    top_text = top_path.read_text()
    nl.require(re.search(rf"^module\s+{TOP}\b", top_text, re.M), f"module {TOP} is not in {top_path}")
    instances = partition_instances(top_text)
    widths, split = partition_ports(partition_path)
    if split:
        top_path = work / f"{TOP}_bit_connections.v"
        top_path.write_text(split_connections(top_text, widths))
        print(f"NOTE {partition_path} has its ports split into bits; the top is linked from {top_path}, "
              "a copy with its partition connections written bit by bit")
    inputs = {"top": top_path, "partition": partition_path, "top_spef": top_spef, "partition_spef": partition_spef,
              "instances": instances, "liberty": {corner: corner_libraries(corner) for corner in corners}}
    print(f"top {args.top} with SPEF {top_spef}")
    print(f"partition {partition_path} with SPEF {partition_spef} at {', '.join(instances)}")

    # One session a corner and mode
    failures = []
    rows = []
    for corner in corners:
        for mode in modes:
            text, error = session(args, corner, mode, inputs, work)
            results, violating, unannotated, partial, sdc_read, problems = judge(text, corner, mode)
            if error:
                problems.insert(0, error)
            missing = [sdc for sdc in args.sdc[mode] if str(nl.ROOT / sdc) not in sdc_read]
            if missing and not problems:
                problems.append(f"SDC not read to the end: {', '.join(missing)}")
            if unannotated is not None:
                print(f"FIGURE flat_unannotated_drivers_{corner}_{mode} {unannotated}")
                if partial:
                    print(f"FIGURE flat_partially_annotated_drivers_{corner}_{mode} {partial}")
                if unannotated + partial > args.max_unannotated:
                    problems.append(f"{unannotated} drivers without parasitics and {partial} with some loads "
                                    f"without (at most {args.max_unannotated} together)")
            for check in ("setup", "hold"):
                if check not in results:
                    continue
                worst, total = results[check]
                rows.append((corner, mode, check, worst, total, violating.get(check, 0)))
                print(f"FIGURE flat_{check}_wns_{corner}_{mode}_ps {worst:.1f}")
                print(f"FIGURE flat_{check}_tns_{corner}_{mode}_ps {total:.1f}")
                print(f"FIGURE flat_{check}_violating_endpoints_{corner}_{mode} {violating.get(check, 0)}")
                if worst < 0:
                    failures.append(f"{corner} {mode}: {check} slack {worst:.1f} ps at {violating.get(check, 0)} endpoints")
            for check in ("setup", "hold"):
                path = worst_path(work / f"{corner}_{mode}_{check}.rpt")
                if path:
                    print(f"worst {check} {corner} {mode}: {path[2]:.1f} ps from {path[0]} to {path[1]}")
                elif check in results:
                    problems.append(f"no worst {check} path in {work / f'{corner}_{mode}_{check}.rpt'}")
            failures += [f"{corner} {mode}: {problem}" for problem in problems]

    print(f"{'corner':<7}{'mode':<7}{'check':<7}{'wns ps':>10}{'tns ps':>14}{'endpoints':>11}")
    for corner, mode, check, worst, total, count in rows:
        print(f"{corner:<7}{mode:<7}{check:<7}{worst:>10.1f}{total:>14.1f}{count:>11}")
    print(f"paths in {work}")
    if not rows:
        failures.append("no session gave a result")
    for failure in failures:
        print(f"fail: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    nl.run_check(main)
