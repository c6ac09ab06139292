#!/usr/bin/env python3
# Two-copy slacks from the models and from flat timing
import argparse
import sys

CHECKS = ("setup", "hold")
GROUPS = ("sample chain", "register requests", "register acknowledges", "scan chains")


def number_or_none(text):
    return None if text == "-" else float(text)


def read_slacks(path):
    rows = []
    nets = []
    slews = []
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "net" and len(fields) == 14:
            group, link, send, receive, driver, cell = fields[1:7]
            total, wire_send, wire_receive, pins_send, pins_receive, max_cap = map(float, fields[7:13])
            nets.append({"group": group, "link": link, "send": send, "receive": receive, "driver": driver,
                         "cell": cell, "total": total, "beyond": wire_receive + pins_receive,
                         "max_cap": max_cap, "target": number_or_none(fields[13])})
        elif fields[0] == "slew" and len(fields) == 10:
            group, link, pin, cell, side = fields[1:6]
            slews.append({"group": group, "link": link, "pin": pin, "cell": cell, "side": side,
                          "rise": number_or_none(fields[6]), "fall": number_or_none(fields[7]),
                          "limit": float(fields[8]), "constraint": number_or_none(fields[9])})
        elif len(fields) == 11:
            kind, corner, mode, skew, check, group, paths, slack, misses, start, finish = fields
            rows.append({"kind": kind, "corner": corner, "mode": mode, "skew": float(skew), "check": check,
                         "group": group, "paths": int(paths), "slack": float(slack), "misses": int(misses),
                         "start": start, "end": finish})
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended:
        raise ValueError(f"{path} has no end record, so its session did not finish")
    return rows, nets, slews


def judge_links(corner, mode, nets, slews, input_slew_max, findings, worst):
    """Slew and capacitance rules of the links in one flat run."""
    def find(key, text):
        findings.setdefault((corner, key), [text, set()])[1].add(mode)

    for group in GROUPS:
        if not any(net["group"] == group for net in nets):
            find(("missing", group), f"no slew or load recorded for the {group}")
    for net in nets:
        sides = {slew["side"] for slew in slews if slew["link"] == net["link"]}
        if sides != {"send", "receive"}:
            find(("sides", net["link"]), f"{net['link']} has slews on the {' and '.join(sorted(sides)) or 'no'} side only")

        # Judge the net against its driver and the part beyond the sending pin against its load
        if net["total"] > net["max_cap"]:
            find(("max_cap", net["link"]), f"{net['link']} holds {net['total'] * 1000:.1f} fF, over the "
                 f"{net['max_cap'] * 1000:.0f} fF max_capacitance of its driver {net['driver']} ({net['cell']})")
        if net["target"] is None:
            find(("target", net["link"]), f"the constraints set no load on {net['send']}")
        elif net["beyond"] > net["target"]:
            find(("target", net["link"]), f"{net['link']} has {net['beyond'] * 1000:.1f} fF beyond {net['send']}, "
                 f"over the constraints' load of {net['target'] * 1000:.0f} fF on that port")
        key = (corner, net["group"])
        entry = worst.setdefault(key, {})
        if "cap" not in entry or net["total"] > entry["cap"][0]:
            entry["cap"] = (net["total"], net["link"])
        if "beyond" not in entry or net["beyond"] > entry["beyond"][0]:
            entry["beyond"] = (net["beyond"], net["link"], net["target"])

    # Judge every leaf pin against its Liberty and constraint limits, and the
    # worst load of each link against the models' range
    receiving = {}
    for slew in slews:
        if slew["rise"] is None or slew["fall"] is None:
            find(("no slew", slew["pin"]), f"the timer gives no slew at {slew['pin']} on {slew['link']}")
            continue
        value = max(slew["rise"], slew["fall"])
        if value > slew["limit"]:
            find(("liberty", slew["pin"]), f"slew {value:.3f} ns at {slew['pin']} ({slew['cell']}) on {slew['link']}, "
                 f"over its Liberty max_transition of {slew['limit']:.3f} ns")
        if slew["constraint"] is not None and value > slew["constraint"]:
            find(("constraint", slew["pin"]), f"slew {value:.3f} ns at {slew['pin']} on {slew['link']}, "
                 f"over the constraints' max transition of {slew['constraint']:.3f} ns")
        if slew["side"] != "receive":
            continue
        if slew["link"] not in receiving or value > receiving[slew["link"]][0]:
            receiving[slew["link"]] = (value, slew["pin"], slew["group"])
    for link, (value, pin, group) in receiving.items():
        if value > input_slew_max:
            find(("input slew", link), f"slew {value:.3f} ns into the receiving copy at {pin} on {link}, "
                 f"over the {input_slew_max:.3f} ns up to which the models are checked")
        entry = worst.setdefault((corner, group), {})
        if "slew" not in entry or value > entry["slew"][0]:
            entry["slew"] = (value, pin, link)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--input-slew-max", type=float,
                        help="largest input slew in ns at which the Liberty check compares the models")
    parser.add_argument("--slacks-only", action="store_true", help="judge setup and hold alone")
    parser.add_argument("slacks", nargs="+")
    args = parser.parse_args()
    if args.input_slew_max is None and not args.slacks_only:
        parser.error("--input-slew-max is needed to judge the link slews")

    rows = []
    failures = []
    link_findings = {}
    link_worst = {}
    for path in args.slacks:
        try:
            found, nets, slews = read_slacks(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if not found:
            failures.append(f"{path} holds no slack")
            continue
        kinds = {(row["kind"], row["corner"], row["mode"]) for row in found}
        if len(kinds) != 1:
            failures.append(f"{path} mixes several runs")
        kind, corner, mode = sorted(kinds)[0]
        if kind == "flat" and not args.slacks_only:
            if not nets or not slews:
                failures.append(f"{path} records no link slews or loads")
            judge_links(corner, mode, nets, slews, args.input_slew_max, link_findings, link_worst)
        elif kind != "flat" and (nets or slews):
            failures.append(f"{path} records link slews or loads in a {kind} run")
        for kind, corner, mode in kinds:
            for skew in {row["skew"] for row in found}:
                for check in CHECKS:
                    for group in GROUPS:
                        if not any(row["check"] == check and row["group"] == group and row["skew"] == skew for row in found):
                            failures.append(f"{kind} {mode} {corner} skew {skew:+.2f}: no {check} result for the {group}")
        rows += found

    flat_corners = {corner for corner, group in link_worst}
    if not flat_corners and not args.slacks_only:
        failures.append("no flat run recorded the slews and loads of the links")
    for (corner, key), (text, modes) in sorted(link_findings.items()):
        failures.append(f"flat {corner} ({', '.join(sorted(modes))}): {text}")

    table = {}
    for row in rows:
        key = (row["corner"], row["mode"], row["skew"], row["check"], row["group"])
        table.setdefault(key, {})[row["kind"]] = row
        if row["misses"]:
            failures.append(f"{row['kind']} {row['mode']} {row['corner']} skew {row['skew']:+.2f}: {row['check']} on the "
                            f"{row['group']} missed on {row['misses']} of {row['paths']} paths, worst {row['slack']:+.3f} ns "
                            f"from {row['start']} to {row['end']}")

    with open(args.summary, "w") as out:
        out.write("# Two abutted copies, by make two-copy: worst slack in ns on the links, from the Liberty\n")
        out.write("# models and from flat timing of both netlists with their parasitics; skew is copy 1's\n")
        out.write("# clock pins against copy 0's\n")
        out.write("corner\tmode\tskew\tcheck\tlinks\tpaths\tmodels\tflat\tmissed (models, flat)\n")
        for key in sorted(table, key=lambda key: (key[0], key[1], -key[2], CHECKS.index(key[3]), GROUPS.index(key[4]))):
            corner, mode, skew, check, group = key
            model = table[key].get("model")
            flat = table[key].get("flat")
            paths = (model or flat)["paths"]
            out.write(f"{corner}\t{mode}\t{skew:+.2f}\t{check}\t{group}\t{paths}\t"
                      f"{model['slack'] if model else float('nan'):+.3f}\t{flat['slack'] if flat else float('nan'):+.3f}\t"
                      f"{model['misses'] if model else '-'}, {flat['misses'] if flat else '-'}\n")

        # Write the worst slews and loads of the links over both modes
        if args.slacks_only:
            out.write("\n# Link slews and loads not judged\n")
        else:
            out.write("\n# Slew into the receiving copy (ns, worst of rise and fall, limit "
                      f"{args.input_slew_max:.3f} ns), capacitance of the\n")
            out.write("# link net and capacitance beyond the sending pin (fF), from the flat runs\n")
            out.write("corner\tlinks\tworst slew\tat\tnet cap\ton\tbeyond pin\tload target\ton\n")
        for corner in sorted(flat_corners):
            for group in GROUPS:
                entry = link_worst.get((corner, group), {})
                slew = entry.get("slew")
                cap = entry.get("cap")
                beyond = entry.get("beyond")
                out.write(f"{corner}\t{group}\t{f'{slew[0]:.3f}' if slew else '-'}\t{slew[1] if slew else '-'}\t"
                          f"{f'{cap[0] * 1000:.1f}' if cap else '-'}\t{cap[1] if cap else '-'}\t"
                          f"{f'{beyond[0] * 1000:.1f}' if beyond else '-'}\t"
                          f"{f'{beyond[2] * 1000:.0f}' if beyond and beyond[2] is not None else '-'}\t"
                          f"{beyond[1] if beyond else '-'}\n")
        for failure in failures:
            out.write(f"FAIL\t{failure}\n")
        out.write(f"{'FAIL' if failures else 'PASS'}\n")

    for corner in sorted(flat_corners):
        for group in GROUPS:
            slew = link_worst.get((corner, group), {}).get("slew")
            if slew:
                print(f"two_copy: {corner} {group:<22} worst slew into the receiving copy {slew[0]:.3f} ns at {slew[1]}")
    for failure in failures[:40]:
        print(f"two_copy: FAIL  {failure}")
    if len(failures) > 40:
        print(f"two_copy: ... and {len(failures) - 40} more")
    if failures:
        print(f"two_copy: FAILED, {len(failures)} findings; summary in {args.summary}")
        return 1
    judged = "setup and hold" if args.slacks_only else "setup and hold and its slew and load limits"
    print(f"two_copy: passed, every link met {judged}; summary in {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
