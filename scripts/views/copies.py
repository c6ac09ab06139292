#!/usr/bin/env python3
# Netlists of abutted copies
import argparse
import re
import sys


def block_ports(netlist, module):
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(module), text)
    if not start:
        sys.exit(f"copies: FAIL  {netlist} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            ports[name.strip()] = (direction, width, msb, lsb)
    if not ports:
        sys.exit(f"copies: FAIL  no ports found in module {module} of {netlist}")
    return ports


def east_partner(name):
    if name.startswith("scan_e_so"):
        return "scan_w_si" + name[len("scan_e_so"):]
    if "_e_" in name:
        return name.replace("_e_", "_w_", 1)
    return None


def declaration(direction, width, msb, lsb, name):
    vector = f"[{msb}:{lsb}] " if width else ""
    return f"  {direction} {vector}{name};"


def write_single(ports, module, top, out):
    lines = [f"// {top}: one {module} with every port at the top",
             f"module {top} ({', '.join(sorted(ports))});"]
    lines += [declaration(*ports[name], name) for name in sorted(ports)]
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    lines += [f"  {module} u_block (\n    {connections});", "endmodule", ""]
    out.write("\n".join(lines))


def write_pair(ports, module, top, out):
    links = {}
    for name, (direction, width, msb, lsb) in ports.items():
        partner = east_partner(name)
        if partner is None:
            continue
        if partner not in ports:
            sys.exit(f"copies: FAIL  east port {name} has no west partner {partner}")
        other = ports[partner]
        if other[1] != width or {direction, other[0]} != {"input", "output"}:
            sys.exit(f"copies: FAIL  {name} and {partner} differ in width or are not an output and an input")
        links[name] = partner
    west = set(links.values())

    # Copy 0 keeps its west ports at the top, copy 1 its east ports
    top_ports = {}
    connections = {0: {}, 1: {}}
    wires = []
    for east, west_name in sorted(links.items()):
        direction, width, msb, lsb = ports[east]
        net = f"link_{west_name}"
        wires.append(declaration("wire", width, msb, lsb, net))
        connections[0][east] = net
        connections[1][west_name] = net
    for copy in (0, 1):
        for name, (direction, width, msb, lsb) in ports.items():
            if name in connections[copy]:
                continue
            if copy == 0 and name in links or copy == 1 and name in west:
                continue
            top_name = f"copy{copy}_{name}"
            top_ports[top_name] = (direction, width, msb, lsb)
            connections[copy][name] = top_name

    lines = [f"// {top}: two abutted {module} copies, copy 0 to the west",
             f"module {top} ({', '.join(sorted(top_ports))});"]
    lines += [declaration(*top_ports[name], name) for name in sorted(top_ports)]
    lines += wires
    for copy in (0, 1):
        pins = ",\n    ".join(f".{name}({net})" for name, net in sorted(connections[copy].items()))
        lines.append(f"  {module} u_copy{copy} (\n    {pins});")
    lines += ["endmodule", ""]
    out.write("\n".join(lines))
    return links


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="siceq")
    parser.add_argument("--copies", type=int, choices=(1, 2), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.module)
    with open(args.out, "w") as out:
        if args.copies == 1:
            write_single(ports, args.module, args.top, out)
            print(f"copies: {args.top} wraps {args.module} with {len(ports)} ports")
        else:
            links = write_pair(ports, args.module, args.top, out)
            bits = sum(max(ports[name][1], 1) for name in links)
            print(f"copies: {args.top} links {len(links)} ports ({bits} bits) from copy 0 east to copy 1 west")


if __name__ == "__main__":
    main()
