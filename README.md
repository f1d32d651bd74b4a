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

Cells of the final layout of release 1.4, coloured by unit over the
SRAMs and pins, with the 38 spare groups framed (`make unit_picture`);
`runs/clock_tree.png` shows its clock tree.

## Status

Release 1.4 (`doc/release.rst`) mends two faults of the ghost cancellation
of release 1.3 and rebuilds the design from synthesis in the frozen outline,
with every pin where release 1.3 has it:

- A seed now takes `CTRL.sector` and `OVERLAP` at edge s+11, with its
  record, and uses those values in every comparison and in its cancel
  decision. Before, a write of `OVERLAP` while running could give one seed a
  mixture of the old and new values.
- A core reset lets a seed whose record has left finish: the lanes and the
  overlap pipeline take a tail reset six edges after the other units, so the
  seed delivers its candidates or takes its cancel decision. Before, the
  reset dropped such seeds, and a muon whose twin the other instance had
  cancelled on that record reached the sorter from neither.

Two new bench runs, `overlap_window` and `reset_drain`, fail on the
release 1.3 RTL and pass on this one (`runs/ghost_cancellation.rst`). The
plan, the interface and the integration notes state the reset's effect on
the pipeline, the edges at which the outputs clear and the ghost
cancellation as built, and the seven places in them that left the
behaviour open are closed.

The release 1.4 run (`runs/release_1_4.rst`) built the block from a clean
clone of commit `45aeaa2` with an empty `build/` (`make gds`, `make -j3
views`), took commit `6609df8`, which adds only the views and the base
digest of the same layout built in a second clone, and ran `make signoff
SIGNOFF_ARGS=--record`: `SIGNOFF PASS tyne_mpa: 30 passed; not applicable: frozen, levels,
faults, record`, and all eight own checks passed. `signoff/pending` is empty.
The tag `release-1.4` marks the release, and the views in `views/` are
its views. The LEF is byte-equal to release 1.3's.

| figure | release 1.3 | release 1.4 | limit |
|---|---|---|---|
| placed cells (sign-off `placement`) | 41,998 | 41,265 | 43,000 |
| placed cells without the spares and their 182 tie cells | 41,170 | 40,437 | 42,000 |
| flops | 5,148 | 5,261 | |
| full-load power (sign-off `power`) | 95.29 mW | 94.58 mW | 100.0 mW |
| clock tree power, full load, typical (`make power`) | 22.16 mW | 21.45 mW | |
| setup, slow corner | +0.019 ns | +0.274 ns | 0 |
| hold, fast corner | +0.073 ns | +0.070 ns | 0 |
| port skew, slow corner | 0.466 ns | 0.451 ns | 0.5 ns |
| register arrival spread, slow, with derate (own check `clock_tree`) | 0.956 ns | 0.825 ns | |
| utilization without / with the unused spares (own check) | 49.5% / 50.0% | 49.5% / 50.0% | 49% to 55% |
| candidate outputs clear after `rst_n` falls | 4th or 5th edge | 10th or 11th edge | |

The trial of the metal-only ECO stage (`eco/trial.eco`,
`signoff/eco_trial.toml`, `runs/eco_trial.rst`) was made on the release 1.3
layout and runs at commit `96a9d18` (tag `release-1.3`), whose base digest
it checks; on this layout's digest `make eco-variant ECO=trial` stops, and
neither the build nor the landing checks run it.

The figures below come from the release 1.4 run (`runs/release_1_4.rst`;
console log from the views' checks on: `runs/release_1_4_console.log`).
The run's figures are in `runs/signoff.csv`; `make power` ran on the
build that made the committed views (equal component digest),
`runs/power_release_1_4.rst`.

| target (specification) | measured | run |
|---|---|---|
| bit-exact against the model | every bench run passes on the RTL, the synthesized and the final netlist (16 runs) | release 1.4 run (`bench`, `gatesim`) |
| one triplet per lane per cycle | 1.0 | release 1.4 run, bench `workload` |
| latency at most 18 cycles | 17 cycles | release 1.4 run, every bench run |
| core clock 7.27 ns, slow corner with 5% OCV, every mode | setup +0.274 ns | release 1.4 run (`slack`) |
| hold, 50 ps uncertainty, fast corner | +0.070 ns | release 1.4 run (`slack`) |
| configuration clock 25 ns, scan shift 40 ns | met in every mode | release 1.4 run (`slack`) |
| port budgets (stations 3.3 ns, candidates 3.6 ns, overlap 4.7 ns, register port 10 ns) | met, from the mean clock arrival | release 1.4 run (`slack`, `sdc`) |
| clocks | port registers within 0.451 / 0.272 / 0.173 ns of the mean `clk` arrival at slow / typical / fast (0.5 ns allowed), 317 of 317; register clock slew at most 96.8 ps at typical (150 ps allowed); every clock-tree pin within the 0.20 ns clock-path limit at every corner and mode (worst 0.151 ns) | release 1.4 run (`clocks`), own check `clock_tree` |
| utilization 52%, rectangle 1.5:1, outline frozen | 49.5% without the unused spares, 50.0% with them; die 1825.92 x 1217.16 um, aspect 1.500 | release 1.4 run (`goals`), own check `utilization` |
| placed cells at most 43,000, at most 42,000 without the spares and their tie cells | 41,265 (sign-off `placement`), 40,437 without the 646 spares and the 182 tie cells that serve only them; 1,029 tie cells in all | release 1.4 run (`goals`), spare-cell report |
| at least 90% of flops behind clock gates | 96.0% of 5,261 (76 unused spare flops set aside) | own check `gated_flops`, release 1.4 run |
| power at full load at most 100.0 mW | sign-off's `power` 94.58 mW; `make power` 94.29 mW at the typical corner (standard cells 67.93, of which clock tree 21.45; SRAMs 26.36), 78.56 mW at the slow corner | release 1.4 run (`power`, `goals`), `make power` on the same layout (`runs/power_release_1_4.rst`) |
| idle power at most 15% of full load | 7.53 mW, 11.1% of full-load standard-cell power (10.8% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| 25% load at most 40% of full load | 24.92 mW, 35.1% (35.2% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| static IR drop 3% per rail | VDD 0.14% (1.63 mV), VSS 0.09% (1.09 mV), fed at 108 points a rail | release 1.4 run (`ir`) |
| grid on Metal5 and TopMetal1, TopMetal2 free | Metal5 straps over the cells and SRAMs; 0 TopMetal2 shapes | release 1.4 run (`grid`), own check `no_topmetal2` |
| scan: nine chains shift | 9 of 9, 5,261 flops, 38 unused spare scan flops outside the chains | own check `scan_shift`, release 1.4 run |
| outputs known after reset | 6 of 6 | own check `four_state`, release 1.4 run |
| mutants, coverage | 27 of 30 all (three survivors, `doc/verification.rst`), 20 of 20 control; lines 99.7%, branches 98.3% | release 1.4 run (`mutants`, `coverage`) |
| DRC, LVS, routing, antennas, parasitics | 0 DRC violations, LVS clean (131,894 instances), 0 router violations, 0 antenna violations, every loaded net extracted | release 1.4 run |
| metal-only ECO on the spares | the stage and its trial are those of release 1.3 (`doc/eco.rst`); the trial runs at `96a9d18` | trial ECO (`runs/eco_trial.rst`) |

Known weaknesses, each with its record:

- From a start state in which the 16 flops of the tail reset's history
  happen to hold the pattern of a running core and a fall, the tail is not
  cleared in the power-up reset, and the candidate outputs may show the
  lanes' start state until the tenth or eleventh edge of that reset
  (`doc/plan.rst`, Clocks, resets and modes). The bench's resets run from
  its random start state passes; the same run on the netlist of the
  sign-off's mutant check showed it at 11 of 20,000 start states
  (`doc/verification.rst`, Mutants). With synchronous resets only, no state
  tells a power-up from a fall after a running core.
- The mutant check has three survivors: the free-slot choice with slot 0
  held live (equivalent), the front end's view of the core reset held
  inactive (only the handshake's cycle count differs), and one term of the
  tail reset's history held at 1, which only a start state can tell apart;
  a search of 20,000 start states found none (`doc/verification.rst`).
- The bench has one instance, so the two-instance cases of a reset and of a
  register write while running are checked on the model alone
  (`model/test_model.py`).
- A core reset's tail asserts six edges after the other units, so the
  candidate outputs clear at the tenth or eleventh edge after `rst_n`
  falls, where release 1.3 cleared them at the fourth or fifth.
- The ECO stage routes one spare tie net again with its tie flipped
  (`flow/eco_reroute.txt`), because the extraction read its first wire as
  open although LVS passed; the cause in the router's wire or the
  extractor was not found, and the list names that net by hand.
- The ECO stage's RSZ-0074 cause in the incremental global route (release
  1.3) was not mended; this build's second round had nothing to repair, so
  it did not recur. Its antenna repairs and DRT-1231 retry were not
  exercised.
- One clock delay buffer drives no load, `delaybuf_6_clk`; it was found by
  reading the final database.
- Most tight launch registers have their `RESET_B` on a shared tie cell that
  already serves 8 pins, so a clone of them on a spare flop would break the
  fanout limit. The spare clock gates and flops carry no dont_touch.
- Port skew at the slow corner is 0.451 ns of the 0.5 ns allowed, on
  `u_lane2.cand_valid`, which the tree clocks early (2.28 ns against the
  mean 2.731 ns).
- `make power` and the pictures ran on the build that made the committed
  views, not in the release run's clone; both builds have the committed
  component digest and the same views. The clock tree table was not made
  for this release.
- Utilization is 49.5% without the unused spares and 50.0% with them, 0.5
  points inside the own check's window of 49% to 55%.


## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan and
  clocking, and the derivation of the outline.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: what the chip must provide around the two instances,
  with the layout figures of the last run (`doc/layout_figures.rst`, generated).
- `doc/release.rst`: the release notes of 1.4, 1.3 and 1.2, with notes on 1.1 and 1.0.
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
(`NUM_CORES`). In the release 1.4 run, from a clean clone, `make gds`
took 41 min 51 s (detailed routing 14, the ECO 10, global routing 8,
placement 4, the clock tree 3), `make -j3 views` 3 min 23 s, and `make
signoff SIGNOFF_ARGS=--record` 21 min 18 s: the sign-off on 8 cores (DRC
17 minutes of it) and the own checks (`runs/release_1_4.rst`). `make
views` runs before the sign-off, whose `rebuilt` check compares the
committed views in `views/` (LEF, Liberty, SDC, the spare-cell report and
the base digest) with those just built, so views that changed must be
committed before the sign-off run. An item that is not met stands in
`signoff/pending`, which is empty at release 1.4. `make tree-table`
tabulates the clock tree by level and cell with its power under `make
power`'s SAIFs (`scripts/clock_tree_table.tcl`).
