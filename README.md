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

Not signed off. RTL freeze is declared at commit `f312119` and the outline
is fixed: die 1825.92 x 1217.16 um (2,222,437 um2), core 1785.60 x 1179.36 um
(`doc/plan.rst`, RTL freeze). The whole sign-off run `full-2`
(`make signoff SIGNOFF_ARGS=--record`) on the GDS that the flow of commit
`8163f02` rebuilt from a clean build gave

    SIGNOFF FAIL tyne_mpa (not signed off): 27 passed; failed: slack, clocks

DRC (0 violations), LVS, routing, antennas, drop, power, every timing mode
but the two items below, and every function and logic check pass. The two
misses stand in `signoff/pending`:

- hold at the fast corner: -0.109 ns on 2 of 10,911 endpoints, left by the
  ECO's rerouting (`runs/eco_second.rst`);
- port skew: port registers behind the gated `u_regs.read_clk` tree are
  clocked up to 0.99 ns after the mean arrival at the slow corner, against
  0.5 ns.

`make views` ran on the same database; each corner's Liberty comes from a
session of its own (clock to `cand_valid[0]` 3.75 ns slow, 1.64 ns fast).
Every own check passes. Figures below come from `full-2` and the own checks
on the same database (`runs/signoff_second.rst`). The flow's clock tree
still routes some leaf and trunk nets round lane 2's SRAM: the ECO buffers
the register pins behind them, but one tree buffer input reads 0.864 ns of
slew at the slow corner (own check `clock_tree`).

| target (specification) | measured | run |
|---|---|---|
| one triplet per lane per cycle | 1.0 | `full-2`, bench `workload` |
| latency at most 18 cycles | 17 cycles | `full-2`, every bench run |
| bit-exact against the model | every bench run passes on the RTL, the synthesized and the final netlist | `full-2` (`bench`, `gatesim`) |
| core clock 7.27 ns, slow corner with OCV, every mode | setup +0.110 ns (func and capture), +6.20 ns (shift) | `full-2` (`slack`) |
| hold, 50 ps uncertainty | +0.130 ns slow, +0.035 ns typical, **-0.109 ns fast (2 endpoints, pending)** | `full-2` (`slack`) |
| clocks | register clock slew at most 95 ps typical; **port skew 0.99 ns (pending)**; insertion 2.95 ns slow | `full-2` (`clocks`), own check `clock_tree` |
| utilization 52% at 1.5:1 | 53.0% final, die 1825.92 x 1217.16 um | `full-2`, own check `utilization` |
| at least 90% of flops behind clock gates | 96.3% of 5,148 | own check `gated_flops` |
| power at full load | 114.0 mW (typical corner, bench workload) | `full-2` (`power`) |
| idle power at most 15% of full load | 11.9% of 87.29 mW standard-cell power | own check `power_ratios`, sign-off SPEF |
| 25% load at most 40% of full load | 34.7% | own check `power_ratios`, sign-off SPEF |
| static IR drop 3% per rail | 0.20% (2.4 mV), fed at 108 points a rail | `full-2` (`ir`) |
| scan: nine chains shift | 9 of 9, 5,148 flops | own check `scan_shift` |
| outputs known after reset | 6 of 6 | own check `four_state` |
| no TopMetal2 | 0 shapes | own check `no_topmetal2` |
| mutants, coverage | 29 of 30 all, 20 of 20 control; 99.7% of lines, 98.3% of branches | `full-2` (`mutants`, `coverage`) |
| DRC, LVS, routing, antennas | 0 DRC violations, LVS clean, 0 router violations, 0 antenna violations | `full-2` |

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
| `make views` | hand-off views in `build/views`: Liberty at each corner (a session each), LEF, netlist, SPEF by corner, GDS and SDC |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | the GDS from scratch, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` keeps the figures in `runs/signoff.csv`) |

`build/` holds every generated file. Runs use 8 threads by default
(`NUM_CORES`). From a clean build, `make signoff` takes about three hours:
107 minutes to the GDS, 50 minutes of sign-off on 12 cores
(`SIGNOFF_CORES`, 48 minutes of it DRC) and about 15 minutes of own checks.
Items that are not met yet stand in `signoff/pending`.
