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

Cells of the final layout of the release 1.3 run, coloured by unit over the
SRAMs and pins, with the 38 spare groups framed (`make unit_picture`);
`runs/clock_tree.png` shows its clock tree.

## Status

Release 1.3 (`doc/release.rst`) is signed off: the release sign-off of the
release 1.3 run printed `SIGNOFF PASS tyne_mpa: 30 passed; not applicable:
frozen, levels, faults, record`, all eight own checks passed, and
`signoff/pending` is empty. It keeps the RTL, the testbench and the outline of
release 1.2 (RTL freeze at commit `f312119`; die 1825.92 x 1217.16 um,
2,222,437 um2; core 1785.60 x 1179.36 um, `doc/plan.rst`, RTL freeze) and
adds 38 groups of spare cells placed with the base layers (`doc/plan.rst`,
Spare cells of release 1.3), a spare-cell report and a digest of the base
layers under `views/`, and a metal-only ECO stage with its own sign-off
configuration (`doc/eco.rst`). The tag `release-1.3` marks it, and the
views in `views/` are its views.

| figure | release 1.2 | release 1.3 | limit |
|---|---|---|---|
| placed cells (sign-off `placement`) | 41,746 | 41,998 | 43,000 |
| placed cells without the spares and their 182 tie cells | 41,746 | 41,170 | 42,000 |
| spare cells | none | 646 in 38 groups, 10,480 um2 | |
| full-load power (sign-off `power`) | 97.58 mW | 95.29 mW | 100.0 mW |
| clock tree power, full load, typical (`make power`) | 24.54 mW | 22.16 mW | |
| setup, slow corner | +0.036 ns | +0.019 ns | 0 |
| hold, fast corner | +0.072 ns | +0.073 ns | 0 |
| port skew, slow corner | 0.344 ns | 0.466 ns | 0.5 ns |
| register arrival spread, slow, with derate (own check `clock_tree`) | 0.641 ns | 0.956 ns | |
| utilization without / with the unused spares (own check) | 49.7% | 49.5% / 50.0% | 49% to 55% |

The release 1.3 run started from a clean clone of `3252a7e` (the commit
whose views, spare-cell report and base digest it had to rebuild) with an
empty `build/`, and ran `make signoff SIGNOFF_ARGS=--record` once, to the
end, in 2 h 14 min. Its ECO stage's third round stopped with RSZ-0074; the
stage now keeps the best earlier round in that case (round 2 here), which
the flow records (`runs/release_1_3.rst`).

The trial of the ECO stage (`runs/eco_trial.rst`) cloned a launch
register onto a spare scan flop and put a spare buffer and a spare
inverter pair on two long nets of the release 1.3 layout. Its own sign-off ended `SIGNOFF PASS eco_trial: 30 passed`, with `frozen`
keeping base layers, placement, ports, pins, pin order and outline (0 cells
added, moved, resized or removed; 124 nets rerouted), `equiv` and `rtl`
proving the clone, and slack +0.0194 / +0.0732 ns against the base's
+0.0193 / +0.0732 ns. All eight own checks passed on the variant, scan
shift included, and its figures are in `runs/signoff.csv`.

The figures below come from the release 1.3 run (`runs/release_1_3.rst`):
a clean clone of commit `3252a7e` with an empty `build/`, where `make
signoff SIGNOFF_ARGS=--record` built the GDS and the views and ran the
sign-off and the own checks (console log from the views' checks on:
`runs/release_1_3_console.log`). The run's figures are in
`runs/signoff.csv`; `make power` ran on a build of the same layout (equal
component digest), `runs/power_release_1_3.rst`.

| target (specification) | measured | run |
|---|---|---|
| bit-exact against the model | every bench run passes on the RTL, the synthesized and the final netlist | release 1.3 run (`bench`, `gatesim`) |
| one triplet per lane per cycle | 1.0 | release 1.3 run, bench `workload` |
| latency at most 18 cycles | 17 cycles | release 1.3 run, every bench run |
| core clock 7.27 ns, slow corner with 5% OCV, every mode | setup +0.019 ns | release 1.3 run (`slack`) |
| hold, 50 ps uncertainty, fast corner | +0.073 ns | release 1.3 run (`slack`) |
| configuration clock 25 ns, scan shift 40 ns | met in every mode | release 1.3 run (`slack`) |
| port budgets (stations 3.3 ns, candidates 3.6 ns, overlap 4.7 ns, register port 10 ns) | met, from the mean clock arrival | release 1.3 run (`slack`, `sdc`) |
| clocks | port registers within 0.466 / 0.286 / 0.179 ns of the mean `clk` arrival at slow / typical / fast (0.5 ns allowed), 317 of 317; register clock slew at most 86.2 ps at typical (150 ps allowed); every clock-tree pin within the 0.20 ns clock-path limit at every corner and mode (worst 0.158 ns) | release 1.3 run (`clocks`), own check `clock_tree` |
| utilization 52%, rectangle 1.5:1, outline frozen | 49.5% without the unused spares, 50.0% with them; die 1825.92 x 1217.16 um, aspect 1.500 | release 1.3 run (`goals`), own check `utilization` |
| placed cells at most 43,000, at most 42,000 without the spares and their tie cells (goal of release 1.3) | 41,998 (sign-off `placement`), 41,170 without the 646 spares and the 182 tie cells that serve only them; 1,005 tie cells in all | release 1.3 run (`goals`), spare-cell report |
| at least 90% of flops behind clock gates | 96.3% of 5,148 (76 unused spare flops set aside) | own check `gated_flops`, release 1.3 run |
| power at full load at most 100.0 mW (goal of release 1.2) | sign-off's `power` 95.29 mW; `make power` 95.00 mW at the typical corner (standard cells 68.64, of which clock tree 22.16; SRAMs 26.36), 79.13 mW at the slow corner | release 1.3 run (`power`, `goals`), `make power` on the same layout (`runs/power_release_1_3.rst`) |
| idle power at most 15% of full load | 7.78 mW, 11.3% of full-load standard-cell power (11.1% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| 25% load at most 40% of full load | 25.17 mW, 35.1% (35.2% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| static IR drop 3% per rail | VDD 0.13% (1.59 mV), VSS 0.07% (0.90 mV), fed at 108 points a rail | release 1.3 run (`ir`) |
| grid on Metal5 and TopMetal1, TopMetal2 free | Metal5 straps over the cells and SRAMs; 0 TopMetal2 shapes | release 1.3 run (`grid`), own check `no_topmetal2` |
| scan: nine chains shift | 9 of 9, 5,148 flops, 38 unused spare scan flops outside the chains | own check `scan_shift`, release 1.3 run |
| outputs known after reset | 6 of 6 | own check `four_state`, release 1.3 run |
| mutants, coverage | 29 of 30 all (the survivor is equivalent, `doc/verification.rst`), 20 of 20 control; lines 99.7%, branches 98.3% | release 1.3 run (`mutants`, `coverage`) |
| DRC, LVS, routing, antennas | 0 DRC violations, LVS clean (132,877 instances), 0 router violations, 0 antenna violations | release 1.3 run |
| metal-only ECO on the spares | trial: `SIGNOFF PASS eco_trial`, `frozen` 0 cells added, moved or resized, 124 nets rerouted; every own check passes on the variant | trial ECO (`runs/eco_trial.rst`) |

Known weaknesses, each with its record:

- Port skew at the slow corner is 0.466 ns of the 0.5 ns allowed (release
  1.2: 0.344 ns). The worst port register, `u_lane2.g_seed_stage[13].stage_q[6]`,
  is late: 3.397 ns at sign-off, where the tree stage's 97th percentile of
  the registers' arrivals, from which the balance window hangs, was 3.303 ns
  (`runs/clock_balance_tail.rst`). The ECO's first
  round listed 122 registers on port paths 0.45 to 0.61 ns after the mean at
  its own estimate with no clock net of their gate within 100 um, and moved
  none of them (`runs/release_1_3.rst`).
- Setup at the slow corner has 19 ps of margin (release 1.2: 36 ps), hold at
  the fast corner 73 ps. The second ECO round spent 9 ps of setup on the
  clock buffer that cleared the last clock pin over 0.20 ns.
- The register arrival spread at the slow corner is 0.956 ns with the 5%
  derate (own check `clock_tree` on the sign-off SPEF; release 1.2 0.641 ns), against the
  0.35 ns aimed at in `doc/plan.rst`, Clock tree.
- The ECO stage's third round stopped in `repair_timing` with RSZ-0074 on a
  net whose global route reached 1 of its 4 pins after the second round's
  incremental routing. The stage now ends its rounds there and keeps the best
  earlier database; the cause in the incremental route was not mended.
- Three clock buffers drive no load: `clkbuf_2_2_0_clk_regs`, whose only
  pin the tree step's stack feed moved, and `clock_slew_2_110494` and
  `clock_slew_2_910502`, whose registers the ECO moved to other clock nets.
  They were found by reading the final DEF and draw clock power for nothing.
- Most tight launch registers have their `RESET_B` on a shared tie cell that
  already serves 8 pins, so a clone of them on a spare flop would break the
  fanout limit; the change file has no command for a tie of its own. The ECO
  stage's antenna repairs (layer change, spare diode) and its DRT-1231 retry
  were not exercised, since the trial needed none (`runs/eco_trial.rst`).
- The spare clock gates and flops carry no dont_touch (the tree builder
  refuses a dont_touch register); the spare-cell report fails the views if
  any spare was moved, resized or removed.
- Utilization is 49.5% without the unused spares and 50.0% with them, 0.5
  points inside the own check's window of 49% to 55%.
- Insertion at the slow corner is 2.93 ns; the tree builder's levels were
  kept, and reducing them was not attempted. The ECO's clock buffers stay
  `sg13g2_buf_8`.
- The ECO moves a late register only onto a clock net of the same gate with
  room within 100 um.
- `make power`, the clock tree table (`runs/clock_tree_release_1_3.txt`) and
  the ECO trial ran on the build that made the committed views (a clean clone
  of `7547249` whose ECO stage was finished by hand with the selection that
  `37adb26` then scripted), not in the release run's clone; both builds have
  the committed component digest and the same views.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan and
  clocking, and the derivation of the outline.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: what the chip must provide around the two instances,
  with the layout figures of the last run (`doc/layout_figures.rst`, generated).
- `doc/release.rst`: the release notes of 1.3 and 1.2, with notes on 1.1 and 1.0.
- `doc/eco.rst`: how to write, run and sign off a metal-only change on the spare cells.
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
| `make tree-table` | the clock tree by level and cell type with its power under `make power`'s SAIFs (`TREE_ODB`, `TREE_SPEF`, `TREE_ACTIVITY`, `TREE_SAIF_DIR` name the inputs) |
| `make unit_picture`, `make clock_picture` | `runs/units.png` and `runs/clock_tree.png` from the final DEF |
| `make layout_figures LAYOUT_RUN=LABEL` | `doc/layout_figures.rst`, the layout figures of the integration notes, from the sign-off report, the own checks and the committed views |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | the GDS from scratch, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` keeps the figures in `runs/signoff.csv`) |
| `make spare-report` | `build/views/tyne_mpa_spares.txt`, every spare cell of the final database with its group and place, checked against the insertion record (`make views` also writes it and the base digest) |
| `make eco-variant ECO=NAME`, `make eco-signoff ECO=NAME` | a metal-only change `eco/NAME.eco` on the spare cells of the released layout, as the flow variant `eco_NAME` with its views, and its sign-off with `signoff/eco_NAME.toml` and the own checks (`doc/eco.rst`); `make eco-paths` lists candidates |

`build/` holds every generated file. Runs use 8 threads by default
(`NUM_CORES`). In the release 1.3 run, from a clean clone, `make signoff
SIGNOFF_ARGS=--record` took 2 h 14 min: `make gds` 80 minutes (detailed
routing 30, the ECO 20, global routing 15, the clock tree 7, placement 6),
`make views` 15 minutes, the sign-off on 8 cores 30 minutes (DRC nearly
all of it) and the own checks 9 minutes (`runs/release_1_3.rst`). `make
views` runs before the sign-off, whose `rebuilt` check compares the
committed views in `views/` (LEF, Liberty, SDC, the spare-cell report and
the base digest) with those just built, so views that changed must be
committed before the sign-off run. An item that is not met stands in
`signoff/pending`, which is empty at release 1.3. `make tree-table`
tabulates the clock tree by level and cell with its power under `make
power`'s SAIFs (`scripts/clock_tree_table.tcl`).
