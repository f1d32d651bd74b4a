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

Release 1.2 (`doc/release.rst`) is signed off: the release sign-off of the
release 1.2 run printed `SIGNOFF PASS tyne_mpa: 30 passed; not applicable:
frozen, levels, faults, record`, and all eight own checks passed. It met
the two goals that the limits added after release 1.1: full-load power
97.58 mW (at most 100.0) and 41,746 placed cells (at most 42,000). RTL
freeze is declared at commit `f312119` and the outline is fixed: die
1825.92 x 1217.16 um (2,222,437 um2), core 1785.60 x 1179.36 um
(`doc/plan.rst`, RTL freeze). The tag `release-1.2` marks it, and the views
in `views/` are its views.

Release 1.3 is not signed off. It adds 38 groups of spare cells placed
with the base layers (`doc/plan.rst`, Spare cells of release 1.3), a
spare-cell report and a digest of the base layers, and a metal-only ECO
stage with its own sign-off configuration (`doc/eco.rst`). Its limits allow
43,000 placed cells, with at most 42,000 without the spares and their tie
cells. The first full build with spares (`runs/spares_first.rst`, a clean
clone of `8b5884b`) misses both goals, so it is not a release:

| figure | release 1.2 | first build with spares | limit |
|---|---|---|---|
| placed cells | 41,746 | 44,211 | 43,000 |
| placed cells without spares and their tie cells | 41,746 | 43,383 | 42,000 |
| full-load power (sign-off `power`) | 97.58 mW | 102.52 mW | 100.0 mW |
| clock tree power (sign-off) | 24.53 mW | 29.36 mW | |
| balance buffers of the clock tree | 1,543 | 3,133 | |
| setup, slow corner | +0.036 ns | +0.074 ns | 0 |
| hold, fast corner | +0.072 ns | +0.057 ns | 0 |
| port skew, slow corner | 0.344 ns | 0.460 ns | 0.5 ns |

Its sign-off run gave `SIGNOFF FAIL tyne_mpa: 28 passed; failed: rebuilt,
goals, record`, with DRC 0, LVS clean and every timing, clock, power-grid
and function check passed; all eight own checks passed. The spares and
their 182 tie cells are 828 of the 2,465 cells added; the rest is mostly
the clock tree, whose balance step raised every register group to a late
tail that the tree builder's latency balancing had made one level deeper
(`runs/spares_first.rst`, Cause). The four misses stand in
`signoff/pending`.

The ECO stage was tried once on that build (`runs/eco_trial.rst`): a
launch register cloned onto a spare scan flop, with a spare buffer and a
spare inverter pair on two long nets. `frozen` passed with 0 cells added,
moved or resized and 138 nets rerouted, `equiv` and `rtl` proved the clone,
and every own check passed on the variant, scan shift included. Its
sign-off ended `SIGNOFF FAIL eco_trial: 29 passed; failed: goals, record`,
on the base's goals and on a missing `--record` row, both in
`signoff/pending`.

The balance step of the clock tree now shares its buffers between early
sibling groups and hangs its window from the 97th percentile of the
registers, below the late tail (`runs/clock_balance_tail.rst`). On the
first build's placement that took the tree stage from 3,133 balance
buffers to 850. In a scratch clone it routed to 0 violations with 41,740
cells, and its first ECO round reached +0.028 ns setup and +0.068 ns hold
with one clock pin still over the limit; its later rounds, power and
sign-off have not been run.

The release 1.2 figures below come from the release 1.2 run (`runs/release_1_2.rst`):
a clean clone of commit `d2cd6b7` with an empty `build/`, where `make
signoff SIGNOFF_ARGS=--record` built the GDS and the views; its sign-off
was stopped once `rebuilt` had failed on the release 1.1 views still
committed. The new views and the emptied pending list were committed
(`92a4571`) and pulled into the clone, and `make signoff
SIGNOFF_ARGS=--record` ran again there on the same build (console log
`runs/release_1_2_console.log`). The run's figures are in
`runs/signoff.csv`.

Release 1.2 shares the tie cells (one for up to eight pins within 30 um,
820 where release 1.1 placed 5,776) and sizes the clock tree's buffers up
to one level above the leaves to their loads (`doc/plan.rst`, Power and
size goals of release 1.2, and Clock tree; `runs/clock_tree_power.rst`).
The clock tree draws 24.54 mW at full load where release 1.1's drew 43.35.

| target (specification) | measured | run |
|---|---|---|
| bit-exact against the model | every bench run passes on the RTL, the synthesized and the final netlist | release 1.2 run (`bench`, `gatesim`) |
| one triplet per lane per cycle | 1.0 | release 1.2 run, bench `workload` |
| latency at most 18 cycles | 17 cycles | release 1.2 run, every bench run |
| core clock 7.27 ns, slow corner with 5% OCV, every mode | setup +0.036 ns | release 1.2 run (`slack`) |
| hold, 50 ps uncertainty, fast corner | +0.072 ns | release 1.2 run (`slack`) |
| configuration clock 25 ns, scan shift 40 ns | met in every mode | release 1.2 run (`slack`) |
| port budgets (stations 3.3 ns, candidates 3.6 ns, overlap 4.7 ns, register port 10 ns) | met, from the mean clock arrival | release 1.2 run (`slack`, `sdc`) |
| clocks | port registers within 0.344 / 0.204 / 0.108 ns of the mean `clk` arrival at slow / typical / fast (0.5 ns allowed), 317 of 317; register clock slew at most 112.6 ps at typical (150 ps allowed); every clock-tree pin within the 0.20 ns clock-path limit at every corner and mode (worst 0.157 ns) | release 1.2 run (`clocks`), own check `clock_tree` |
| utilization 52%, rectangle 1.5:1, outline frozen | 49.7% final; die 1825.92 x 1217.16 um, aspect 1.500 | release 1.2 run (`goals`), own check `utilization` |
| placed cells at most 42,000 (goal of release 1.2) | 41,746 (sign-off `placement`), 820 of them tie cells | release 1.2 run (`goals`) |
| at least 90% of flops behind clock gates | 96.3% of 5,148 | own check `gated_flops`, release 1.2 run |
| power at full load at most 100.0 mW (goal of release 1.2) | sign-off's `power` 97.58 mW; `make power` 97.29 mW at the typical corner (standard cells 70.93, of which clock tree 24.54; SRAMs 26.36), 80.94 mW at the slow corner | release 1.2 run (`power`, `goals`), `make power` on it (`runs/power_release_1_2.rst`) |
| idle power at most 15% of full load | 7.93 mW, 11.2% of full-load standard-cell power (10.9% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| 25% load at most 40% of full load | 24.76 mW, 34.9% (34.9% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| static IR drop 3% per rail | VDD 0.12% (1.47 mV), VSS 0.09% (1.10 mV), fed at 108 points a rail | release 1.2 run (`ir`) |
| grid on Metal5 and TopMetal1, TopMetal2 free | Metal5 straps over the cells and SRAMs; 0 TopMetal2 shapes | release 1.2 run (`grid`), own check `no_topmetal2` |
| scan: nine chains shift | 9 of 9, 5,148 flops | own check `scan_shift`, release 1.2 run |
| outputs known after reset | 6 of 6 | own check `four_state`, release 1.2 run |
| mutants, coverage | 29 of 30 all (the survivor is equivalent, `doc/verification.rst`), 20 of 20 control; lines 99.7%, branches 98.3% | release 1.2 run (`mutants`, `coverage`) |
| DRC, LVS, routing, antennas | 0 DRC violations, LVS clean (133,033 instances), 0 router violations, 0 antenna violations | release 1.2 run |

Known weaknesses, each with its record:

- Release 1.3 is not signed off, and no build of the present flow has
  reached the GDS: the balance change was routed once in a scratch clone,
  through the ECO's first round (`runs/clock_balance_tail.rst`). Its port skew after routing is not
  known; a port register in the late tail would lie up to 0.40 ns after the
  mean at the tree stage, against 0.5 ns allowed.
- Most tight launch registers have their `RESET_B` on a shared tie cell
  that already serves 8 pins, so a clone of them on a spare flop would break
  the fanout limit; the trial ECO cloned the first register with room
  (`runs/eco_trial.rst`). The ECO stage's antenna repairs (layer change,
  spare diode) were not exercised, since the trial needed none.
- The spare clock gates and flops carry no dont_touch (the tree builder
  refuses a dont_touch register); the spare-cell report fails the build if
  any spare was moved, resized or removed.
- The register arrival spread at the slow corner is 0.641 ns with the 5%
  derate (own check `clock_tree`; 0.697 ns in release 1.1), against the
  0.35 ns aimed at in `doc/plan.rst`, Clock tree.
- Port skew at the slow corner is 0.344 ns (0.226 ns in release 1.1) of the
  0.5 ns allowed. The worst port register, `u_overlap.in_valid_q`, is
  early: its group got no balance buffer, held by the balance step's
  launch-slack rule, which reads slack before the tree stage's timing repair
  (`runs/release_1_2.rst`).
- Insertion at the slow corner rose from 2.639 to 2.900 ns; the tree
  builder's 25 levels were kept, and reducing them was not attempted.
- The ECO's clock buffers stay `sg13g2_buf_8`; they are not sized to their
  loads (`doc/plan.rst`, Clock tree).
- Utilization is 49.7%, 0.7 points inside the own check's window.
- Setup at the slow corner has 36 ps of margin after the ECO, hold at the
  fast corner 72 ps.
- The ECO moves a late register only onto a clock net of the same gate
  with room within 100 um.
- The release sign-off ran in the clone whose first `make signoff` had
  built the GDS and views, not from an empty `build/` (`runs/release_1_2.rst`).

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan and
  clocking, and the derivation of the outline.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: what the chip must provide around the two instances,
  with the layout figures of the last run (`doc/layout_figures.rst`, generated).
- `doc/release.rst`: the release notes of 1.2, with notes on 1.1 and 1.0.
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
(`NUM_CORES`). In the release 1.2 run, from a clean clone and with a
second clone running beside it, `make gds` took 116 minutes (detailed
routing 43, the ECO's two rounds 39, global routing 12, the clock tree 11),
`make views` 16 minutes, and the release `make signoff` (the views'
checks, the sign-off on 6 cores with DRC 43 minutes of it, and the own
checks) 51 minutes (`runs/release_1_2.rst`). `make views` runs before the
sign-off, whose `rebuilt` check compares the committed views in `views/`
with those just built, so views that changed must be committed before the
sign-off run. An item that is not met stands in `signoff/pending`, which
is empty at release 1.2. `make tree-table` tabulates the clock tree by
level and cell with its power under `make power`'s SAIFs
(`scripts/clock_tree_table.tcl`).
