#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a gate-level netlist of dfr in Verilator.

Usage: scan_flush.py --netlist FINAL.v --models CELLS.v --macro MODEL.sv --work DIR

Each chain is first traced in the netlist from its scan output back to its
scan input, which gives its length. A pseudo-random pattern then shifts in on
every scan input at once, with scan_en high and both clocks running, and each
scan output must return its input delayed by exactly the chain's length,
inverted or not as the chain's inverting flops decide.
"""

import argparse
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import cell_directions, read_netlist  # noqa: E402

TOP = "dfr_top"  # unless --top names another
EXTRA_CYCLES = 200


def trace_chains(ports, instances, directions, chains):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                driver[net] = (name, cell, pin)
    lengths = {}
    problems = []
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        target = f"scan_in[{chain}]"
        count = 0
        for _ in range(100000):
            if net == target:
                break
            if net not in driver:
                problems.append(f"chain {chain}: net {net} has no driver after {count} flops")
                count = None
                break
            name, cell, pin = driver[net]
            inputs = [p for p, kind in directions[cell].items() if kind == "input"]
            if cell.startswith("SDFH"):
                count += 1
                net = instances[name][1]["SI"]
            elif len(inputs) == 1:
                net = instances[name][1][inputs[0]]
            else:
                problems.append(f"chain {chain}: reaches {cell} {name} after {count} flops")
                count = None
                break
        lengths[chain] = count
    return lengths, problems


def write_bench(path, ports, chains, cycles, pattern_file, trace_file, top):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    lines += [
        f"  {top} dut (.*);",
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer trace, cycle;",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        f'    trace = $fopen("{trace_file}", "w");',
        "    rst_n = 1; presetn = 1; scan_en = 1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #1 $fwrite(trace, \"%b %b\\n\", scan_in, scan_out);",
        "      #4 clk = 1; pclk = 1;",
        "      #5 clk = 0; pclk = 0;",
        "    end",
        "    $fclose(trace);",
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
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    directions = cell_directions(arguments.models)
    ports, instances, _ = read_netlist(arguments.netlist, arguments.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        print("scan_flush: FAIL the netlist has no scan ports")
        return 1
    chains = ports["scan_in"][1]
    unknown = sorted({cell for cell, _ in instances.values() if cell not in directions})
    unknown = [cell for cell in unknown if not cell.startswith("fakeregfile")]
    if unknown:
        print(f"scan_flush: FAIL no model for {len(unknown)} cells, first {unknown[0]}")
        return 1

    lengths, problems = trace_chains(ports, instances, directions, chains)
    flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
    traced = sum(length for length in lengths.values() if length)
    print(f"scan_flush: {chains} chains traced, {traced} of {flops} scan flops on them, "
          f"longest {max((length or 0) for length in lengths.values())}")
    for problem in problems:
        print("FAIL " + problem)
    if traced != flops:
        problems.append(f"{flops - traced} scan flops on no chain")
        print(f"FAIL {flops - traced} scan flops on no chain")

    cycles = max((length or 0) for length in lengths.values()) + EXTRA_CYCLES
    generator = random.Random(2026)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    trace_file = work / "trace.txt"
    if trace_file.exists():
        trace_file.unlink()
    bench = work / "scan_tb.sv"
    write_bench(bench, ports, chains, cycles, pattern_file, trace_file, arguments.top)

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "0",
         "--x-initial", "0", "--top-module", "scan_tb", "-Mdir", str(work / "obj"), "-j", str(arguments.jobs),
         "-CFLAGS", "-O1", str(Path(arguments.models).resolve()), str(Path(arguments.macro).resolve()),
         str(Path(arguments.netlist).resolve()), str(bench)],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        print("scan_flush: FAIL the bench did not build")
        return 1
    run = subprocess.run([str(work / "obj" / "Vscan_tb")], capture_output=True, text=True, cwd=work)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not trace_file.exists():
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("scan_flush: FAIL the bench did not run")
        return 1

    rows = [line.split() for line in trace_file.read_text().splitlines()]
    if len(rows) != cycles:
        print(f"scan_flush: FAIL {len(rows)} cycles traced of {cycles}")
        return 1
    failed = 0
    for chain in range(chains):
        column = len(rows[0][0]) - 1 - chain
        given = [int(row[0][column]) for row in rows]
        seen = [row[1][column] for row in rows]
        length = lengths[chain]

        def returned(delay, inversion):
            return all(seen[t] == str(given[t - delay] ^ inversion) for t in range(delay, cycles))

        good = length is not None and length < cycles and (returned(length, 0) or returned(length, 1))
        matches = [(length, inversion) for inversion in (0, 1) if good and returned(length, inversion)]
        if not good:
            matches = [(delay, inversion) for delay in range(1, cycles - EXTRA_CYCLES // 2)
                       for inversion in (0, 1) if returned(delay, inversion)]
        if not good:
            failed += 1
        found = ", ".join(f"{delay}{' inverted' if inversion else ''}" for delay, inversion in matches) or "none"
        print(f"{'PASS' if good else 'FAIL'} chain {chain}: {length} flops traced, pattern returned after {found}")
    if failed or problems:
        print(f"scan_flush: FAIL {failed} of {chains} chains do not shift, {len(problems)} trace problems")
        return 1
    print(f"scan_flush: PASS {chains} chains shift {cycles} cycles of pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
