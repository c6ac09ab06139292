#!/usr/bin/env python3
# Parasitics of the nets between two abutted copies
import argparse
import re
import sys


def port_nets(path, wanted):
    """Name map, units and the D_NET sections of the wanted ports' nets."""
    names = {}
    header = []
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if section is None and not line.startswith("*NAME_MAP"):
                if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")):
                    header.append(line.rstrip("\n"))
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "nets"
                else:
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                current = {"name": net, "id": fields[1], "total": float(fields[2]), "lines": []} if net in wanted else None
                continue
            if current is not None:
                if line.startswith("*END"):
                    nets[current["name"]] = current
                    current = None
                else:
                    current["lines"].append(line.rstrip("\n"))
    missing = sorted(set(wanted) - set(nets))
    if missing:
        sys.exit(f"stitch_links: FAIL  {path} has no net for the ports {', '.join(missing)}")
    return names, header, nets


def picofarads(header):
    """Size of the file's capacitance unit in pF."""
    for line in header:
        fields = line.split()
        if fields[0] == "*C_UNIT" and len(fields) == 3:
            scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper())
            if scale is not None:
                return float(fields[1]) * scale
    sys.exit("stitch_links: FAIL  cannot read the capacitance unit of the parasitics")


def merge(link, halves, names):
    """One D_NET for a link from the two copies' port nets."""
    nodes = {}

    def node(copy, net, token):
        if token == net["name"]:
            return f"{link}:1"
        if ":" in token:
            base, pin = token.rsplit(":", 1)
            if base == net["id"] or names.get(base, base) == net["name"]:
                key = (copy, pin)
                if key not in nodes:
                    nodes[key] = f"{link}:{len(nodes) + 2}"
                return nodes[key]
            return f"u_copy{copy}/{names.get(base, base)}:{pin}"
        return f"u_copy{copy}/{token}"

    connections = []
    capacitors = []
    resistors = []
    total = 0.0
    pins = set()
    for copy, net in halves:
        for line in net["lines"]:
            if line.startswith("*I "):
                pins.add(node(copy, net, line.split()[1]))
    for copy, net in halves:
        total += net["total"]
        part = None
        for line in net["lines"]:
            if line in ("*CONN", "*CAP", "*RES"):
                part = line
                continue
            fields = line.split()
            if not fields:
                continue
            if part == "*CONN":
                if fields[0] == "*P":
                    continue
                if fields[0] != "*I":
                    raise ValueError(f"unexpected connection '{line}'")
                fields[1] = node(copy, net, fields[1])
                connections.append(" ".join(fields))
            elif part == "*CAP":
                first = node(copy, net, fields[1])
                if len(fields) == 3:
                    capacitors.append((first, float(fields[2])))
                elif len(fields) == 4:
                    # Ground the coupling on this net's own node
                    second = node(copy, net, fields[2])
                    own = first if first.startswith(f"{link}:") or first in pins else second
                    capacitors.append((own, float(fields[3])))
                else:
                    raise ValueError(f"unexpected capacitor '{line}'")
            elif part == "*RES":
                resistors.append((node(copy, net, fields[1]), node(copy, net, fields[2]), float(fields[3])))
            else:
                raise ValueError(f"unexpected line '{line}' outside *CONN, *CAP and *RES")
    lines = [f"*D_NET {link} {total:.9g}", "*CONN"] + connections + ["*CAP"]
    grounded = {}
    for name, value in capacitors:
        grounded[name] = grounded.get(name, 0.0) + value
    lines += [f"{number} {name} {value:.9g}" for number, (name, value) in enumerate(grounded.items(), 1)]
    lines += ["*RES"]
    lines += [f"{number} {a} {b} {value:.9g}" for number, (a, b, value) in enumerate(resistors, 1)]
    lines += ["*END", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pair", help="two-copy netlist from copies.py")
    parser.add_argument("spef", help="parasitics of one copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--shares", required=True, help="wire capacitance of each link in each copy")
    args = parser.parse_args()

    # Links from the pair netlist: copy 0 east pin and copy 1 west pin on one net
    text = open(args.pair).read()
    widths = {name: (int(msb), int(lsb)) for msb, lsb, name in re.findall(r"wire \[(\d+):(\d+)\] (link_\w+);", text)}
    links = {}
    for copy, body in re.findall(r"siceq u_copy(\d) \((.*?)\);", text, re.S):
        for pin, net in re.findall(r"\.(\w+)\((link_\w+)\)", body):
            links.setdefault(net, {})[int(copy)] = pin
    if not links or any(len(ends) != 2 for ends in links.values()):
        sys.exit(f"stitch_links: FAIL  cannot find the links of {args.pair}")

    bits = []
    for net, ends in sorted(links.items()):
        msb, lsb = widths.get(net, (None, None))
        indices = [None] if msb is None else range(min(msb, lsb), max(msb, lsb) + 1)
        for index in indices:
            suffix = "" if index is None else f"[{index}]"
            bits.append((net + suffix, ends[0] + suffix, ends[1] + suffix))

    wanted = {end for _, east, west in bits for end in (east, west)}
    names, header, nets = port_nets(args.spef, wanted)
    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "siceq_pair"\n*DATE ""\n*VENDOR ""\n'
                  '*PROGRAM "scripts/views/stitch_links.py"\n*VERSION ""\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("\n".join(header) + "\n\n")
        for link, east, west in bits:
            out.write("\n".join(merge(link, [(0, nets[east]), (1, nets[west])], names)))

    # Write each copy's share of every link's wire in pF
    unit = picofarads(header)
    with open(args.shares, "w") as out:
        out.write("# link\tcopy 0 port\tcopy 1 port\tcopy 0 wire (pF)\tcopy 1 wire (pF)\n")
        for link, east, west in bits:
            out.write(f"{link}\t{east}\t{west}\t{nets[east]['total'] * unit:.6f}\t{nets[west]['total'] * unit:.6f}\n")
    print(f"stitch_links: {len(bits)} link nets from {args.spef} into {args.out}, wire shares in {args.shares}")


if __name__ == "__main__":
    main()
