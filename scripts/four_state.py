#!/usr/bin/env python3
# Unknown outputs after reset, four-state gate simulation
"""Simulates the netlist in Icarus with the kit's Verilog cells, four-state.

Both clocks run from time zero at their functional periods, with every data
input at 0, scan_en and test_mode at 0, and both resets low for the minimum
lengths in the Tyne-MPA specification, section "Clocks, resets and modes"
(rst_n 32 clk cycles, cfg_rst_n 10 cfg_clk cycles). Once both resets have
had time to release, no bit of cand_valid, cand_data, ovl_out_valid,
ovl_out_data (at each falling clk edge) or of cfg_ack, cfg_rdata (at each
falling cfg_clk edge) may be x or z.

In Icarus the kit's zero-delay flops behind a clock tree can take their
neighbours' new values, so a bit may move a cycle early; that can change
known values but never turn them unknown, which is all this check reads.

Exits 1 on an unknown bit, 2 when the check cannot run.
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
CELLS = PDK / "libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = PDK / "libs.ref/sg13g2_sram/verilog"
SRAMS = ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_core_behavioral_bm_bist")
CLK_NS = 7.27
CFG_CLK_NS = 25.0
CORE_OUTPUTS = ("cand_valid", "cand_data", "ovl_out_valid", "ovl_out_data")
PORT_OUTPUTS = ("cfg_ack", "cfg_rdata")

# Reset table of the plan
RST_CYCLES = 32
CFG_RST_CYCLES = 10

# Checked span after release
SETTLE_CFG_CYCLES = 10
CHECK_CFG_CYCLES = 24


def fail(text, status=2):
    print(f"four_state: FAIL: {text}")
    sys.exit(status)


def run(command, log, timeout=1800):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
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


def top_ports(netlist):
    text = netlist.read_text()
    start = re.search(r"^module\s+tyne_mpa\b", text, re.M)
    if not start:
        fail(f"{relative(netlist)} has no module tyne_mpa")
    end = text.index("endmodule", start.end())
    return re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;",
                      text[start.end():end], re.M)


def harness(ports):
    lines = ["`timescale 1ns/1ps", "module four_state_harness;"]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire {width} {name};")
        elif name in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
            lines.append(f"  reg {name} = 1'b0;")
        else:
            lines.append(f"  reg {width} {name} = '0;")
    lines += [
        "",
        "  tyne_mpa dut (.*);",
        "",
        f"  always #{CLK_NS / 2} clk = ~clk;",
        f"  always #{CFG_CLK_NS / 2} cfg_clk = ~cfg_clk;",
        "",
        "  // Resets from power-up, released at falling edges",
        "  initial begin",
        f"    repeat ({RST_CYCLES}) @(posedge clk);",
        "    @(negedge clk) rst_n = 1'b1;",
        "  end",
        "",
        "  initial begin",
        f"    repeat ({CFG_RST_CYCLES}) @(posedge cfg_clk);",
        "    @(negedge cfg_clk) cfg_rst_n = 1'b1;",
        "  end",
        "",
        "  // Unknown outputs at power-up, which show that the simulation is four-state",
        "  initial #1 $display(\"POWERUP %0d\", "
        + " + ".join(f"int'($isunknown({name}))" for name in CORE_OUTPUTS + PORT_OUTPUTS) + ");",
        "",
        "  bit judged = 1'b0;",
        "  int core_samples = 0;",
        "  int port_samples = 0;",
        "",
        "  initial begin",
        "    wait (rst_n && cfg_rst_n);",
        f"    repeat ({SETTLE_CFG_CYCLES}) @(posedge cfg_clk);",
        "    @(negedge cfg_clk) judged = 1'b1;",
        f"    repeat ({CHECK_CFG_CYCLES}) @(posedge cfg_clk);",
        "    @(negedge cfg_clk) judged = 1'b0;",
        "    $display(\"SAMPLES core %0d port %0d\", core_samples, port_samples);",
        "    $finish;",
        "  end",
        "",
        "  // Unknown bits, sampled at falling edges of each output's clock",
        "  always @(negedge clk) if (judged) begin",
        "    core_samples++;",
    ]
    for name in CORE_OUTPUTS:
        lines.append(f"    if ($isunknown({name})) $display(\"UNKNOWN {name} %0.3f %b\", $realtime, {name});")
    lines += [
        "  end",
        "",
        "  always @(negedge cfg_clk) if (judged) begin",
        "    port_samples++;",
    ]
    for name in PORT_OUTPUTS:
        lines.append(f"    if ($isunknown({name})) $display(\"UNKNOWN {name} %0.3f %b\", $realtime, {name});")
    lines += ["  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, help="netlist to simulate")
    parser.add_argument("--odb", type=Path, help="database to write the netlist from "
                        "(default: files.odb, else files.synth while it does not exist)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/four_state")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.absolute()
    if args.netlist:
        netlist = args.netlist.absolute()
        source = relative(args.netlist)
        short = args.netlist.name
    elif args.odb or files_entry("odb").exists():
        odb = args.odb or files_entry("odb")
        if not odb.exists():
            fail(f"no database {relative(odb)}")
        netlist = netlist_of(odb.absolute(), work)
        source = f"the netlist of {relative(odb)}"
        short = odb.name
    else:
        netlist = files_entry("synth")
        source = f"{relative(netlist)} (files.synth; no final database yet)"
        short = f"{netlist.name}, no final database yet"
    if not netlist.exists():
        fail(f"no netlist {relative(netlist)}")

    ports = top_ports(netlist)
    names = {name for _, _, name in ports}
    for needed in ("clk", "cfg_clk", "rst_n", "cfg_rst_n", *CORE_OUTPUTS, *PORT_OUTPUTS):
        if needed not in names:
            fail(f"the netlist's tyne_mpa has no port {needed}")
    bench = work / "four_state_harness.sv"
    bench.write_text(harness(ports))

    # Kit cells, primitives first
    image = work / "four_state.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_harness", "-o", str(image),
         str(CELLS / "sg13g2_udp.v"), str(CELLS / "sg13g2_stdcell.v"),
         *[str(SRAM_DIR / f"{name}.v") for name in SRAMS], str(netlist), str(bench)],
        work / "build.log")
    log = work / "run.log"
    run(["vvp", "-n", str(image)], log)

    # Verdict
    text = log.read_text()
    samples = re.search(r"^SAMPLES core (\d+) port (\d+)", text, re.M)
    if not samples:
        fail(f"the simulation ended before its checks, see {relative(log)}")
    core, port = map(int, samples.groups())
    powerup = re.search(r"^POWERUP (\d+)", text, re.M)
    unknown = {}
    for name, time in re.findall(r"^UNKNOWN (\w+) ([\d.]+)", text, re.M):
        unknown.setdefault(name, []).append(float(time))
    print(f"Four-state simulation of {source}: {core} clk and {port} cfg_clk samples after reset")
    print(f"  note  {powerup.group(1) if powerup else 'no'} of {len(CORE_OUTPUTS + PORT_OUTPUTS)} "
          "outputs unknown at power-up")
    for name in CORE_OUTPUTS + PORT_OUTPUTS:
        times = unknown.get(name, [])
        if times:
            print(f"  MISS  {name} unknown in {len(times)} samples, first at {times[0]:.2f} ns")
        else:
            print(f"  pass  {name} known")
    bad = sum(1 for name in unknown)
    if core == 0 or port == 0:
        fail("no sample was judged", 1)
    status = "PASS" if bad == 0 else "FAIL"
    print(f"four_state: {status}: {len(CORE_OUTPUTS + PORT_OUTPUTS) - bad} of "
          f"{len(CORE_OUTPUTS + PORT_OUTPUTS)} outputs known after reset, {short}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
