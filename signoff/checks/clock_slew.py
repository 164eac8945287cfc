import argparse
import re
import sys
import tomllib
from pathlib import Path

import common

NAME = "clock_slew"
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
# the back-end flow extracts the final layout with the kit's one rule set
FINAL_SPEF = common.FLOW / "final_ss.spef"
MACROS = ["fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"]


def commands(text):
    """top-level Tcl commands with their words; braces and brackets kept whole"""
    text = text.replace("\\\n", " ")
    result = []
    words = []
    word = ""
    depth = 0
    comment = False
    for character in text + "\n":
        if comment:
            if character == "\n":
                comment = False
            continue
        if depth == 0 and character == "#" and not words and not word:
            comment = True
            continue
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if depth == 0 and character in " \t\n;":
            if word:
                words.append(word)
                word = ""
            if character in "\n;" and words:
                result.append(words)
                words = []
            continue
        word += character
    return result


def limits_of(sdc):
    """the clock-path slew limits of one SDC file, in its time unit"""
    common.need_file(NAME, sdc)
    text = sdc.read_text()
    variables = {}
    limits = []
    others = 0
    found = 0
    for words in commands(text):
        if words[0] == "set" and len(words) == 3 and re.fullmatch(r"-?[0-9.]+", words[2]):
            variables[words[1]] = float(words[2])
        if words[0] != "set_max_transition":
            continue
        found += 1
        options = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if "-clock_path" not in options:
            others += 1
            continue
        if len(values) != 2:
            common.fail(NAME, f"{sdc}: cannot read {' '.join(words)}")
        value = values[0]
        if value.startswith("$") and value[1:] in variables:
            value = variables[value[1:]]
        elif re.fullmatch(r"[0-9.]+", value):
            value = float(value)
        else:
            common.fail(NAME, f"{sdc}: cannot resolve the limit in {' '.join(words)}")
        target = values[1]
        if target == "[all_clocks]":
            clocks = ["*"]
        else:
            match = re.fullmatch(r"\[get_clocks\s+\{?([\w\s*]+?)\}?\]", target)
            if not match:
                common.fail(NAME, f"{sdc}: cannot read the clocks of {' '.join(words)}")
            clocks = match[1].split()
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in options] or ["rise", "fall"]
        limits.append({"value": value, "clocks": clocks, "edges": edges, "text": " ".join(words)})

    # a limit inside a block or procedure is not read above
    if len(re.findall(r"\bset_max_transition\b", text)) != found:
        common.fail(NAME, f"{sdc}: set_max_transition appears where this script cannot read it")
    return limits, others


def main():
    parser = argparse.ArgumentParser(description="clock-tree slew against the SDC's set_max_transition -clock_path")
    parser.add_argument("--odb", type=Path, default=common.FINAL_ODB)
    parser.add_argument("--spef", type=Path, help="parasitics of the layout; default: the flow's for the final database, else extracted here")
    parser.add_argument("--estimate", action="store_true", help="placement estimates instead of extraction (not sign-off)")
    parser.add_argument("--config", type=Path, default=common.ROOT / "signoff/msec_tx.toml")
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), help="replace the configuration's modes")
    parser.add_argument("--work", type=Path, default=common.BUILD / NAME)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # modes and their SDC files
    if arguments.sdc:
        modes = {}
        for mode, path in arguments.sdc:
            modes.setdefault(mode, []).append(Path(path).resolve())
    else:
        common.need_file(NAME, arguments.config)
        configuration = tomllib.loads(arguments.config.read_text())
        modes = {mode["name"]: [common.ROOT / path for path in mode["sdc"]] for mode in configuration.get("mode", [])}
        if not modes:
            common.fail(NAME, f"{arguments.config} names no mode")

    limits = {}
    for mode, files in modes.items():
        for sdc in files:
            found, others = limits_of(sdc)
            print(f"{NAME}: {mode}: {sdc.relative_to(common.ROOT) if sdc.is_relative_to(common.ROOT) else sdc}: "
                  f"{len(found)} set_max_transition -clock_path, {others} other set_max_transition")
            for limit in found:
                print(f"{NAME}: {mode}: limit {limit['text']}")
            limits.setdefault(mode, []).extend(found)
    if not any(limits.values()):
        print(f"{NAME}: PASS: no SDC of modes {', '.join(modes)} sets set_max_transition -clock_path, "
              "so there is no clock-path slew limit to measure against")
        return 0

    # parasitics
    odb = arguments.odb.resolve()
    common.need_file(NAME, odb)
    if arguments.estimate:
        parasitics = "estimate"
        print(f"{NAME}: parasitics estimated from placement: a development run, not sign-off")
    elif arguments.spef:
        parasitics = str(arguments.spef.resolve())
        common.need_file(NAME, parasitics)
    elif odb == common.FINAL_ODB.resolve() and FINAL_SPEF.is_file() and FINAL_SPEF.stat().st_mtime >= odb.stat().st_mtime:
        parasitics = str(FINAL_SPEF.resolve())
        print(f"{NAME}: parasitics from {FINAL_SPEF}")
    else:
        print(f"{NAME}: parasitics extracted from {odb}")
        parasitics = str(work / "extracted.spef")
        text = common.openroad(NAME, common.HERE / "extract.tcl", work / "extract.log", 1800,
                               {"CHECK_ODB": str(odb), "CHECK_SPEF": parasitics,
                                "CHECK_RULES": str(common.PLATFORM / "rcx_patterns.rules")})
        if not re.search(r"^routed nets [1-9]", text, re.M):
            common.fail(NAME, f"{odb} has no routed net to extract")

    failures = 0
    for mode, mode_limits in limits.items():
        if not mode_limits:
            print(f"{NAME}: {mode}: no clock-path limit in this mode")
            continue
        for corner, tag in CORNERS.items():
            libraries = []
            for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
                for flavour in ["L", "R", "SL"]:
                    found = sorted((common.PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}VT_{tag}_nldm_*.lib*"))
                    if not found:
                        common.fail(NAME, f"no {tag} Liberty for {group} {flavour}VT")
                    libraries.append(str(found[0]))
            libraries += [str(common.PLATFORM / f"lib/NLDM/{macro}.lib") for macro in MACROS]
            output = work / f"{mode}_{corner}.tsv"
            output.unlink(missing_ok=True)
            text = common.openroad(NAME, common.HERE / "clock_slew.tcl", work / f"{mode}_{corner}.log", 1800,
                                   {"CHECK_ODB": str(odb), "CHECK_LIBERTY": " ".join(libraries),
                                    "CHECK_PARASITICS": parasitics, "CHECK_PLATFORM": str(common.PLATFORM),
                                    "CHECK_SDC": " ".join(str(path) for path in modes[mode]),
                                    "CHECK_OUTPUT": str(output)})
            match = re.search(r"^clock pins (\d+)$", text, re.M)
            common.need_file(NAME, output)
            rows = output.read_text().splitlines()
            if not match or int(match[1]) != len(rows) or not rows:
                common.fail(NAME, f"{mode} {corner}: no clock pins were read (log {work / f'{mode}_{corner}.log'})")

            worst = (0.0, "")
            over = 0
            for row in rows:
                fields = row.split()
                if len(fields) != 5:
                    common.fail(NAME, f"{mode} {corner}: unparsed line {row!r}")
                pin, clocks, kind = fields[0], fields[1].split(","), fields[2]
                slews = {"rise": float(fields[3]), "fall": float(fields[4])}
                for limit in mode_limits:
                    if "*" not in limit["clocks"] and not set(clocks) & set(limit["clocks"]):
                        continue
                    for edge in limit["edges"]:
                        if slews[edge] > worst[0]:
                            worst = (slews[edge], f"{pin} {edge}")
                        if slews[edge] > limit["value"]:
                            over += 1
                            if over <= 5:
                                print(f"{NAME}: {mode} {corner}: {pin} ({kind}) {edge} slew {slews[edge]:.1f} "
                                      f"over {limit['value']:g}")
            print(f"{NAME}: {mode} {corner}: {len(rows)} clock pins, worst {worst[0]:.1f} at {worst[1]}, {over} over")
            failures += over
    if failures:
        common.fail(NAME, f"{failures} clock pin slews (rise and fall counted apart) over the limit")
    print(f"{NAME}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
