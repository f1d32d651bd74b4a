# Tyne-MPA

Tyne-MPA is the sagitta muon momentum-assignment block of an endcap
trigger ASIC, one instance per trigger sector. Clusters from three chamber
stations become space points, a triplet former pairs each station-2 seed
with station-1 and station-3 points of the same bunch crossing, and three
sagitta lanes each turn one triplet a cycle into a pT code read from an
SRAM. The two instances on the chip exchange one record a cycle so that a
muon seen by both sectors reaches the sorter once. The block is hardened
flat in IHP SG13G2 at 137.5 MHz, with six SRAM macros.

![routed tyne_mpa](runs/routed.png)

## Status

Not signed off. The RTL, model, bench, constraints and the whole flow are in
place at full size, and the design is routed with no router or antenna
violations. The ECO on the routed database and the GDS have run once
(`eco-2`, 11 nets still over the flow's 1.0 ns slew limit), but a whole
`signoff run` has not been made, and RTL freeze has not been declared, so
the outline can still change. Figures come from commit `8cadca1` and the runs
named in `runs/README.rst`.

| target (specification) | measured | run |
|---|---|---|
| one triplet per lane per cycle | 1.0 | bench `workload` under `signoff --only bench` |
| latency at most 18 cycles | 17 cycles | every bench run |
| bit-exact against the model | 10 of 10 runs pass, also on the synthesized and placed netlists | `signoff --only bench,gatesim` |
| core clock 7.27 ns, slow corner with OCV | 0.000 ns placed (ideal clocks), +0.012 ns after the tree, -0.596 ns at global route, -1.377 ns routed and extracted (6 endpoints), -0.000 ns after the ECO (re-routed nets estimated) | `place-8`, `cts-3`, `grt-3`, `route-2`, `eco-2` |
| hold 50 ps uncertainty, fast corner | met after the tree; -0.010 ns routed (2 endpoints); +0.045 ns after the ECO | `cts-3`, `route-2`, `eco-2` |
| utilization 52% at 1.5:1 | 52% after the tree, die 1825.92 x 1217.16 um | `cts-3`, own check `utilization` |
| at least 90% of flops behind clock gates | 96.3% of 5,148 | own check `gated_flops` |
| idle power at most 15% of full load | 11.1% (estimate, placement wires) | own check `power_ratios`, tree database |
| 25% load at most 40% of full load | 34.2% (estimate, placement wires) | own check `power_ratios`, tree database |
| static IR drop 3% per rail | 1.35% estimate on an earlier outline | `runs/pdn_metal5.rst` |
| scan: nine chains shift | 9 of 9 | own check `scan_shift` |
| mutants, coverage | pass on four mutant draws; 99.7% of lines, 98.3% of branches | `signoff --only mutants,coverage` |
| routing | 0 overflow, 0 router violations, 0 antenna violations | `grt-3`, `route-2` |
| DRC, LVS, sign-off timing, power and drop | not run yet | |

The power figures use placement estimates of the wires, so they are
estimates until the routed run. The sign-off checks that have run
(`lock`, `design`, `bench`, `coverage`, `mutants`, `gatesim`, `equiv`,
`size`, `structure`, `crossings`, and the early `sdc`, `constrained` and
`exceptions`) pass.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan and
  clocking, and the derivation of the outline.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: what the chip must provide around the two instances.
- `doc/design_review.rst`: the review findings and their tests.
- `doc/verification.rst`: the bench runs and the mutant results.
- `runs/README.rst`: the table of flow runs and their records.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and Python 3 with
pytest. `.ci/run` checks for them and installs pytest if it is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): model tests, bench, mutants and coverage, flow through placement, early sign-off |
| `make model-test` | the model's own tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow, each stage from the previous saved database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the rest of the flow |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | the GDS from scratch, the whole sign-off run and the own checks |

`build/` holds every generated file. Runs use 8 threads by default
(`NUM_CORES`).
