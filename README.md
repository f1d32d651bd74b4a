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
complete at full size. The design has not been routed or signed off yet.
RTL freeze has not been declared, so the outline below can still change.
Figures come from commit `f312119` unless a row says otherwise.

| target (specification) | measured | run |
|---|---|---|
| one triplet per lane per cycle | 1.0 | bench `workload`, `signoff --only bench` |
| latency at most 18 cycles | 17 cycles | bench, every run |
| bit-exact against the model | 10 of 10 runs pass | `signoff --only bench` |
| core clock 7.27 ns, slow corner with OCV | placed, ideal clocks: -0.86 ns after buffering, -0.03 ns after setup repair | lead placement trial, `runs/README.rst` |
| utilization 52%, 1.5:1 | 51.9% estimated, die 1825.92 x 1217.16 um | `make place`, size log |
| at least 90% of flops gated | 96% (Yosys count of the RTL) | first synthesis |
| mutants, coverage | pass (3 mutant draws) | `signoff --only mutants,coverage` |
| static IR drop 3% per rail | 1.35% estimate on an earlier outline | `runs/pdn_metal5.rst` |
| power at idle at most 15%, at 25% load at most 40% of full load | not measured | |
| sign-off (DRC, LVS, timing with parasitics, power) | not run | |

Open items stand in `signoff/pending` and `tb/pending` where the sign-off
command reports them.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan and
  clocking, and the derivation of the outline.
- `doc/interface.rst`: ports, registers and ordering rules.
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
| `make ci` | the landing checks (the test command): model tests, bench and mutants, flow through placement, early sign-off |
| `make model-test` | the model's own tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow, each stage from the previous saved database |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every generated file. Runs use 8 threads by default
(`NUM_CORES`).
