"""Nets whose routing differs between two DEFs of one design.

Usage:
    rerouted.py BEFORE_DEF AFTER_DEF > NETS

Prints, one a line, each net of AFTER_DEF's NETS section whose wiring (the
text from its first ROUTED or FIXED to the semicolon, spaces aside) is not
the same net's wiring in BEFORE_DEF, a net that BEFORE_DEF lacks included.
Special nets are not compared. A DEF without a NETS section, or a net
statement that cannot be read, stops it.
"""

import re
import sys


def wiring(path):
    """Each net's name and its routing text, spaces collapsed."""
    nets = {}
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"rerouted.py: no NETS section in {path}")
        name, text = None, []
        for line in lines:
            if line.startswith("END NETS"):
                break
            if name is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    sys.exit(f"rerouted.py: cannot read '{line.strip()}' in {path}")
                name, text = match.group(1), []
            text.append(line)
            if line.rstrip().endswith(";"):
                statement = " ".join(" ".join(text).split())
                match = re.search(r"\+ (ROUTED|FIXED|COVER) ", statement)
                nets[name] = statement[match.start():] if match else ""
                name = None
        else:
            sys.exit(f"rerouted.py: no END NETS in {path}")
        if name is not None:
            sys.exit(f"rerouted.py: net {name} has no end in {path}")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = wiring(sys.argv[1])
    after = wiring(sys.argv[2])
    for name, text in after.items():
        if text and before.get(name) != text:
            print(name)


if __name__ == "__main__":
    main()
