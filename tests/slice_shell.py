#!/usr/bin/env python3
"""Slice shell for the power-cycle simulation."""

import argparse
import re
import sys

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def read_ports(path, module):
    with open(path) as stream:
        text = stream.read()

    # Find the header and its port order
    header = re.search(rf"^\s*module\s+{module}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        sys.exit(f"slice_shell: no module {module} in {path}")
    order = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"slice_shell: module {module} in {path} has no endmodule")

    # Read each port's direction and range
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);",
                             text[header.end():end], re.M):
        for name in match.group(3).split(","):
            declared[name.strip()] = (match.group(1), (match.group(2) or "").strip())

    bad = [name for name in order if not NAME.match(name)]
    missing = [name for name in order if NAME.match(name) and name not in declared]
    inouts = [name for name in order if declared.get(name, ("",))[0] == "inout"]
    if bad or missing or inouts or not order:
        for name in bad:
            print(f"slice_shell: port name '{name}' not understood")
        for name in missing:
            print(f"slice_shell: port {name} has no declaration")
        for name in inouts:
            print(f"slice_shell: port {name} is an inout")
        sys.exit(f"slice_shell: the ports of {module} in {path} were not read")
    return [(name,) + declared[name] for name in order]


def main():
    parser = argparse.ArgumentParser(description="Writes a module of the slice's name and ports that passes each "
                                     "input to the renamed slice through a net of its own.")
    parser.add_argument("netlist")
    parser.add_argument("--module", default="lmu_slice")
    parser.add_argument("--core", default="lmu_slice_core")
    parser.add_argument("--straight", action="append", default=[], help="input that goes straight to the core")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.module)
    names = {name for name, _, _ in ports}
    unknown = [name for name in arguments.straight if name not in names]
    if unknown:
        sys.exit(f"slice_shell: --straight {' '.join(unknown)} is no port of {arguments.module}")

    # Give every other input a net of its own
    inner = {}
    for name, direction, _ in ports:
        if direction == "input" and name not in arguments.straight:
            inner[name] = f"core_{name}"
            if inner[name] in names:
                sys.exit(f"slice_shell: net {inner[name]} would take a port's name")

    header = [f"module {arguments.module} ("]
    for index, (name, _, _) in enumerate(ports):
        word = name + (");" if index == len(ports) - 1 else ",")
        if len(header[-1]) + len(word) > 100:
            header[-1] = header[-1].rstrip()
            header.append("    ")
        header[-1] += word + " "
    lines = ["// Power-cycle shell of the slice", ""] + [line.rstrip() for line in header]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in ports]
    lines.append("")
    lines += [f"  wire {width + ' ' if width else ''}{inner[name]};" for name, _, width in ports if name in inner]
    lines.append("")
    lines += [f"  assign {inner[name]} = {name};" for name, _, _ in ports if name in inner]
    lines += ["", f"  {arguments.core} u_core ("]
    lines.append(",\n".join(f"    .{name}({inner.get(name, name)})" for name, _, _ in ports))
    lines += ["  );", "", "endmodule", ""]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))

    inputs = sum(1 for _, direction, _ in ports if direction == "input")
    print(f"slice_shell: {arguments.out}: {len(inner)} of {inputs} inputs through nets of their own, "
          f"{len(ports) - inputs} outputs straight, from {arguments.netlist}")


if __name__ == "__main__":
    main()
