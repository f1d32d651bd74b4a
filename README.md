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

Cells of the final layout of the release run, coloured by unit over the
SRAMs and pins (`make unit_picture`); `runs/clock_tree.png` shows its clock
tree.

## Status

Release 1.0 (`doc/release.rst`) is not signed off: sign-off is OPEN on one
register's port skew, which stands in `signoff/pending`. RTL freeze is
declared at commit `f312119` and the outline is fixed: die 1825.92 x
1217.16 um (2,222,437 um2), core 1785.60 x 1179.36 um (`doc/plan.rst`,
RTL freeze). The figures below come from the release run (`runs/release_1_0.rst`):
a clean clone of commit `9e6d422` with an empty `build/`, `make gds`,
`make views`, then `make signoff SIGNOFF_ARGS=--record` after the views and
the pending list had been committed (`68d7967`). It gave

    SIGNOFF OPEN tyne_mpa (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, levels, faults, record

- `clocks` is open on `u_lane2.cand_valid`, a port register clocked
  1.188 ns after the mean register arrival at the slow corner and 0.730 ns
  at the typical corner, against 0.5 ns; the other 316 port registers are
  within it. Its ungated clock net was fed from above the lane SRAM stack,
  and the buffer that the tree step now puts beside the stack's west end
  takes its clock round the stack (`runs/release_1_0.rst`).
- Everything else passes, hold included (+0.081 ns at the fast corner).
  All eight own checks pass, the clock-path slew limit included (worst
  0.176 ns).
- `lock` had nothing to compare in the clone, which has no copy of the
  locked limits beside it. `signoff lock` in the working checkout passed
  (0 of 1 locked files missing or changed), and `make function`, part of
  `make ci`, includes the `lock` check.

Closure (the clock tree, hold, slew and long nets, the grid, the flow
constraints, test quality) is closed but for that one port register. Its
miss comes from this run's change to the clock tree: `full-3` passed port
skew (worst 0.223 ns) and missed hold and the clock-path slew limit. The hand-off views, the power reports and
the integration notes are done, and release 1.0 is recorded in
`doc/release.rst`.

| target (specification) | measured | run |
|---|---|---|
| bit-exact against the model | every bench run passes on the RTL, the synthesized and the final netlist | release run (`bench`, `gatesim`) |
| one triplet per lane per cycle | 1.0 | release run, bench `workload` |
| latency at most 18 cycles | 17 cycles | release run, every bench run |
| core clock 7.27 ns, slow corner with 5% OCV, every mode | setup +0.016 ns | release run (`slack`) |
| hold, 50 ps uncertainty, fast corner | +0.081 ns | release run (`slack`) |
| configuration clock 25 ns, scan shift 40 ns | met in every mode | release run (`slack`) |
| port budgets (stations 3.3 ns, candidates 3.6 ns, overlap 4.7 ns, register port 10 ns) | met, from the mean clock arrival | release run (`slack`, `sdc`) |
| clocks | **port skew: `u_lane2.cand_valid` 1.188 ns after the mean at slow and 0.730 ns at typical, against 0.5 ns (pending)**, 0.498 ns at fast; the other 316 port registers within 0.5 ns at every corner; register clock slew at most 118.6 ps at typical (150 ps allowed); every clock-tree pin within the 0.20 ns clock-path limit at every corner and mode (worst 0.176 ns) | release run (`clocks`), own check `clock_tree` |
| utilization 52%, rectangle 1.5:1, outline frozen | 53.6% final; die 1825.92 x 1217.16 um, aspect 1.500 | release run (`goals`), own check `utilization` |
| about 32,000 placed cells | 36,575 logic cells (flops, gates, inverters, clock gates); 44,859 with repair buffers and the clock tree; 45,683 placed cells with antenna diodes and SRAMs, fill left out (sign-off's `placement` counts 45,677) | release run final report (`6_report.json`) |
| at least 90% of flops behind clock gates | 96.3% of 5,148 | own check `gated_flops`, release run |
| power at full load | 116.33 mW at the typical corner (standard cells 89.97, of which clock tree 43.21; SRAMs 26.36), 95.92 mW at the slow corner; sign-off's `power` 116.63 mW | `make power` on the release run (`runs/power_release_1_0.rst`), release run (`power`) |
| idle power at most 15% of full load | 11.16 mW, 12.4% of full-load standard-cell power (12.2% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| 25% load at most 40% of full load | 31.56 mW, 35.1% (35.1% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| static IR drop 3% per rail | VDD 0.15% (1.77 mV), VSS 0.18% (2.13 mV), fed at 108 points a rail | release run (`ir`) |
| grid on Metal5 and TopMetal1, TopMetal2 free | Metal5 straps over the cells and SRAMs; 0 TopMetal2 shapes | release run (`grid`), own check `no_topmetal2` |
| scan: nine chains shift | 9 of 9, 5,148 flops | own check `scan_shift`, release run |
| outputs known after reset | 6 of 6 | own check `four_state`, release run |
| mutants, coverage | 29 of 30 all (the survivor is equivalent, `doc/verification.rst`), 20 of 20 control; lines 99.7%, branches 98.3% | release run (`mutants`, `coverage`) |
| DRC, LVS, routing, antennas | 0 DRC violations, LVS clean, 0 router violations, 0 antenna violations | release run |

Known weaknesses, each with its record:

- The register spread of the ungated clock tree at the slow corner is
  wide: the five sinks across the lane SRAM stack arrive up to 1.2 ns after
  the mean, and the aim of 0.35 ns for the spread was not met
  (`runs/clock_tree_rebuilt.rst`). A trial that feeds such sinks from a
  tree buffer on their own side of the stack is recorded there; it is not
  in the release flow.
- The ECO moves a late port register only onto a clock net of the same
  gate with room within 100 um, and lane 2's band has none near
  `u_lane2.cand_valid` (`runs/release_1_0.rst`).
- Setup at the slow corner has 16 ps of margin after the ECO.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan and
  clocking, and the derivation of the outline.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: what the chip must provide around the two instances,
  with the layout figures of the last run (`doc/layout_figures.rst`, generated).
- `doc/release.rst`: the release notes of 1.0.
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
(`NUM_CORES`). In the release run, from a clean clone, `make gds` took
159 minutes (the ECO's three rounds 77, detailed routing 43, global
routing 22), with other runs on the machine, `make views` 18 minutes, and
`make signoff` 60 minutes, sign-off on 8 cores (DRC 50 min 35 s) and then the own checks (`runs/release_1_0.rst`). `make views` runs before
the sign-off, whose `rebuilt` check compares the committed views in
`views/` with those just built, so views that changed must be committed
before the sign-off run. Items that are not met yet stand in
`signoff/pending`.
