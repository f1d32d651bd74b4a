# Tyne-MPA

Tyne-MPA is the sagitta muon momentum-assignment block of an endcap
trigger ASIC, one instance per trigger sector. Clusters from three chamber
stations become space points, a triplet former pairs each station-2 seed
with station-1 and station-3 points of the same bunch crossing, and three
sagitta lanes each turn one triplet a cycle into a pT code read from an
SRAM. The two instances on the chip exchange one record a cycle so that a
muon seen by both sectors reaches the sorter once. The block is hardened
flat in IHP SG13G2 at 137.5 MHz, with six SRAM macros.

![tyne_mpa cells by unit](runs/units.png)

Cells of the final layout of the release 1.2 run, coloured by unit over the
SRAMs and pins (`make unit_picture`); `runs/clock_tree.png` shows its clock
tree.

## Status

Release 1.2 is under way: the flow of commit `d2cd6b7` shares the tie
cells and sizes the clock tree's buffers to their loads (`doc/plan.rst`,
Power and size goals of release 1.2). Its run from a clean clone measured
97.584 mW (goal at most 100.0) and 41,746 placed cells (goal at most
42,000) in a short sign-off run; `make power` gives 97.29 mW at full load
(`runs/power_release_1_2.rst`, `runs/clock_tree_power.rst`). Its whole
sign-off run is not yet recorded here. Until it is, the figures below are
those of release 1.1.

Release 1.1 (`doc/release.rst`) is signed off: the whole sign-off run of
the release 1.1 run ended with the verdict PASS, `signoff/pending` is
empty, and all eight own checks pass. RTL freeze is declared at commit
`f312119` and the outline is fixed: die 1825.92 x 1217.16 um
(2,222,437 um2), core 1785.60 x 1179.36 um (`doc/plan.rst`, RTL freeze).
The figures below come from the release 1.1 run (`runs/release_1_1.rst`):
a clean clone of commit `a544c2a` with an empty `build/`, `make gds`,
`make views`, then, after the views and the emptied pending list had been
committed (`9567821`) and pulled into the clone, `signoff run
signoff/tyne_mpa.toml -j 8 --record` and `make own-checks`, the two
commands of `make signoff`'s recipe. Its `report.json` gives the verdict
PASS: every check passed, and `frozen`, `levels`, `faults` and `record`
had nothing to judge (N/A). `lock` compared the locked limits and passed.
The run's figures are in `runs/signoff.csv`.

Closure (the clock tree, hold, slew and long nets, the grid, the flow
constraints, test quality) is closed. Release 1.0 (`runs/release_1_0.rst`)
had missed port skew on one register whose clock the tree step took round
the lane SRAM stack; the tree step now feeds such registers from their own
side (`doc/plan.rst`, Clock tree; `runs/clock_tree_rebuilt.rst`). The
hand-off views, the power reports and the integration notes are done.

| target (specification) | measured | run |
|---|---|---|
| bit-exact against the model | every bench run passes on the RTL, the synthesized and the final netlist | release 1.1 run (`bench`, `gatesim`) |
| one triplet per lane per cycle | 1.0 | release 1.1 run, bench `workload` |
| latency at most 18 cycles | 17 cycles | release 1.1 run, every bench run |
| core clock 7.27 ns, slow corner with 5% OCV, every mode | setup +0.025 ns | release 1.1 run (`slack`) |
| hold, 50 ps uncertainty, fast corner | +0.077 ns | release 1.1 run (`slack`) |
| configuration clock 25 ns, scan shift 40 ns | met in every mode | release 1.1 run (`slack`) |
| port budgets (stations 3.3 ns, candidates 3.6 ns, overlap 4.7 ns, register port 10 ns) | met, from the mean clock arrival | release 1.1 run (`slack`, `sdc`) |
| clocks | port registers within 0.226 / 0.144 / 0.096 ns of the mean `clk` arrival at slow / typical / fast (0.5 ns allowed), 317 of 317; register clock slew at most 87.5 ps at typical (150 ps allowed); every clock-tree pin within the 0.20 ns clock-path limit at every corner and mode (worst 0.150 ns) | release 1.1 run (`clocks`), own check `clock_tree` |
| utilization 52%, rectangle 1.5:1, outline frozen | 53.5% final; die 1825.92 x 1217.16 um, aspect 1.500 | release 1.1 run (`goals`), own check `utilization` |
| about 32,000 placed cells | 36,575 logic cells (flops, gates, inverters, clock gates); 44,843 with repair buffers and the clock tree; 45,661 placed cells with antenna diodes and SRAMs, fill left out (sign-off's `placement` counts 45,655) | release 1.1 run final report (`6_report.json`) |
| at least 90% of flops behind clock gates | 96.3% of 5,148 | own check `gated_flops`, release 1.1 run |
| power at full load | 116.37 mW at the typical corner (standard cells 90.02, of which clock tree 43.35; SRAMs 26.36), 95.93 mW at the slow corner; sign-off's `power` 116.67 mW | `make power` on the release 1.1 run (`runs/power_release_1_1.rst`), release 1.1 run (`power`) |
| idle power at most 15% of full load | 10.93 mW, 12.1% of full-load standard-cell power (11.9% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| 25% load at most 40% of full load | 31.40 mW, 34.9% (34.9% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| static IR drop 3% per rail | VDD 0.16% (1.87 mV), VSS 0.12% (1.48 mV), fed at 108 points a rail | release 1.1 run (`ir`) |
| grid on Metal5 and TopMetal1, TopMetal2 free | Metal5 straps over the cells and SRAMs; 0 TopMetal2 shapes | release 1.1 run (`grid`), own check `no_topmetal2` |
| scan: nine chains shift | 9 of 9, 5,148 flops | own check `scan_shift`, release 1.1 run |
| outputs known after reset | 6 of 6 | own check `four_state`, release 1.1 run |
| mutants, coverage | 29 of 30 all (the survivor is equivalent, `doc/verification.rst`), 20 of 20 control; lines 99.7%, branches 98.3% | release 1.1 run (`mutants`, `coverage`) |
| DRC, LVS, routing, antennas | 0 DRC violations, LVS clean, 0 router violations, 0 antenna violations | release 1.1 run |

Known weaknesses, each with its record:

- The register arrival spread at the slow corner is 0.697 ns with the 5%
  derate (own check `clock_tree`), against the 0.35 ns aimed at in
  `doc/plan.rst`, Clock tree. The latest register,
  `u_former.pair_valid_q9[9]`, is one that the ECO could not move
  (`runs/release_1_1.rst`).
- The ECO moves a late register only onto a clock net of the same gate
  with room within 100 um.
- Setup at the slow corner has 25 ps of margin after the ECO.
- The recorded sign-off run was started through `make -n signoff`, whose
  recipe make ran because it calls `$(MAKE)`: the sign-off itself ran in
  full, and the own checks, which `-n` only listed, were run after it with
  `make own-checks` on the same build (`runs/release_1_1.rst`).

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan and
  clocking, and the derivation of the outline.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: what the chip must provide around the two instances,
  with the layout figures of the last run (`doc/layout_figures.rst`, generated).
- `doc/release.rst`: the release notes of 1.1, with a note on 1.0.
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
| `make views` | hand-off views in `build/views` and their checks: Liberty at each corner (a session each), LEF, netlists for simulation and for LVS, SPEF by corner, GDS and a stand-alone SDC for each mode |
| `make power` | power at idle, 25% and full load at the typical and slow corners, split into standard cells, clock tree and SRAMs |
| `make unit_picture`, `make clock_picture` | `runs/units.png` and `runs/clock_tree.png` from the final DEF |
| `make layout_figures LAYOUT_RUN=LABEL` | `doc/layout_figures.rst`, the layout figures of the integration notes, from the sign-off report, the own checks and the committed views |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | the GDS from scratch, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` keeps the figures in `runs/signoff.csv`) |

`build/` holds every generated file. Runs use 8 threads by default
(`NUM_CORES`). In the release 1.1 run, from a clean clone, `make gds`
took 138 minutes (detailed routing 53, the ECO's two rounds 48, global
routing 20), `make views` 18 minutes, the sign-off run 52 minutes on 8
cores (DRC nearly all of it) and the own checks 10 minutes
(`runs/release_1_1.rst`). `make views` runs before
the sign-off, whose `rebuilt` check compares the committed views in
`views/` with those just built, so views that changed must be committed
before the sign-off run. An item that is not met stands in
`signoff/pending`, which is empty at release 1.1.
