#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

SECTION = "Reads past an array's last word"


def named_arrays(spec_path):
    lines = open(spec_path, encoding="utf-8").read().splitlines()
    try:
        start = lines.index(SECTION)
    except ValueError:
        sys.exit(f"undriven: no section '{SECTION}' in {spec_path}")
    arrays = set()
    for line in lines[start + 2:]:
        if re.match(r"^[=\-~^]{3,}$", line):
            break
        arrays.update(re.findall(r"``(u_\w+\.\w+)``", line))
    if not arrays:
        sys.exit(f"undriven: the section '{SECTION}' names no array")
    return arrays


def undriven_bits(design):
    # bits that no cell output or input port drives, as setundef -undriven
    # finds them, and bits of a variable that the rtl never assigns, which
    # the front end drives from x through a buffer; split into read and
    # unread ones
    read_nets = collections.Counter()
    unread = 0
    for module_name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        driven = set()
        read = set()
        floating = set()
        for port in module["ports"].values():
            bits = [bit for bit in port["bits"] if isinstance(bit, int)]
            if port["direction"] in ("input", "inout"):
                driven.update(bits)
            if port["direction"] in ("output", "inout"):
                read.update(bits)
        for cell in module["cells"].values():
            directions = cell.get("port_directions", {})
            if cell["type"] == "$buf":
                for source, bit in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    if source in ("x", "z") and isinstance(bit, int):
                        floating.add(bit)
            for pin, bits in cell["connections"].items():
                bits = [bit for bit in bits if isinstance(bit, int)]
                if directions.get(pin, "output") != "input":
                    driven.update(bits)
                if directions.get(pin, "input") != "output":
                    read.update(bits)
        seen = set()
        instance = module_name.split("$")[-1]
        # named nets first, so a bit is reported under its rtl name
        for net_name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0])):
            for bit in net["bits"]:
                if not isinstance(bit, int) or (bit in driven and bit not in floating) or bit in seen:
                    continue
                seen.add(bit)
                if bit in read:
                    read_nets[(instance, net_name)] += 1
                else:
                    unread += 1
    return read_nets, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design in Yosys JSON, written just before setundef -undriven")
    parser.add_argument("spec", help="the specification")
    arguments = parser.parse_args()

    arrays = named_arrays(arguments.spec)
    read_nets, unread = undriven_bits(json.load(open(arguments.design)))
    unknown = 0
    for (instance, net), bits in sorted(read_nets.items()):
        match = re.match(r"^\$memory\\(\w+)\$rdmux", net)
        unit = instance.split(".")[-1]
        named = match is not None and f"{unit}.{match.group(1)}" in arrays
        verdict = "past the last word" if named else "not named by the specification"
        print(f"undriven {instance} {net} {bits} bits read: {verdict}")
        if not named:
            unknown += 1
    print(f"undriven: {sum(read_nets.values())} read bits in {len(read_nets)} nets tied to 0, "
          f"{unread} unread bits tied to 0 and removed, {unknown} nets not named by the specification")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
