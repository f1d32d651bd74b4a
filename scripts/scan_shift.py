#!/usr/bin/env python3
# Scan shift through every chain of the stitched netlist
"""Shifts a pattern through each scan chain of the stitched netlist in Verilator.

The chains and their lengths are those that scan stitching wrote beside the
flow's databases (scan_chains.txt). With scan_en and test_mode at 1 and both
clocks at the 40 ns shift period, each scan_in[k] takes a pseudo-random
pattern and scan_out[k] must repeat it exactly the chain's length later. Two
more passes pulse one clock alone: a chain must then shift on its own clock
and hold still on the other, and the chains' clocks must be flow/plan.tcl's.
Cells come from the kit's typical Liberty through Yosys; the clock gates,
which Liberty leaves without a function, are modelled here.

Exits 1 on a chain that misses, 2 when the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
LIBERTY = PDK / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = PDK / "libs.ref/sg13g2_sram/verilog"
SHIFT_NS = 40.0
EXTRA_BITS = 256
ZERO = "'0"

# Clock gates of the kit, latch open while the clock is low
GATE_MODELS = """\
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  logic enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(text, status=2):
    print(f"scan_shift: FAIL: {text}")
    sys.exit(status)


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, see {relative(log)}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode}, see {relative(log)}")


def relative(path):
    """The path from the project's root, symbolic links kept."""
    return os.path.relpath(os.path.abspath(path), ROOT)


def files_entry(key):
    """Path of files.KEY, with the configuration's [vars] and the environment."""
    config = tomllib.loads((ROOT / "signoff/tyne_mpa.toml").read_text())
    path = config["files"][key]
    for name, value in config.get("vars", {}).items():
        path = path.replace(f"${name}", value)
    return ROOT / os.path.expandvars(path)


def netlist_of(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_splash", "-exit", str(script)], work / "write_netlist.log")
    return netlist


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, clock, length = line.split()[:3]
        chains.append((int(index), clock, int(length)))
    if not chains:
        fail(f"{relative(path)} lists no chain")
    return sorted(chains)


def top_ports(netlist, top):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        fail(f"{relative(netlist)} has no module {top}")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, width, name in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;", text[start.end():end], re.M):
        ports.append((direction, width or "", name))
    return ports


def harness(ports, chains, cycles):
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "cfg_rst_n": "1'b1"}
    lines = ["`timescale 1ns/1ps", "module scan_shift_harness;"]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire {width} {name};")
        elif name in ("clk", "cfg_clk", "scan_in"):
            lines.append(f"  logic {width} {name} = '0;")
        else:
            lines.append(f"  logic {width} {name} = {held.get(name, ZERO)};")
    count = len(chains)
    lengths = ", ".join(str(length) for _, _, length in chains)
    indices = ", ".join(str(index) for index, _, _ in chains)
    lines += [
        "",
        "  tyne_mpa dut (.*);",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int INDEX [CHAINS] = '{{{indices}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        "  bit sent [CHAINS][CYCLES];",
        "  bit seen [CHAINS][CYCLES];",
        "",
        "  // One pass: patterns in, both or one of the clocks pulsed, in phase",
        "  task automatic shift(input int pass, input bit run_clk, input bit run_cfg_clk);",
        "    int unsigned state;",
        "    int misses, found, wrong;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state = 32'h1234_5677 + 32'(c + CHAINS * pass) * 32'h9E37_79B9;",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        state = state[0] ? (state >> 1) ^ 32'hA300_0000 : state >> 1;",
        "        sent[c][t] = state[0];",
        "      end",
        "    end",
        "",
        "    // Sample scan_out and drive scan_in while the clocks are low",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        seen[c][t] = scan_out[INDEX[c]];",
        "        scan_in[INDEX[c]] = sent[c][t];",
        "      end",
        f"      #{SHIFT_NS / 2};",
        "      clk = run_clk;",
        "      cfg_clk = run_cfg_clk;",
        f"      #{SHIFT_NS / 2};",
        "      clk = 1'b0;",
        "      cfg_clk = 1'b0;",
        "    end",
        "",
        "    // Bit t should leave the chain after exactly its length",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      misses = 0;",
        "      for (int t = LENGTH[c]; t < CYCLES; t++)",
        "        if (seen[c][t] != sent[c][t - LENGTH[c]]) misses++;",
        "      found = -1;",
        "      for (int d = 1; d < CYCLES - 64 && found < 0; d++) begin",
        "        wrong = 0;",
        "        for (int t = d; t < CYCLES; t++)",
        "          if (seen[c][t] != sent[c][t - d]) wrong++;",
        "        if (wrong == 0) found = d;",
        "      end",
        "      $display(\"CHAIN %0d pass %0d length %0d compared %0d misses %0d delay %0d\",",
        "               INDEX[c], pass, LENGTH[c], CYCLES - LENGTH[c], misses, found);",
        "    end",
        "  endtask",
        "",
        "  // Both clocks, then each alone",
        "  initial begin",
        "    shift(0, 1'b1, 1'b1);",
        "    shift(1, 1'b1, 1'b0);",
        "    shift(2, 1'b0, 1'b1);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", type=Path, help="database to write the netlist from (default: files.odb)")
    parser.add_argument("--netlist", type=Path, help="stitched netlist, instead of the database's")
    parser.add_argument("--chains", type=Path,
                        help="scan_chains.txt (default: beside the database, else beside files.odb)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/scan_shift")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.absolute()
    odb = args.odb or files_entry("odb")
    chains_file = args.chains or odb.parent / "scan_chains.txt"
    if not args.chains and not chains_file.exists():
        chains_file = files_entry("odb").parent / "scan_chains.txt"
    if args.netlist:
        netlist = args.netlist.absolute()
        source = relative(args.netlist)
    else:
        if not odb.exists():
            fail(f"no database {relative(odb)}")
        netlist = netlist_of(odb.absolute(), work)
        source = relative(odb)
    if not netlist.exists():
        fail(f"no netlist {relative(netlist)}")
    if not chains_file.exists():
        fail(f"no chain list {relative(chains_file)}")
    chains = read_chains(chains_file)

    # Cell models from Liberty, clock gates by hand
    cells = work / "cells.v"
    yosys_script = work / "cells.ys"
    yosys_script.write_text(f"read_liberty -ignore_miss_func {LIBERTY}\nwrite_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", str(yosys_script)], work / "cells.log")
    gates = work / "clock_gates.v"
    gates.write_text(GATE_MODELS)

    # Harness
    ports = top_ports(netlist, "tyne_mpa")
    names = {name for _, _, name in ports}
    for needed in ("clk", "cfg_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"the netlist's tyne_mpa has no port {needed}")
    cycles = max(length for _, _, length in chains) + EXTRA_BITS
    bench = work / "scan_shift_harness.sv"
    bench.write_text(harness(ports, chains, cycles))

    # Build and run
    srams = sorted(str(SRAM_DIR / f"{name}.v") for name in
                   ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                    "RM_IHPSG13_1P_core_behavioral_bm_bist"))
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-O1", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
         "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "scan_shift_harness",
         "--build-jobs", str(args.jobs), "--Mdir", str(build), "-o", "scan_shift",
         str(cells), str(gates), *srams, str(netlist), str(bench)],
        work / "build.log", timeout=3600)
    log = work / "run.log"
    run([str(build / "scan_shift")], log, timeout=600)

    # Verdict
    # A chain shifts by its length with both clocks and with its own clock
    # alone, and holds still with the other clock alone.
    reported = {}
    for match in re.finditer(r"^CHAIN (\d+) pass (\d+) length (\d+) compared (\d+) misses (\d+) delay (-?\d+)",
                             log.read_text(), re.M):
        index, step, length, compared, misses, delay = map(int, match.groups())
        reported[index, step] = (compared, misses, delay)
    print(f"Scan shift of {source}, chains from {relative(chains_file)}")
    missed = 0
    for index, clock, length in chains:
        if any((index, step) not in reported for step in range(3)):
            print(f"  MISS  chain {index}: no result in {relative(log)}")
            missed += 1
            continue
        compared, misses, delay = reported[index, 0]
        own = reported[index, 1 if clock == "clk" else 2]
        other = reported[index, 2 if clock == "clk" else 1]
        seen = f"the pattern leaves after {delay} cycles" if delay > 0 else "the pattern never leaves"
        alone = "shifts on its own clock alone" if own[1] == 0 and own[2] == length else "MISSES on its own clock alone"
        still = "holds with the other clock" if other[2] < 0 else "MOVES with the other clock"
        ok = misses == 0 and delay == length and own[1] == 0 and own[2] == length and other[2] < 0
        missed += not ok
        print(f"  {'pass' if ok else 'MISS'}  chain {index} on {clock}: length {length}, "
              f"{compared} bits compared, {misses} wrong; {seen}; {alone}, {still}")

    # Plan of the chains
    plan = re.search(r"set plan\(chains\) \{([^}]*)\}", (ROOT / "flow/plan.tcl").read_text())
    planned = plan.group(1).split() if plan else []
    listed = [word for index, clock, _ in chains for word in (str(index), clock)]
    if listed != planned:
        print(f"  MISS  chains and clocks {' '.join(listed)}, plan {' '.join(planned) or 'not found'}")
        missed += 1
    flops = sum(length for _, _, length in chains)
    status = "PASS" if missed == 0 else "FAIL"
    print(f"scan_shift: {status}: {len(chains) - missed} of {len(chains)} chains shift, {flops} flops, "
          f"{Path(source).name}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
