#!/usr/bin/env python3
# Standard-cell power at idle and quarter load against full load
"""Power ratios of the Tyne-MPA specification, section "Power", on extracted parasitics.

The bench runs the netlist of the database in Verilator, once for each of its
workload, idle and quarter runs. A first pass gives the run's verdict and its
steady window (FIGURE power_window_start_ns and power_window_end_ns); a second
pass writes SAIF over that window only. OpenROAD then reads the database, the
parasitics, the functional SDC and the SAIF, and reports power at the typical
corner, or at each corner of --corners. Standard-cell power is the total less
macros and pads; --report writes it split into the clock tree, the other
standard cells and the SRAMs, by run and corner.

Limits: idle at most 15% of the workload's power, quarter load at most 40%.
Parasitics: --spef CORNER=FILE where given; else the sign-off run's SPEF of
the corner where it is newer than the database; else, at the typical corner, an
extraction with the platform's RCX rules, and (before routing) the placement
estimate, which the report names. The ratios are judged at every corner.

Exits 1 on a ratio over its limit or a failed bench run, 2 when the check
cannot run.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_DIR = PDK / "libs.ref/sg13g2_sram"
SRAMS = ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
# Liberty corners of the standard cells and of the SRAMs, by the flow's corner name
CORNERS = {
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
CELL_LIB = PLATFORM / f"lib/sg13g2_stdcell_{CORNERS['typ'][0]}.lib"
RUNS = ("workload", "idle", "quarter")
LIMITS = {"idle": 0.15, "quarter": 0.40}

# Share of the netlist's pins that the SAIF must reach
MIN_ANNOTATED = 0.90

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

# Window dump around the bench
HARNESS = """\
`timescale 1ns/1ps
module power_harness;
  tyne_mpa_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  initial
    if ($value$plusargs("saif_start_ns=%f", start_ns) && $value$plusargs("saif_end_ns=%f", end_ns)
        && $value$plusargs("saif_file=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("SAIF window %0.1f to %0.1f ns written", start_ns, end_ns);
      $finish;
    end
endmodule
"""


def fail(text, status=2):
    print(f"power_ratios: FAIL: {text}")
    sys.exit(status)


def run(command, log, cwd=ROOT, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} timed out, see {relative(log)}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited {result.returncode}, see {relative(log)}")
    return Path(log).read_text()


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


def is_routed(odb, work):
    script = work / "routed.tcl"
    script.write_text(f"read_db {{{odb}}}\n"
                      "set wires 0\n"
                      "foreach net [[ord::get_db_block] getNets] {\n"
                      "  if {[$net getWire] ne \"NULL\"} { incr wires }\n"
                      "}\n"
                      "puts \"ROUTED $wires\"\n")
    text = run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], work / "routed.log")
    match = re.search(r"^ROUTED (\d+)", text, re.M)
    if not match:
        fail(f"could not read {relative(odb)}")
    return int(match.group(1)) > 0


def parasitics(odb, work, corner="typ"):
    """Returns the SPEF to read, or None for the placement estimate, and its origin."""
    spef = ROOT / f"build/signoff/tyne_mpa/parasitics/{CORNERS[corner][0]}.spef"
    routed = is_routed(odb, work)
    if routed and spef.exists() and spef.stat().st_mtime > odb.stat().st_mtime:
        return spef, f"sign-off SPEF {relative(spef)}"
    if corner != "typ":
        fail(f"no SPEF of the {corner} corner newer than {relative(odb)}: name one with --spef {corner}=FILE")
    if routed:
        extracted = work / "nominal.spef"
        script = work / "extract.tcl"
        script.write_text(f"read_db {{{odb}}}\n"
                          "define_process_corner -ext_model_index 0 X\n"
                          f"extract_parasitics -ext_model_file {PLATFORM / 'IHP_rcx_patterns.rules'}\n"
                          f"write_spef {{{extracted}}}\n")
        run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], work / "extract.log")
        return extracted, "nominal RCX extraction"
    return None, "placement estimate (the database is not routed)"


def netlist_of(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], work / "write_netlist.log")
    return netlist


def build_bench(netlist, work, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    cells = work / "cells.v"
    yosys_script = work / "cells.ys"
    yosys_script.write_text(f"read_liberty -ignore_miss_func {CELL_LIB}\nwrite_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", str(yosys_script)], work / "cells.log")
    gates = work / "clock_gates.v"
    gates.write_text(GATE_MODELS)
    harness = work / "power_harness.sv"
    harness.write_text(HARNESS)
    srams = [str(SRAM_DIR / f"verilog/{name}.v") for name in SRAMS]
    srams.append(str(SRAM_DIR / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-O1", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
         "-DFUNCTIONAL", "-DUNIT_DELAY=", "--trace-saif", "--trace-underscore",
         "--top-module", "power_harness", "--build-jobs", str(jobs), "--Mdir", str(build),
         "-o", "power_bench", str(cells), str(gates), *srams, str(netlist), *bench, str(harness)],
        work / "build.log", timeout=3600)
    return build / "power_bench"


def bench_plusargs(design):
    """The bench's own plusargs of each run, by test name."""
    found = {}
    for entry in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\w+)", entry)
        if match and match.group(1) in RUNS and match.group(1) not in found:
            found[match.group(1)] = entry.split()
    missing = [name for name in RUNS if name not in found]
    if missing:
        fail(f"design.json's bench has no run of {', '.join(missing)}")
    return found


def bench_run(binary, name, plusargs, work, period):
    """Full run for the verdict and window, then the window again with SAIF."""
    plusargs = plusargs + [f"+period_ns={period}"]
    text = run([str(binary), *plusargs], work / f"{name}.log", timeout=3600)
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        return {"error": f"the {name} run did not pass, see {relative(work / (name + '.log'))}"}
    start = re.search(r"^FIGURE power_window_start_ns ([\d.]+)", text, re.M)
    end = re.search(r"^FIGURE power_window_end_ns ([\d.]+)", text, re.M)
    if not start or not end:
        return {"error": f"the {name} run printed no power window"}
    start, end = float(start.group(1)), float(end.group(1))
    saif = work / f"{name}.saif"
    text = run([str(binary), *plusargs, f"+saif_start_ns={start}", f"+saif_end_ns={end}",
                f"+saif_file={saif}"], work / f"{name}.saif.log", timeout=3600)
    if "SAIF window" not in text or not saif.exists():
        return {"error": f"the {name} run wrote no SAIF, see {relative(work / (name + '.saif.log'))}"}
    return {"start": start, "end": end, "saif": window_saif(saif, start)}


def window_saif(saif, start_ns):
    """Restates a Verilator SAIF over its dump window alone.

    Verilator counts DURATION from time zero and books the time before the dump
    as T0, although toggles and T1 start with the dump; the window's length and
    each net's T0 are written back so that activities are per window.
    """
    text = saif.read_text()
    match = re.search(r"\(DURATION (\d+)\)", text)
    if not match or not re.search(r"\(TIMESCALE 1ps\)", text):
        fail(f"{relative(saif)} has no DURATION in ps")
    window = int(match.group(1)) - round(start_ns * 1000)
    if window <= 0:
        fail(f"{relative(saif)} ends before its window starts")

    def restate(net):
        high, z, x = (int(value) for value in net.group(2, 3, 4))
        return f"(T0 {max(window - high - z - x, 0)}) (T1 {high}) (TZ {z}) (TX {x})"

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", restate, text)
    text = text.replace(match.group(0), f"(DURATION {window})", 1)
    windowed = saif.with_suffix(".window.saif")
    windowed.write_text(text)
    return windowed


def power(odb, spef, saif, name, work, corner="typ"):
    """Standard-cell power in watts, the power groups and the annotated share of pins."""
    cells, srams = CORNERS[corner]
    name = name if corner == "typ" else f"{name}_{corner}"
    script = work / f"power_{name}.tcl"
    libs = [PLATFORM / f"lib/sg13g2_stdcell_{cells}.lib"] + [SRAM_DIR / f"lib/{sram}_{srams}.lib" for sram in SRAMS]
    lines = [f"read_liberty {{{lib}}}" for lib in libs]
    lines += [f"read_db {{{odb}}}", f"cd {{{ROOT}}}", "set clock_tree_built 1", "read_sdc flow/sdc/func.sdc",
              "set_propagated_clock [all_clocks]"]
    if spef:
        lines.append(f"read_spef {{{spef}}}")
    else:
        lines += [f"source {{{PLATFORM / 'setRC.tcl'}}}", "estimate_parasitics -placement"]
    lines += [
        f"read_saif -scope power_harness/bench/dut {{{saif}}}",
        "report_activity_annotation",
        "report_power",
        "set scene [sta::cmd_scene]",
        "puts \"GROUPS [sta::design_power $scene]\"",
    ]
    script.write_text("\n".join(lines) + "\n")
    text = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
               work / f"power_{name}.log", timeout=1800)
    groups = re.search(r"^GROUPS (.+)$", text, re.M)
    if not groups:
        fail(f"no power groups for {name}, see {relative(work / f'power_{name}.log')}")
    values = [float(value) for value in groups.group(1).split()]
    # Groups of four (internal, switching, leakage, total): total, sequential,
    # combinational, clock, macro, pad
    totals = {group: values[4 * index + 3] for index, group in
              enumerate(("total", "sequential", "combinational", "clock", "macro", "pad"))}
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    share = None
    if annotated and unannotated:
        done, left = int(annotated.group(1)), int(unannotated.group(1))
        share = done / (done + left) if done + left else 0.0
    return totals["total"] - totals["macro"] - totals["pad"], totals, share


def corner_spefs(entries):
    """{corner: SPEF} from --spef CORNER=FILE entries."""
    found = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            fail(f"--spef takes CORNER=FILE with a corner of {', '.join(CORNERS)}, not {entry}")
        found[corner] = Path(path).absolute()
        if not found[corner].exists():
            fail(f"no SPEF {relative(found[corner])}")
    return found


def split_report(path, odb_named, netlist, runs, figures, origins, ratios):
    """Power by run and corner, split into clock tree, other standard cells and SRAMs."""
    lines = [f"Power of {odb_named}, simulating {netlist}, over each run's steady window", ""]
    for corner, by_run in figures.items():
        lines.append(f"{CORNERS[corner][0]} ({origins[corner]}), mW:")
        lines.append(f"  {'run':9s} {'window ns':>17s} {'clock tree':>10s} {'other cells':>11s} "
                     f"{'std cells':>9s} {'SRAMs':>7s} {'total':>8s}")
        for name, (cells, totals, _share) in by_run.items():
            window = f"{runs[name]['start']:.0f}-{runs[name]['end']:.0f}"
            lines.append(f"  {name:9s} {window:>17s} {1e3 * totals['clock']:10.3f} "
                         f"{1e3 * (cells - totals['clock']):11.3f} {1e3 * cells:9.3f} "
                         f"{1e3 * totals['macro']:7.3f} {1e3 * totals['total']:8.3f}")
        lines.append(f"  idle {100 * ratios[corner]['idle']:.1f}%, quarter {100 * ratios[corner]['quarter']:.1f}% "
                     "of the workload's standard-cell power")
        lines.append("")
    lines.append("std cells = clock tree + other cells: the total less SRAMs and pads. The clock tree is")
    lines.append("OpenSTA's clock group (tree buffers and clock gates); the flops' own clock-pin power")
    lines.append("stays with the other cells.")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", type=Path, help="database (default: files.odb)")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate (default: the database's)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/power_ratios")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--idle-limit", type=float, default=LIMITS["idle"])
    parser.add_argument("--quarter-limit", type=float, default=LIMITS["quarter"])
    parser.add_argument("--corners", default="typ",
                        help=f"comma-separated corners of {', '.join(CORNERS)} (default: typ)")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner (default: see above)")
    parser.add_argument("--report", type=Path, help="file for the split report")
    args = parser.parse_args()
    corners = args.corners.split(",")
    if not corners or any(corner not in CORNERS for corner in corners):
        fail(f"--corners takes names of {', '.join(CORNERS)}, not {args.corners}")
    given = corner_spefs(args.spef)

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.absolute()
    odb_named = args.odb or files_entry("odb")
    odb = odb_named.absolute()
    if not odb.exists():
        fail(f"no database {relative(odb)}")
    netlist = args.netlist.absolute() if args.netlist else netlist_of(odb, work)
    if not netlist.exists():
        fail(f"no netlist {relative(netlist)}")
    spefs, origins = {}, {}
    for corner in corners:
        if corner in given:
            spefs[corner], origins[corner] = given[corner], f"SPEF {relative(given[corner])}"
        else:
            spefs[corner], origins[corner] = parasitics(odb, work, corner)

    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = bench_plusargs(design)
    binary = build_bench(netlist, work, args.jobs)
    with ThreadPoolExecutor(max_workers=min(3, args.jobs)) as pool:
        runs = dict(zip(RUNS, pool.map(
            lambda name: bench_run(binary, name, plusargs[name], work, period), RUNS)))
    errors = [result["error"] for result in runs.values() if "error" in result]
    if errors:
        for error in errors:
            print(f"  MISS  {error}")
        fail("a bench run failed", 1)

    jobs = [(corner, name) for corner in corners for name in RUNS]
    with ThreadPoolExecutor(max_workers=min(len(jobs), args.jobs)) as pool:
        results = pool.map(lambda job: power(odb, spefs[job[0]], runs[job[1]]["saif"], job[1], work, job[0]),
                           jobs)
    figures = {corner: {} for corner in corners}
    for (corner, name), result in zip(jobs, results):
        figures[corner][name] = result

    missed = 0
    ratios = {}
    for corner in corners:
        print(f"Power of {relative(odb_named)} at {CORNERS[corner][0]}, simulating "
              f"{relative(args.netlist) if args.netlist else 'the netlist written from it'}")
        print(f"  parasitics: {origins[corner]}")
        for name, (cells, totals, share) in figures[corner].items():
            window = runs[name]
            shown = "unknown" if share is None else f"{100 * share:.1f}%"
            print(f"  {name:9s} window {window['start']:.0f} to {window['end']:.0f} ns, standard cells "
                  f"{1e3 * cells:.3f} mW (macros {1e3 * totals['macro']:.3f} mW), pins annotated {shown}")
            if share is None or share < MIN_ANNOTATED:
                print(f"  MISS  {name}: the SAIF reaches {shown} of the pins, under {100 * MIN_ANNOTATED:.0f}%")
                missed += 1
        full = figures[corner]["workload"][0]
        if full <= 0:
            fail(f"the workload's standard-cell power at {corner} is not positive", 1)
        ratios[corner] = {}
        for name, limit in (("idle", args.idle_limit), ("quarter", args.quarter_limit)):
            ratios[corner][name] = figures[corner][name][0] / full
            ok = ratios[corner][name] <= limit
            missed += not ok
            print(f"  {'pass' if ok else 'MISS'}  {name} {100 * ratios[corner][name]:.1f}% of full load "
                  f"(at most {100 * limit:.0f}%)")
    if args.report:
        split_report(args.report, relative(odb_named),
                     relative(args.netlist) if args.netlist else "the netlist written from it", runs, figures,
                     origins, ratios)
    status = "PASS" if missed == 0 else "FAIL"
    verdict = "; ".join(f"{'' if len(corners) == 1 else corner + ' '}idle {100 * ratios[corner]['idle']:.1f}%, "
                        f"quarter {100 * ratios[corner]['quarter']:.1f}% "
                        f"of {1e3 * figures[corner]['workload'][0]:.2f} mW" for corner in corners)
    routed = all(spefs.values())
    print(f"power_ratios: {status}: {verdict}, {odb_named.name}{'' if routed else ' before routing'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
