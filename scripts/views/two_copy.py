#!/usr/bin/env python3
# Two-copy slacks from the models and from flat timing
import argparse
import sys

CHECKS = ("setup", "hold")
GROUPS = ("sample chain", "register requests", "register acknowledges", "scan chains")


def read_slacks(path):
    rows = []
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
        elif len(fields) == 11:
            kind, corner, mode, skew, check, group, paths, slack, misses, start, finish = fields
            rows.append({"kind": kind, "corner": corner, "mode": mode, "skew": float(skew), "check": check,
                         "group": group, "paths": int(paths), "slack": float(slack), "misses": int(misses),
                         "start": start, "end": finish})
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended:
        raise ValueError(f"{path} has no end record, so its session did not finish")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("slacks", nargs="+")
    args = parser.parse_args()

    rows = []
    failures = []
    for path in args.slacks:
        try:
            found = read_slacks(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if not found:
            failures.append(f"{path} holds no slack")
        kinds = {(row["kind"], row["corner"], row["mode"]) for row in found}
        for kind, corner, mode in kinds:
            for skew in {row["skew"] for row in found}:
                for check in CHECKS:
                    for group in GROUPS:
                        if not any(row["check"] == check and row["group"] == group and row["skew"] == skew for row in found):
                            failures.append(f"{kind} {mode} {corner} skew {skew:+.2f}: no {check} result for the {group}")
        rows += found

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
        for failure in failures:
            out.write(f"FAIL\t{failure}\n")
        out.write(f"{'FAIL' if failures else 'PASS'}\n")

    for failure in failures[:40]:
        print(f"two_copy: FAIL  {failure}")
    if failures:
        print(f"two_copy: FAILED, {len(failures)} findings; summary in {args.summary}")
        return 1
    print(f"two_copy: passed, every link met setup and hold; summary in {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
