#!/usr/bin/env python3
"""Staging words written while a command is busy, against one-line mutants of
the staging-address decode.

Each mutant of the list (tests/staging/mutants.txt by default) is applied to a
scratch copy of the design and its sign-off bench, and the bench is run by
`signoff run --only bench`. A mutant counts as caught only where the bench ran
to its end and the install run, which holds the case "staging busy", reports
BENCH FAIL with at least one ERROR line. The unchanged copy must pass first.
Anything else (a text not found, a build that fails, a missing report or log,
a mutant the bench passes) fails this script.
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIED = ["design.json", "signoff", "rtl", "tb"]
TARGET = "rtl/ahb_regs.sv"
INSTALL_ITEM = "run/test=install"
INSTALL_LOG = "bench/run.test=install.log"


def read_mutants(path: Path):
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1] or not fields[2]:
            raise SystemExit(f"FAIL {path}:{number}: not 'line | text | replacement': {line}")
        mutants.append((int(fields[0]), fields[1], fields[2]))
    if not mutants:
        raise SystemExit(f"FAIL {path}: no mutants")
    return mutants


def copy_project(folder: Path):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, folder / name, ignore=shutil.ignore_patterns("pending"))
        else:
            shutil.copy2(source, folder / name)


def apply(folder: Path, line: int, text: str, replacement: str):
    path = folder / TARGET
    lines = path.read_text().split("\n")
    if line < 1 or line > len(lines):
        raise SystemExit(f"FAIL {TARGET} has no line {line}")
    if lines[line - 1].count(text) != 1:
        raise SystemExit(f"FAIL {TARGET}:{line} does not hold '{text}' once: {lines[line - 1].strip()}")
    lines[line - 1] = lines[line - 1].replace(text, replacement)
    path.write_text("\n".join(lines))


def run_bench(folder: Path, jobs: int):
    out = folder / "out"
    command = ["signoff", "run", "signoff/msec_tx.toml", "--only", "bench", "-j", str(jobs), "--out", str(out)]
    completed = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=1800)
    (folder / "signoff.log").write_text(completed.stdout + completed.stderr)
    report = out / "report.json"
    if not report.exists():
        raise SystemExit(f"FAIL no report from the bench in {folder}; see {folder / 'signoff.log'}")
    bench = json.loads(report.read_text())["checks"].get("bench")
    if bench is None or "items" not in bench:
        raise SystemExit(f"FAIL the report in {folder} has no bench items")
    items = {item["name"]: item for item in bench["items"]}
    if INSTALL_ITEM not in items:
        raise SystemExit(f"FAIL the report in {folder} has no item {INSTALL_ITEM}")
    return bench["status"], items, out / INSTALL_LOG


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", type=Path, default=ROOT / "tests/staging/mutants.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/staging")
    parser.add_argument("-j", "--jobs", type=int, default=6)
    arguments = parser.parse_args(argv)
    arguments.work = arguments.work.resolve()
    if shutil.which("signoff") is None:
        print("FAIL signoff is not on PATH")
        return 1
    mutants = read_mutants(arguments.mutants)

    base = arguments.work / "base"
    copy_project(base)
    status, items, _ = run_bench(base, arguments.jobs)
    if status != "pass":
        failed = [name for name, item in items.items() if item["status"] != "pass"]
        print(f"FAIL the unchanged bench does not pass: {', '.join(failed)}")
        return 1
    print("unchanged: bench passes")

    missed = 0
    for number, (line, text, replacement) in enumerate(mutants, 1):
        folder = arguments.work / f"mutant_{number}"
        copy_project(folder)
        apply(folder, line, text, replacement)
        status, items, log = run_bench(folder, arguments.jobs)
        install = items[INSTALL_ITEM]
        errors = []
        if log.exists():
            errors = [entry for entry in log.read_text().splitlines() if entry.startswith("ERROR ")]
        caught = (status == "fail" and install["status"] == "fail" and install["text"].startswith("BENCH FAIL")
                  and errors)
        label = f"{TARGET}:{line}: '{text}' -> '{replacement}'"
        if caught:
            print(f"caught {label}: {len(errors)} errors, first: {errors[0]}")
        else:
            missed += 1
            others = [name for name, item in items.items() if item["status"] != "pass"]
            print(f"NOT CAUGHT {label}: bench {status}, install {install['status']} ({install['text'][:80]}); "
                  f"failed items: {', '.join(others) or 'none'}")
    if missed:
        print(f"STAGING MUTANTS FAIL: {missed} of {len(mutants)} not caught")
        return 1
    print(f"STAGING MUTANTS PASS: {len(mutants)} of {len(mutants)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
