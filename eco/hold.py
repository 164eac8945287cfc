"""DEF rewriting for routing the ECO's changed nets beside the held wiring.

Usage:
    hold.py hold DEF GUIDES CHANGED HELD_DEF HELD_GUIDES
    hold.py wiring DEF CHANGED > WIRING

hold gives every routed net that is not listed in CHANGED its wiring as
FIXED, which the router keeps and judges every rule against, non-default
rules included, and keeps only the changed nets' guides, so that the
router takes no other net. wiring prints the routing of each changed net
as one line: the name, a tab, and the text from ROUTED to the semicolon. A
DEF without a NETS section, or a net statement that cannot be read, stops
it.
"""

import re
import sys


def read_names(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}


def split_def(path):
    """Lines before NETS, the nets as (name, text), and the lines after."""
    head, nets, tail = [], [], []
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            head.append(line)
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"hold.py: no NETS section in {path}")
        current = None
        for line in lines:
            if line.startswith("END NETS"):
                tail.append(line)
                break
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    sys.exit(f"hold.py: cannot read '{line.strip()}' in {path}")
                current = [match.group(1), [line]]
            else:
                current[1].append(line)
            if line.rstrip().endswith(";"):
                nets.append((current[0], "".join(current[1])))
                current = None
        else:
            sys.exit(f"hold.py: no END NETS in {path}")
        if current is not None:
            sys.exit(f"hold.py: net {current[0]} has no end in {path}")
        tail.extend(lines)
    return head, nets, tail


def hold(def_path, guides_path, changed_path, held_path, held_guides_path):
    changed = read_names(changed_path)
    head, nets, tail = split_def(def_path)
    held = 0
    with open(held_path, "w") as file:
        file.writelines(head)
        for name, text in nets:
            if name not in changed and "+ ROUTED" in text:
                text = text.replace("+ ROUTED", "+ FIXED", 1)
                held += 1
            file.write(text)
        file.writelines(tail)
    with open(guides_path) as source, open(held_guides_path, "w") as target:
        keep = False
        name = None
        for line in source:
            stripped = line.strip()
            if name is None:
                name = stripped
                keep = name in changed
                if keep:
                    target.write(line)
                continue
            if keep:
                target.write(line)
            if stripped == ")":
                name = None
    print(f"{held} nets held, {len(nets) - held} left to the router")


def wiring(def_path, changed_path):
    changed = read_names(changed_path)
    _, nets, _ = split_def(def_path)
    for name, text in nets:
        if name not in changed:
            continue
        position = text.find("+ ROUTED")
        routing = " ".join(text[position + 1:].split()) if position >= 0 else ""
        print(f"{name}\t{routing}")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "wiring":
        wiring(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
