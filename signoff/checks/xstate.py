import argparse
import json
import re
import sys
from pathlib import Path

import common

NAME = "xstate"

# outputs that must be known once both resets have acted
WATCHED = ["out_valid", "out_start", "out_end", "out_error", "out_bytes", "out_data",
           "ahb_hreadyout", "ahb_hresp", "ahb_irq", "ahb_hrdata"]
CORE_OUTPUTS = [port for port in WATCHED if port.startswith("out_")]
FABRIC_OUTPUTS = [port for port in WATCHED if port.startswith("ahb_")]

# ID, CONFIG, STATUS, EVENTS, IRQ_ENABLE, PN_READ_LO, an unmapped word, then a byte read (ERROR)
READS = [(0x000, 2), (0x004, 2), (0x008, 2), (0x00C, 2), (0x010, 2), (0x030, 2), (0x100, 2), (0x000, 0)]

TESTBENCH = """`timescale 1ns/1fs
module xstate_tb;
{declarations}
  integer unknown = 0;
  bit checking = 0;

  msec_tx dut (
    {connections}
  );

  // core clock 0.889 ns, fabric clock 2.5 ns
  initial clk = 0;
  always #0.4445 clk = ~clk;
  initial hclk = 0;
  always #1.25 hclk = ~hclk;

  task automatic report(input string port, input string value);
    unknown = unknown + 1;
    if (unknown <= 20)
      $display("unknown at %0.3f ns: %s = %s", $realtime, port, value);
  endtask

  always @(negedge clk)
    if (checking) begin
{core_checks}
    end

  always @(negedge hclk)
    if (checking) begin
{fabric_checks}
    end

  task automatic ahb_read(input [11:0] address, input [2:0] size);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hsize = size;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    @(negedge hclk);
    $display("read %h size %0d: hrdata %h hresp %b hreadyout %b", address, size, ahb_hrdata, ahb_hresp, ahb_hreadyout);
    repeat (2) @(posedge hclk);
  endtask

  initial begin
    rst_n = 0;
    ahb_hresetn = 0;
    {{in_valid, in_start, in_end, in_error}} = 0;
    in_bytes = 0;
    in_data = 0;
    in_desc = 0;
    ahb_hsel = 0;
    ahb_hwrite = 0;
    ahb_hready = 1;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;

    // both resets at their minimum lengths, each released just after its own clock's edge
    fork
      begin
        repeat (32) @(posedge clk);
        #0.05 rst_n = 1;
      end
      begin
        repeat (8) @(posedge hclk);
        #0.05 ahb_hresetn = 1;
      end
    join
    $display("resets released at %0.3f ns", $realtime);
    checking = 1;

    repeat (300) @(posedge clk);
{reads}
    repeat (300) @(posedge clk);
    $display("unknown outputs %0d", unknown);
    $finish;
  end
endmodule
"""


def checks(ports, indent="      "):
    lines = []
    for port in ports:
        lines.append(f"{indent}if ($isunknown({port}))")
        lines.append(f"{indent}  report(\"{port}\", $sformatf(\"%b\", {port}));")
    return "\n".join(lines)


def simulate(target, sources, connections, work):
    work.mkdir(parents=True, exist_ok=True)
    reads = "\n".join(f"    ahb_read(12'h{address:03x}, 3'd{size});" for address, size in READS)
    bench = work / "xstate_tb.sv"
    bench.write_text(TESTBENCH.format(declarations=common.declarations(), connections=connections, reads=reads,
                                      core_checks=checks(CORE_OUTPUTS), fabric_checks=checks(FABRIC_OUTPUTS)))
    image = work / "xstate.vvp"
    common.run(NAME, ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "xstate_tb", str(bench)]
               + [str(path) for path in sources], work / "compile.log", 900)
    text = common.run(NAME, ["vvp", "-n", str(image)], work / "simulate.log", 1800)

    counted = None
    for line in text.splitlines():
        match = re.fullmatch(r"unknown outputs (\d+)", line)
        if match:
            counted = int(match[1])
        elif line.startswith(("unknown ", "read ", "resets released")):
            print(f"{NAME}: {target}: {line}")
        elif line and not re.match(r"(VCD info|.*\$finish called)", line):
            common.fail(NAME, f"{target}: unexpected simulator line: {line!r}")
    if counted is None:
        common.fail(NAME, f"{target}: simulation ended without its count (log {work / 'simulate.log'})")
    if len([line for line in text.splitlines() if line.startswith("read ")]) != len(READS):
        common.fail(NAME, f"{target}: not every AHB read completed")
    return counted


def main():
    parser = argparse.ArgumentParser(description="four-state simulation: no unknown control output after reset")
    parser.add_argument("--target", choices=["rtl", "netlist", "both"], default="both")
    parser.add_argument("--odb", type=Path, default=common.FINAL_ODB)
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--work", type=Path, default=common.BUILD / NAME)
    arguments = parser.parse_args()
    work = arguments.work.resolve()

    results = {}
    if arguments.target in ("rtl", "both"):
        design = json.loads(common.DESIGN.read_text())
        sources = [common.ROOT / path for path in design["files"]]
        for path in sources:
            common.need_file(NAME, path)
        results["rtl"] = simulate("rtl", sources, ".*", work / "rtl")

    if arguments.target in ("netlist", "both"):
        folder = work / "netlist"
        folder.mkdir(parents=True, exist_ok=True)
        if arguments.netlist:
            netlist = arguments.netlist.resolve()
            common.need_file(NAME, netlist)
            print(f"{NAME}: netlist {netlist}")
        else:
            print(f"{NAME}: netlist written from {arguments.odb}")
            netlist = common.write_netlist(NAME, arguments.odb.resolve(), folder)
        cells = common.cell_models(NAME, netlist, folder)
        sources = [netlist] + cells + common.macro_models()
        results["netlist"] = simulate("netlist", sources, common.netlist_connections(NAME, netlist), folder)

    for target, count in results.items():
        print(f"{NAME}: {target}: {count} unknown samples of {', '.join(WATCHED)}")
    if any(results.values()):
        common.fail(NAME, "an output is X or Z after both resets")
    print(f"{NAME}: PASS on {' and '.join(results)}")


if __name__ == "__main__":
    sys.exit(main())
