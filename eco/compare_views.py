#!/usr/bin/env python3
import argparse
import re
import sys


def lef_abstract(path):
    text = open(path, encoding="utf-8").read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        sys.exit(f"compare_views: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect_match = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if rect_match:
                shapes.append((layer, tuple(rect_match.group(1).split())))
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        sys.exit(f"compare_views: no PIN in {path}")
    return size.groups(), pins


def liberty_pins(path):
    text = open(path, encoding="utf-8").read()
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\(\"?([^\")]+)\"?\)\s*\{(.*?)direction\s*:\s*(\w+)", text, re.S):
        kind, name, _, direction = match.groups()
        pins.setdefault(name, (kind, direction))
    if not pins:
        sys.exit(f"compare_views: no pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("RELEASE", "ECO"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("RELEASE", "ECO"))
    arguments = parser.parse_args()

    differences = []
    (size_a, pins_a), (size_b, pins_b) = (lef_abstract(path) for path in arguments.lef)
    print(f"outline {size_a[0]} x {size_a[1]} um against {size_b[0]} x {size_b[1]} um")
    if size_a != size_b:
        differences.append("outline")
    for name in sorted(set(pins_a) | set(pins_b)):
        if pins_a.get(name) != pins_b.get(name):
            differences.append(f"LEF pin {name}")
    print(f"{len(pins_a)} and {len(pins_b)} LEF pins")
    for release, eco in arguments.lib:
        lib_a, lib_b = liberty_pins(release), liberty_pins(eco)
        print(f"{len(lib_a)} and {len(lib_b)} Liberty pins and buses in {eco}")
        for name in sorted(set(lib_a) | set(lib_b)):
            if lib_a.get(name) != lib_b.get(name):
                differences.append(f"Liberty pin {name} in {eco}")
    for difference in differences:
        print(f"differs: {difference}")
    if differences:
        print(f"compare_views: FAIL: {len(differences)} differences")
        return 1
    print("compare_views: outline and every pin unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
