"""Gate-level netlist reader and ASAP7 simulation models shared by the verification scripts."""

import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
SRAM_MODEL_DIR = PLATFORM / "verilog"
SCRATCH = Path(os.environ.get("SCRIPTS_SCRATCH", ROOT / "build" / "scripts")).resolve()
SRAMS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    """A check that cannot run; the caller reports it and fails."""


def run_check(main):
    """Runs a check's main, so that any error ends it with FAIL and exit code 1."""
    sys.stdout.reconfigure(line_buffering=True)
    try:
        code = main()
    except CheckError as error:
        print(f"error: {error}")
        code = None
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        code = None
    if code is None:
        print("FAIL")
        sys.exit(1)
    sys.exit(code)


def require(condition, message):
    if not condition:
        raise CheckError(message)


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in a log; a non-zero exit or a time-out is an error."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}):\n  " + "\n  ".join(tail))


def tool(name):
    path = shutil.which(name)
    require(path is not None, f"{name} is not in PATH")
    return path


# Netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|([()\[\]{},;.:=#])|(\S)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, punct, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        elif punct is not None:
            yield ("p", punct)
        else:
            raise CheckError(f"unexpected character {other!r} in netlist")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, width or None, escaped spelling)
        self.instances = {}      # instance -> (cell, {pin: [net bits]})
        self.assigns = []        # (target bit, source bit)
        self.declared = set()    # ports and wires


def _expression(stream, index, widths):
    """One connection expression: a net, a bit, a constant or a concatenation, as a list of bits (MSB first)."""
    kind, value = stream[index]
    if kind == "p" and value == "{":
        bits = []
        index += 1
        while True:
            part, index = _expression(stream, index, widths)
            bits.extend(part)
            kind, value = stream[index]
            index += 1
            if value == "}":
                return bits, index
            require(value == ",", f"bad concatenation near {value!r}")
    if kind == "num":
        match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", value)
        require(match is not None, f"unsized constant {value} in netlist")
        width = int(match.group(1))
        base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        require(not re.search("[xXzZ]", digits), f"constant {value} holds X or Z")
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
    require(kind == "id", f"unexpected {value!r} in a connection")
    name = value
    index += 1
    if index < len(stream) and stream[index] == ("p", "["):
        high = int(stream[index + 1][1])
        if stream[index + 2] == ("p", ":"):
            low = int(stream[index + 3][1])
            index += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [f"{name}[{high}]"], index + 3
    if widths.get(name) is not None:
        return expand_port(name, widths[name]), index
    return [name], index


def read_netlist(path):
    """Modules of a structural netlist as written by OpenROAD or Yosys."""
    path = Path(path)
    require(path.is_file(), f"netlist {path} does not exist")
    try:
        return _parse(path, list(tokens(path.read_text())))
    except (IndexError, ValueError) as error:
        raise CheckError(f"cannot parse {path} ({type(error).__name__}: {error})")


def _parse(path, stream):
    modules = {}
    index = 0
    widths = {}
    module = None
    while index < len(stream):
        kind, value = stream[index]
        if module is None:
            require(value == "module", f"expected a module in {path}, found {value!r}")
            module = Module(stream[index + 1][1])
            widths = {}
            while stream[index] != ("p", ";"):
                index += 1
            index += 1
            continue
        if value == "endmodule":
            modules[module.name] = module
            module = None
            index += 1
            continue
        end = index
        while stream[end] != ("p", ";"):
            end += 1
        statement = stream[index:end]
        index = end + 1
        head = statement[0][1]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == ("p", "["):
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind == "id":
                    widths[name] = width
                    module.declared.add(name)
                    if head != "wire":
                        module.ports.append((name, head, width))
        elif head == "assign":
            equal = statement.index(("p", "="))
            target, _ = _expression(statement[1:equal] + [("p", ";")], 0, widths)
            source, _ = _expression(statement[equal + 1:] + [("p", ";")], 0, widths)
            require(len(target) == len(source), f"assign of unequal widths in {module.name}")
            module.assigns.extend(zip(target, source))
        else:
            cell = head
            position = 1
            if statement[position] == ("p", "#"):
                depth = 0
                while True:
                    position += 1
                    if statement[position] == ("p", "("):
                        depth += 1
                    elif statement[position] == ("p", ")"):
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
            instance = statement[position][1]
            pins = {}
            position += 2
            statement = statement + [("p", ";")]
            while statement[position] != ("p", ")"):
                if statement[position] == ("p", ","):
                    position += 1
                    continue
                require(statement[position] == ("p", "."), f"positional connection on {instance} in {module.name}")
                pin = statement[position + 1][1]
                position += 3
                if statement[position] == ("p", ")"):
                    pins[pin] = []
                    position += 1
                    continue
                bits, position = _expression(statement, position, widths)
                require(statement[position] == ("p", ")"), f"bad connection of {instance}.{pin}")
                position += 1
                pins[pin] = bits
            module.instances[instance] = (cell, pins)
    require(module is None, f"{path} ends inside module {module.name if module else ''}")
    require(modules, f"{path} holds no module")
    return modules


def expand_port(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def port_reference(name):
    """Spelling of a port or net name in generated Verilog."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def top_module(modules, wanted=None):
    if wanted is not None:
        require(wanted in modules, f"module {wanted} is not in the netlist")
        return modules[wanted]
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    require(len(tops) == 1, f"cannot tell the top module among {sorted(tops)}")
    return modules[tops[0]]


# Simulation models

def liberty_files(corner="SS"):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(LIB_DIR / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz")
        files.append(LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    for path in files:
        require(path.is_file(), f"Liberty file {path} is missing")
    return files


ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK, output IQ);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign IQ = enable_latch;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def cell_models():
    """Verilog of every standard cell, derived from the SS Liberty by Yosys, plus the clock gates.

    The kit's own cell Verilog uses UDPs that Verilator rejects, and it exists for RVT only,
    so we read the cell functions from Liberty for all three Vt. Yosys leaves out the
    integrated clock gates (statetable cells), and their latch model is written here.
    """
    target = SCRATCH / "cells" / "asap7_cells.v"
    sources = liberty_files()
    if target.is_file() and all(target.stat().st_mtime > path.stat().st_mtime for path in sources):
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    plain = []
    for path in sources:
        copy = target.parent / path.name.replace(".gz", "")
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as source, open(copy, "w") as handle:
                handle.write(source.read())
        else:
            shutil.copyfile(path, copy)
        plain.append(copy)
    raw = target.parent / "liberty_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in plain)
    run([tool("yosys"), "-q", "-p", f"{script} write_verilog -noattr {raw}"],
        target.parent / "yosys_cells.log", 600)
    text = raw.read_text()
    gates = set()
    for path in plain:
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", path.read_text()))
    require(gates, "no clock gate cells found in the Liberty files")
    text += "".join(ICG_MODEL.format(name=name) for name in sorted(gates))
    target.write_text(text)
    return target


def cell_directions(models_path):
    """Pin directions of every model module: {cell: {pin: 'input'|'output'}}."""
    directions = {}
    current = None
    for line in Path(models_path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            current = directions.setdefault(match.group(1), {})
            inline = re.findall(r"(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            for direction, pin in inline:
                current[pin] = direction
            continue
        match = re.match(r"\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
        if match and current is not None:
            for pin in match.group(2).split(","):
                current[pin.strip()] = match.group(1)
    return directions


def sram_models():
    """Run-time copies of the kit's SRAM models with a plain write in place of the OR.

    The specify block goes too: Icarus rejects its edge path, and the runs have no delays.
    """
    folder = SCRATCH / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in SRAMS:
        source = SRAM_MODEL_DIR / f"{name}.v"
        require(source.is_file(), f"SRAM model {source} is missing")
        text = source.read_text()
        fixed = re.sub(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "mem[addr_in] <= wd_in", text)
        require(fixed != text, f"write statement not found in {source}")
        fixed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", fixed, flags=re.S)
        target = folder / f"{name}.v"
        target.write_text(fixed)
        paths.append(target)
    return paths


def physical_stubs(modules, known, path):
    """Empty modules for taps, fill and decap, which have no signal pins."""
    stubs = set()
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            if cell in known or cell in modules:
                continue
            require(not pins and cell.startswith(PHYSICAL_PREFIXES),
                    f"no simulation model for cell {cell} ({instance})")
            stubs.add(cell)
    Path(path).write_text("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(stubs)))
    return path


def simulation_copy(path, modules, target, renames=None):
    """Copy of a netlist in which no instance shares its name with a net.

    The scan stitching names the scan_en buffers and their output nets alike, which
    Verilog does not allow (Verilator and Icarus both stop on it), so the instances
    get a suffix in the copy.
    """
    clashes = set()
    for module in modules.values():
        clashes.update(name for name in module.instances if name in module.declared)
    text = Path(path).read_text()
    if clashes:
        pattern = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()", re.M)

        def rename(match):
            name = match.group(2).strip().lstrip("\\")
            if name not in clashes:
                return match.group(0)
            return f"{match.group(1)}{port_reference(name + '_instance')}{match.group(3)}"
        text = pattern.sub(rename, text)
    for old, new in (renames or {}).items():
        text, count = re.subn(rf"^module\s+{old}\b", f"module {new}", text, flags=re.M)
        require(count == 1, f"module {old} not found in {path}")
    Path(target).write_text(text)
    return target, len(clashes)


def buses(ports):
    """Bit-blasted ports grouped into buses: [(name, direction, width or None, [port bits])]."""
    grouped = {}
    order = []
    for name, direction, width in ports:
        for bit in expand_port(name, width):
            match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
            base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
            if base not in grouped:
                grouped[base] = (direction, {})
                order.append(base)
            grouped[base][1][index] = (bit, width is not None)
    result = []
    for base in order:
        direction, bits = grouped[base]
        if list(bits) == [None]:
            result.append((base, direction, None, bits[None][0]))
        else:
            high = max(bits)
            require(sorted(bits) == list(range(high + 1)), f"port {base} has gaps")
            result.append((base, direction, high + 1, [bits[index] for index in range(high + 1)]))
    return result


def connections(ports, signal):
    """Named connections of a module with its ports (bus or bit-blasted) to signals of the port's base name."""
    items = []
    for base, direction, width, bits in buses(ports):
        expression = signal(base)
        if width is None:
            items.append(f".{port_reference(base)}({expression})")
        elif all(is_bus for _, is_bus in bits):
            items.append(f".{port_reference(base)}({expression})")
        else:
            signal_bit = (lambda index: f"{expression}[{index}]") if re.match(r"[A-Za-z_]", expression) else (lambda index: expression)
            items.extend(f".{port_reference(bit)}({signal_bit(index)})" for index, (bit, _) in enumerate(bits))
    return items


def wrapper(module, name):
    """A module with bus ports around a bit-blasted netlist module, to stand in for the RTL."""
    lines = []
    for base, direction, width, _ in buses(module.ports):
        lines.append(f"  {direction} logic {f'[{width - 1}:0] ' if width else ''}{base}")
    text = f"module {name} (\n" + ",\n".join(lines) + "\n);\n"
    text += f"  {module.name} u_gates (\n    " + ",\n    ".join(connections(module.ports, lambda base: base)) + "\n  );\n"
    return text + "endmodule\n"


def split_ports(module):
    """True when the module's buses are written as single-bit ports (in_data[0] as a name of its own)."""
    return any(width is None and re.fullmatch(r".+\[\d+\]", name) for name, _, width in module.ports)


def partition_sources(path, modules, name, work):
    """Simulation sources of a partition netlist that a top instantiates with bus connections.

    A partition whose ports are split into bits cannot take the top's bus connections, so
    its module is renamed and a wrapper with bus ports takes its name.
    """
    module = top_module(modules, name)
    if not split_ports(module):
        return [simulation_copy(path, modules, Path(work) / f"{name}_{Path(path).name}")[0]]
    gates = f"{name}_gates"
    copy, _ = simulation_copy(path, modules, Path(work) / f"{name}_{Path(path).name}", {name: gates})
    inner = Module(gates)
    inner.ports = module.ports
    wrapped = Path(work) / f"{name}_wrapper.sv"
    wrapped.write_text(wrapper(inner, name))
    return [copy, wrapped]
