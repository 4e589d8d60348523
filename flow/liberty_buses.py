"""Group the bit pins of a timing model written by write_timing_model into Liberty buses.

The model lists in_data[0] .. in_data[63] as separate pins. The placer only joins a bus
port of the top's netlist to the LEF pins when the Liberty declares the bus.
"""

import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main(path):
    with open(path) as handle:
        text = handle.read()

    # A netlist with bus ports gives a model that declares its buses already
    if re.search(r'\n\s*bus\("?\w+"?\)\s*\{', text):
        return

    bits = {}
    for match in re.finditer(r'\n(\s*)pin\("?([A-Za-z_]\w*)\[(\d+)\]"?\)\s*\{', text):
        end = group_end(text, match.start())
        body = text[match.start():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        bits.setdefault(match.group(2), []).append((int(match.group(3)), match.start(), end, body, direction))
    if not bits:
        return

    types = []
    replacements = []
    for name, members in bits.items():
        members.sort()
        indices = [member[0] for member in members]
        if indices != list(range(len(indices))):
            raise ValueError(f"bus {name} is not contiguous from bit 0")
        width = len(indices)
        type_name = f"bus_{width - 1}_0"
        if type_name not in types:
            types.append(type_name)
        directions = {member[4] for member in members}
        if len(directions) != 1:
            raise ValueError(f"bus {name} mixes directions {directions}")
        body = "".join(member[3] for member in members)
        group = (f"\n    bus({name}) {{\n      bus_type : {type_name};\n      direction : {directions.pop()};"
                 f"{body}\n    }}")
        spans = sorted((member[1], member[2]) for member in members)
        replacements.append((spans[0], group))
        replacements.extend((span, "") for span in spans[1:])

    for (start, end), new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]

    declarations = "".join(
        f"\n  type ({type_name}) {{\n    base_type : array;\n    data_type : bit;\n"
        f"    bit_width : {int(type_name.split('_')[1]) + 1};\n    bit_from : {type_name.split('_')[1]};\n"
        f"    bit_to : 0;\n    downto : true;\n  }}"
        for type_name in types)
    cell = re.search(r"\n\s*cell\s*\(", text)
    text = text[:cell.start()] + declarations + text[cell.start():]

    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1])
