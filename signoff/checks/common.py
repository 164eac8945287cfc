import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
# the flow folder, the design file and the work folder, which the ECO's
# checks point at its own build
FLOW = ROOT / os.environ.get("CHECKS_FLOW", "build/flow")
DESIGN = ROOT / os.environ.get("CHECKS_DESIGN", "design.json")
BUILD = ROOT / os.environ.get("CHECKS_WORK", "build/checks")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
THREADS = 4

# the back-end flow's final database, as the sign-off configuration names it
FINAL_ODB = FLOW / "final.odb"


def fail(name, message):
    print(f"{name}: FAIL: {message}")
    sys.exit(1)


def need_tool(name, tool):
    if shutil.which(tool) is None:
        fail(name, f"{tool} is not installed")


def need_file(name, path):
    if not Path(path).is_file():
        fail(name, f"{path} does not exist")


def run(name, command, log, timeout, cwd=ROOT):
    need_tool(name, command[0])
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(name, f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(name, f"{command[0]} exited with {result.returncode} (log {log})")
    return Path(log).read_text(errors="replace")


def openroad(name, script, log, timeout, env=None):
    environment = dict(os.environ)
    environment.update(env or {})
    need_tool(name, "openroad")
    command = ["openroad", "-no_init", "-exit", "-threads", str(THREADS), str(script)]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(name, f"openroad ran past {timeout} s (log {log})")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
        print("\n".join(text.splitlines()[-15:]))
        fail(name, f"openroad failed on {script.name} (log {log})")
    return text


def write_netlist(name, odb, folder):
    need_file(name, odb)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    openroad(name, HERE / "netlist.tcl", folder / "netlist.log", 900,
             {"CHECK_ODB": str(odb), "CHECK_NETLIST": str(netlist)})
    need_file(name, netlist)
    return netlist


def liberty_files():
    files = []
    for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
        for flavour in ["L", "R", "SL"]:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}VT_TT_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no TT Liberty for {group} {flavour}VT under {PLATFORM}")
            files.append(found[0])
    return files


ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def cell_models(name, netlist, folder):
    """kit cells from Liberty functions, the clock gate written here, physical cells empty"""
    try:
        libraries = liberty_files()
    except FileNotFoundError as error:
        fail(name, str(error))
    models = folder / "cells.v"
    script = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    run(name, ["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}"], folder / "cells.log", 300)
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))

    # masters of the netlist that Liberty left without a model
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", netlist.read_text(), re.M))
    extra = []
    for master in sorted(used - defined):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            fail(name, f"no simulation model for cell {master}")
    extra_file = folder / "cells_extra.v"
    extra_file.write_text("".join(extra))
    return [models, extra_file]


def macro_models():
    return sorted((ROOT / "rtl" / "macros").glob("*.sv"))


# top-level ports, as the testbenches declare them
PORTS = {
    "clk": ("input", 1), "rst_n": ("input", 1), "hclk": ("input", 1), "ahb_hresetn": ("input", 1),
    "in_valid": ("input", 1), "in_start": ("input", 1), "in_end": ("input", 1), "in_bytes": ("input", 4),
    "in_error": ("input", 1), "in_data": ("input", 64), "in_desc": ("input", 16),
    "out_valid": ("output", 1), "out_start": ("output", 1), "out_end": ("output", 1), "out_bytes": ("output", 4),
    "out_error": ("output", 1), "out_data": ("output", 64),
    "ahb_hsel": ("input", 1), "ahb_haddr": ("input", 12), "ahb_htrans": ("input", 2), "ahb_hwrite": ("input", 1),
    "ahb_hsize": ("input", 3), "ahb_hwdata": ("input", 32), "ahb_hready": ("input", 1),
    "ahb_hreadyout": ("output", 1), "ahb_hresp": ("output", 1), "ahb_hrdata": ("output", 32), "ahb_irq": ("output", 1),
    "scan_en": ("input", 1), "scan_mode": ("input", 1), "scan_in": ("input", 8), "scan_out": ("output", 8),
}


def declarations():
    lines = []
    for port, (direction, width) in PORTS.items():
        kind = "logic" if direction == "input" else "wire"
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {size}{port};")
    return "\n".join(lines)


def netlist_connections(name, netlist):
    """named connections to a netlist whose bus ports are written whole or bit by bit"""
    text = netlist.read_text()
    found = {}
    for direction, msb, lsb, port in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s*(\w+)\s*;", text, re.M):
        if port in found:
            fail(name, f"netlist port {port} is declared twice")
        found[port] = [direction, "bus", (int(msb), int(lsb))]
    for direction, port, index in re.findall(r"^\s*(input|output)\s+\\?(\w+)(?:\[(\d+)\])?\s*;", text, re.M):
        entry = found.setdefault(port, [direction, "bits", set()])
        if entry[1] != "bits":
            fail(name, f"netlist port {port} is declared both whole and bit by bit")
        entry[2].add(index)
    if set(found) != set(PORTS):
        fail(name, f"netlist ports differ from the testbench's: {sorted(set(found) ^ set(PORTS))}")
    connections = []
    for port, (direction, kind, indices) in found.items():
        expected_direction, width = PORTS[port]
        if direction != expected_direction:
            fail(name, f"netlist port {port} is an {direction}")
        if kind == "bus":
            if indices != (width - 1, 0):
                fail(name, f"netlist port {port} is [{indices[0]}:{indices[1]}], not [{width - 1}:0]")
            connections.append(f".{port}({port})")
            continue
        if width == 1 and indices == {""}:
            connections.append(f".{port}({port})")
            continue
        if indices != {str(bit) for bit in range(width)}:
            fail(name, f"netlist port {port} does not have bits {width - 1}:0")
        connections.extend(f".\\{port}[{bit}] ({port}[{bit}])" for bit in range(width))
    return ",\n    ".join(connections)
