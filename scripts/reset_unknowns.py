#!/usr/bin/env python3
"""Four-state check that no control output of a gate-level dfr is unknown after reset.

Usage: reset_unknowns.py --netlist FINAL.v --models CELLS.v --macro MODEL.sv --work DIR --simulator "COMMAND"

Every register starts unknown. Both resets are held low for 200 ns with the
clocks running (clk at 1 ns, pclk at 10 ns) and every other input at 0, then
released. Over the following 300 ns each control output (every output but
the data buses and the scan outputs) is sampled at each falling clk edge and
must never be unknown. The unknown bits left on the data outputs are printed
as a sign that the registers did start unknown.
"""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_netlist  # noqa: E402

TOP = "dfr_top"  # unless --top names another
DATA_OUTPUTS = {"fec_tx_data", "egress_data", "apb_prdata", "scan_out"}


def write_bench(path, ports, controls, data, top):
    lines = ["`timescale 1ns/1ps", "module reset_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  logic {vector}{name}" + (" = '0;" if direction == "input" else ";"))
    lines += [
        f"  {top} dut (.*);",
        "  always #0.5 clk = ~clk;",
        "  always #5 pclk = ~pclk;",
        "  integer unknown = 0;",
        "  integer samples = 0;",
        "  initial begin",
        "    rst_n = 0; presetn = 0; scan_en = 0;",
        "    #200 rst_n = 1; presetn = 1;",
        "    repeat (300) begin",
        "      @(negedge clk);",
        "      samples = samples + 1;",
    ]
    for name in controls:
        lines += [
            f"      if ($isunknown({name})) begin",
            "        unknown = unknown + 1;",
            f'        $display("UNKNOWN %0t {name} %b", $time, {name});',
            "      end",
        ]
    lines += [
        "    end",
    ]
    for name in data:
        lines.append(f'    $display("DATA {name} %0d unknown bits", $countbits({name}, 1\'bx, 1\'bz));')
    lines += [
        '    $display("RESULT %0d unknown samples of %0d outputs in %0d cycles", unknown, '
        f"{len(controls)}, samples);",
        '    if (unknown) $error("control outputs unknown after reset");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=TOP, help="the netlist's top module")
    parser.add_argument("--models", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    ports, _, _ = read_netlist(arguments.netlist, arguments.top)
    controls = sorted(name for name, (direction, _) in ports.items()
                      if direction == "output" and name not in DATA_OUTPUTS)
    if not controls or "rst_n" not in ports or "presetn" not in ports:
        print("reset_unknowns: FAIL the netlist lacks the resets or control outputs")
        return 1
    print("reset_unknowns: control outputs " + " ".join(controls))

    bench = work / "reset_tb.sv"
    data = sorted(name for name in DATA_OUTPUTS if name in ports)
    write_bench(bench, ports, controls, data, arguments.top)
    files = work / "files.f"
    files.write_text("\n".join(str(Path(name).resolve()) for name in
                               (arguments.models, arguments.macro, arguments.netlist, bench)) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", str(files), "--top", "reset_tb", "--seed", "1"]
    run = subprocess.run(command, capture_output=True, text=True, cwd=work)
    (work / "run.log").write_text(run.stdout + run.stderr)
    result = [line for line in run.stdout.splitlines() if line.startswith("RESULT")]
    unknown = [line for line in run.stdout.splitlines() if line.startswith("UNKNOWN")]
    for line in unknown[:20]:
        print(line)
    if not result:
        print((run.stdout + run.stderr)[-3000:])
        print("reset_unknowns: FAIL the simulation gave no result")
        return 1
    for line in run.stdout.splitlines():
        if line.startswith("DATA"):
            print(line)
    print(result[0])
    if unknown or run.returncode != 0:
        names = sorted({line.split()[2] for line in unknown})
        print(f"reset_unknowns: FAIL unknown after reset: {' '.join(names) or 'exit ' + str(run.returncode)}")
        return 1
    print("reset_unknowns: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
