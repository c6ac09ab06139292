#!/usr/bin/env python3
"""Held words without reset"""

import argparse
import re
import sys

HELD_WORDS = {
    "u_cfg_sync.config_word": 22,
    "u_cfg_sync.status_word": 32,
}

RESET_PINS = ("RESET_B", "SET_B")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(message):
    print(f"held_words: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Collect every instance with its pin connections
    instances = {}
    tie_high = set()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins)
        if cell.startswith("sg13g2_tiehi") and "L_HI" in pins:
            tie_high.add(pins["L_HI"])
    print(f"held_words: read {len(instances)} instances and {len(tie_high)} tie-high nets from {args.netlist}")
    if not instances:
        fail("no instance found in the netlist")

    # Find each held word's registers and judge their reset pins
    problems = []
    for word, width in HELD_WORDS.items():
        pattern = re.compile(re.escape(word) + r"\[(\d+)\]")
        bits = {}
        for name, (cell, pins) in instances.items():
            match = pattern.match(name)
            if match and "Q" in pins and name[match.end():match.end() + 1] in ("", "$"):
                bits.setdefault(int(match.group(1)), []).append((name, cell, pins))
        missing = sorted(set(range(width)) - set(bits))
        if missing:
            problems.append(f"{word}: no register for bits {missing}")
        for bit, registers in sorted(bits.items()):
            if bit >= width or len(registers) != 1:
                problems.append(f"{word}[{bit}]: {len(registers)} registers, expected one of {width} bits")
                continue
            name, cell, pins = registers[0]
            for pin in RESET_PINS:
                if pin in pins and pins[pin] not in tie_high and pins[pin] != "1'b1":
                    problems.append(f"{name} ({cell}) has {pin} on {pins[pin]}, not tied high")
        print(f"held_words: {word} has {len(bits)} of {width} registers")

    for problem in problems:
        print(f"held_words: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print(f"held_words: PASS, {sum(HELD_WORDS.values())} held registers without reset")


if __name__ == "__main__":
    main()
