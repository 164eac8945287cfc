#!/usr/bin/env python3
"""Write the excerpts of a sign-off run that runs/ keeps.

Reads the timing reports of a ``signoff run`` folder and writes, for each
mode, the SS and FF corners and setup and hold, the one path with the least
slack, in one file. Every report must hold at least one path with a slack
line, or the script fails.

usage: excerpts.py SIGNOFF_FOLDER RUN_NAME OUTPUT
"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def paths(text):
    """Split a report into its paths, each from 'Startpoint' to its slack."""
    found = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            continue
        if current is None:
            continue
        current.append(line)
        match = SLACK.match(line)
        if match:
            found.append((float(match.group(1)), "\n".join(current)))
            current = None
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, run, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    parts = [
        f"Worst paths of sign-off run {run}, one for each mode, corner and check.",
        "Written by flow/excerpts.py from the timing reports of 'signoff run';",
        "slack and times in ns, capacitance in fF.",
        "",
    ]
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = folder / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"excerpts: {report} is missing")
                found = paths(report.read_text())
                if not found:
                    sys.exit(f"excerpts: no path with a slack line in {report}")
                slack, path = min(found, key=lambda item: item[0])
                parts.append("=" * 78)
                parts.append(f"{mode} {corner} {check}: worst slack {slack:+.4f} ns of {len(found)} paths reported")
                parts.append("=" * 78)
                parts.append(path)
                parts.append("")
    output.write_text("\n".join(parts))
    print(f"excerpts: {output} written")


if __name__ == "__main__":
    main()
