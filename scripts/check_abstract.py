#!/usr/bin/env python3
# Block abstract check

import argparse
import re
import sys


def read_macro(path, name):
    macro = {"size": None, "pins": {}, "obs": set()}
    found = False
    pin = None
    use = None
    layer = None
    in_obs = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = words[1] == name
                continue
            if not found:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                macro["pins"][pin] = {"use": use, "shapes": []}
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs"].add(layer)
            elif words[0] == "RECT" and pin and not in_obs:
                macro["pins"][pin]["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                return macro
    if macro["size"] is None:
        raise ValueError(f"{path}: no macro {name}")
    return macro


def netlist_ports(path, module):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    body = text[start.start():text.find("endmodule", start.start())]
    ports = set()
    for bits, names in re.findall(r"^\s*(?:input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.MULTILINE):
        for port in names.replace(",", " ").split():
            if bits:
                high, low = map(int, bits[1:-1].split(":"))
                ports |= {f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(port)
    return ports


def signal_layers(path):
    used = set()
    in_nets = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                used.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line))
    if not in_nets:
        raise OSError(f"{path}: no NETS section")
    return used


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= 0.0:
        edges.append("west")
    if x1 >= width:
        edges.append("east")
    if y0 <= 0.0:
        edges.append("south")
    if y1 >= height:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Checks the pins and obstructions of a block abstract.")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply", nargs="+", required=True, help="supply pins")
    parser.add_argument("--supply-layers", nargs="+", required=True, help="layers that every supply pin must use")
    parser.add_argument("--obs-layers", nargs="+", required=True, help="layers that the obstructions must cover")
    parser.add_argument("--free-layers", nargs="*", default=[],
                        help="layers that no obstruction may cover and, with --def, no signal wire may use")
    parser.add_argument("--def", dest="def_file", help="routed DEF whose signal wires are checked against --free-layers")
    parser.add_argument("--netlist", help="netlist whose ports must all be signal pins")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef, arguments.macro)
        ports = netlist_ports(arguments.netlist, arguments.macro) if arguments.netlist else None
    except (OSError, ValueError) as error:
        print(f"abstract: ERROR {error}")
        print("ABSTRACT CHECK FAIL (not read)")
        return 2

    width, height = macro["size"]
    failures = []
    print(f"abstract: {arguments.macro} is {width} by {height} um, {len(macro['pins'])} pins")

    # Signal pins by edge and layer
    table = {}
    signals = [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for name in signals:
        shapes = macro["pins"][name]["shapes"]
        if not shapes:
            failures.append(f"pin {name} has no shape")
            continue
        edges = sorted({edge for shape in shapes for edge in edge_of(shape, width, height)})
        if not edges:
            failures.append(f"pin {name} does not reach the boundary")
            continue
        key = ("/".join(edges), "/".join(sorted({shape[0] for shape in shapes})))
        table[key] = table.get(key, 0) + 1
    print("abstract: signal pins by edge and layer")
    print(f"  {'edge':<8} {'layer':<8} {'pins':>6}")
    for (edge, layer), count in sorted(table.items()):
        print(f"  {edge:<8} {layer:<8} {count:>6}")

    # The pins must be exactly the netlist's ports
    if ports is not None:
        missing = sorted(ports - set(signals))
        extra = sorted(set(signals) - ports)
        print(f"abstract: {len(ports)} netlist ports, {len(missing)} without a pin, {len(extra)} pins without a port")
        failures += [f"port {name} has no pin" for name in missing[:20]]
        failures += [f"pin {name} is no port of the netlist" for name in extra[:20]]

    # Supply pins on their layers
    for name in arguments.supply:
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            failures.append(f"no supply pin {name}")
            continue
        counts = {}
        for shape in pin["shapes"]:
            counts[shape[0]] = counts.get(shape[0], 0) + 1
        print(f"abstract: supply pin {name} ({pin['use'].lower()}): "
              + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(counts.items())))
        for layer in arguments.supply_layers:
            if layer not in counts:
                failures.append(f"supply pin {name} has no shape on {layer}")

    # Obstructions
    print(f"abstract: obstructions on {' '.join(sorted(macro['obs']))}")
    for layer in arguments.obs_layers:
        if layer not in macro["obs"]:
            failures.append(f"no obstruction on {layer}")
    for layer in arguments.free_layers:
        if layer in macro["obs"]:
            failures.append(f"an obstruction covers {layer}, which the supply pins use")

    # Layers left open must carry no signal wire of the layout
    if arguments.def_file and arguments.free_layers:
        try:
            used = signal_layers(arguments.def_file)
        except OSError as error:
            print(f"abstract: ERROR {error}")
            print("ABSTRACT CHECK FAIL (not read)")
            return 2
        print(f"abstract: signal wires of {arguments.def_file} use {' '.join(sorted(used))}")
        failures += [f"signal wires use {layer}, which has no obstruction" for layer in arguments.free_layers
                     if layer in used]

    for line in failures:
        print(f"  FAIL {line}")
    if failures:
        print(f"ABSTRACT CHECK FAIL ({len(failures)} faults)")
        return 1
    print("ABSTRACT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
