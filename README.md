# Tyne-MPA

Tyne-MPA is the sagitta muon momentum-assignment block of an endcap
trigger ASIC, one instance per trigger sector. Clusters from three chamber
stations become space points, a triplet former pairs each station-2 seed
with station-1 and station-3 points of the same bunch crossing, and three
sagitta lanes each turn one triplet a cycle into a pT code read from an
SRAM. The two instances on the chip exchange one record a cycle so that a
muon seen by both sectors reaches the sorter once. The block is hardened
flat in IHP SG13G2 at 137.5 MHz, with six SRAM macros.

![placed tyne_mpa](runs/placed.png)

## Status

The RTL, model, bench, constraints and the flow through placement are
complete at full size, and the flow runs on through the clock tree, global
and detailed routing to the GDS. The design has not been signed off: no
whole `signoff run` has been made on a routed database yet, and RTL freeze
has not been declared, so the outline below can still change. Figures come
from commit `432ae0c` and the runs named in `runs/README.rst`.

| target (specification) | measured | run |
|---|---|---|
| one triplet per lane per cycle | 1.0 | bench `workload` under `signoff --only bench` |
| latency at most 18 cycles | 17 cycles | every bench run |
| bit-exact against the model | 10 of 10 runs pass, also on the synthesized and placed netlists | `signoff --only bench,gatesim` |
| core clock 7.27 ns, slow corner with OCV | -0.01 ns placed (ideal clocks); -0.11 ns after the tree; -0.76 ns at global route | `place-7`, `cts-2`, `grt-2` |
| hold 50 ps, fast corner | met after the tree and at global route | `cts-2`, `grt-2` |
| utilization 52% at 1.5:1 | 51.7% after the tree, die 1825.92 x 1217.16 um | own check `utilization` |
| at least 90% of flops behind clock gates | 96.3% of 5,148 | own check `gated_flops` |
| idle power at most 15% of full load | 11.1% (estimate, no extraction) | own check `power_ratios` on the tree database |
| 25% load at most 40% of full load | 34.2% (estimate, no extraction) | own check `power_ratios` on the tree database |
| static IR drop 3% per rail | 1.35% estimate on an earlier outline | `runs/pdn_metal5.rst` |
| scan: nine chains shift | 9 of 9 | own check `scan_shift` |
| mutants, coverage | pass on three mutant draws; 99.7% of lines, 98.3% of branches | `signoff --only mutants,coverage` |
| DRC, LVS, timing on extracted parasitics | not run yet | |

The power figures use placement estimates of the wires, not extracted
parasitics, so they are estimates until the routed run.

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
