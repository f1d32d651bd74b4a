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

Cells of the final layout of run `full-3`, coloured by unit over the SRAMs
and pins (`make unit_picture`); `runs/clock_tree.png` shows its clock tree.

## Status

Not signed off: one hold endpoint misses by 8 ps, and two clock-tree pins
(worst an SRAM clock pin) are over the clock-path slew limit. RTL freeze is declared
at commit `f312119` and the outline is fixed: die 1825.92 x 1217.16 um
(2,222,437 um2), core 1785.60 x 1179.36 um (`doc/plan.rst`, RTL freeze).
The last whole sign-off run, `full-3` (`make signoff SIGNOFF_ARGS=--record`,
`runs/signoff_third.rst`), ran on the GDS of the third rebuild: synthesis
to placement from commit `c01bb0a`, the clock tree on from `af35617`, the
ECO from `865816e`. It gave

    SIGNOFF FAIL tyne_mpa (not signed off): 27 passed; failed: clocks, rebuilt; open: slack

- `slack` is open on one row of `signoff/pending`: hold at the fast corner
  misses by 0.008 ns on 1 of 10,918 endpoints (`u_lane2.u_lut.enable_q` to
  the lane 2 SRAM's `A_MEN`), in every mode. The ECO's third round put it
  there (`runs/eco_rounds.rst`).
- `clocks` failed only because the pending row for port skew was stale:
  port skew now passes at every corner, so the row was removed.
- `rebuilt` failed because the committed views were those of `full-2`; the
  views of `full-3` are committed now.

With the pending list and views as committed, `signoff run --only
lock,rebuilt,clocks,slack` on the same database gives PASS for lock,
rebuilt and clocks and OPEN for slack on that one row
(`runs/signoff_third.rst`). DRC (0 violations), LVS, routing, antennas,
drop, power, electrical, setup in every mode, and every function and
logic check pass. Seven of the eight own checks pass. Own check
`clock_tree`, which holds every clock-tree pin to the SDC's clock-path
limit of 0.20 ns at every corner and mode, finds two pins over it at the
slow corner and one at the typical corner, worst the lane 2 SRAM's `A_CLK`
at 0.298 ns; that miss is the second row of `signoff/pending`, so `make
signoff` fails on it too.

| target (specification) | measured | run |
|---|---|---|
| bit-exact against the model | every bench run passes on the RTL, the synthesized and the final netlist | `full-3` (`bench`, `gatesim`) |
| one triplet per lane per cycle | 1.0 | `full-3`, bench `workload` |
| latency at most 18 cycles | 17 cycles | `full-3`, every bench run |
| core clock 7.27 ns, slow corner with 5% OCV, every mode | setup +0.122 ns | `full-3` (`slack`) |
| hold, 50 ps uncertainty, fast corner | **-0.008 ns on 1 endpoint (pending)** | `full-3` (`slack`) |
| configuration clock 25 ns, scan shift 40 ns | met in every mode | `full-3` (`slack`) |
| port budgets (stations 3.3 ns, candidates 3.6 ns, overlap 4.7 ns, register port 10 ns) | met, from the mean clock arrival | `full-3` (`slack`, `sdc`) |
| clocks | port registers within 0.5 ns of the mean at every corner; register clock slew within 150 ps typical; **2 clock-tree pins over the 0.20 ns clock-path limit at slow, worst the lane 2 SRAM's `A_CLK` at 0.298 ns (pending)**; register arrival 2.57 to 3.31 ns at slow (flow's extraction, `runs/clock_tree_rebuilt.rst`) | `full-3` (`clocks`), own check `clock_tree` |
| utilization 52%, rectangle 1.5:1, outline frozen | 53.6% final; die 1825.92 x 1217.16 um, aspect 1.500 | `full-3` (`goals`), own check `utilization` |
| about 32,000 placed cells | 36,575 logic cells (flops, gates, inverters, clock gates); 44,865 with repair buffers and the clock tree; 45,670 placed cells with antenna diodes and SRAMs, fill left out | `full-3` final report (`6_report.json`) |
| at least 90% of flops behind clock gates | 96.3% of 5,148 | own check `gated_flops`, `full-3` |
| power at full load | 116.19 mW at the typical corner (standard cells 89.83, of which clock tree 43.07; SRAMs 26.36), 95.81 mW at the slow corner; sign-off's `power` 116.49 mW | `make power` on `full-3` (`runs/power_full3.rst`), `full-3` (`power`) |
| idle power at most 15% of full load | 11.07 mW, 12.3% of full-load standard-cell power (12.1% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| 25% load at most 40% of full load | 31.45 mW, 35.0% (35.1% slow) | own check `power_ratios` on the sign-off SPEF, `make power` |
| static IR drop 3% per rail | VDD 0.15% (1.77 mV), VSS 0.14% (1.69 mV), fed at 108 points a rail | `full-3` (`ir`) |
| grid on Metal5 and TopMetal1, TopMetal2 free | Metal5 straps over the cells and SRAMs; 0 TopMetal2 shapes | `full-3` (`grid`), own check `no_topmetal2` |
| scan: nine chains shift | 9 of 9, 5,148 flops | own check `scan_shift`, `full-3` |
| outputs known after reset | 6 of 6 | own check `four_state`, `full-3` |
| mutants, coverage | 29 of 30 all (the survivor is equivalent, `doc/verification.rst`), 20 of 20 control; coverage passes | `full-3` (`mutants`, `coverage`) |
| DRC, LVS, routing, antennas | 0 DRC violations, LVS clean, 0 router violations, 0 antenna violations | `full-3` |

Known weaknesses of `full-3`, each with its record:

- The ECO's later rounds buffer two or three clock pins between its own
  0.18 ns and the SDC's 0.20 ns, which undoes part of their hold repair,
  and the stage keeps the last round rather than the best
  (`runs/eco_rounds.rst`).
- The clock tree's register spread at the slow corner is 0.48 ns for all
  but 12 registers and 0.74 ns for all, against an aim of 0.35 ns. The
  ungated registers' tree still runs round the lane SRAM stack
  (`runs/clock_tree_rebuilt.rst`).
- The floorplan's SDC loses the `-to` of an exception whose flop scan
  replacement has replaced; placement of `full-3` was repaired under such
  a bound from `cfg_rst_n` before the flow mode dropped it
  (`runs/README.rst`).
- The release run from a clean checkout has not been made.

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
| `make views` | hand-off views in `build/views` and their checks: Liberty at each corner (a session each), LEF, netlists for simulation and for LVS, SPEF by corner, GDS and a stand-alone SDC for each mode |
| `make power` | power at idle, 25% and full load at the typical and slow corners, split into standard cells, clock tree and SRAMs |
| `make unit_picture`, `make clock_picture` | `runs/units.png` and `runs/clock_tree.png` from the final DEF |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | the GDS from scratch, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` keeps the figures in `runs/signoff.csv`) |

`build/` holds every generated file. Runs use 8 threads by default
(`NUM_CORES`). From a clean build, `make signoff` takes about three and a
half hours: about 125 minutes to the GDS (of which the ECO's three rounds
56 and detailed routing 38), 18 minutes of views, 53 minutes of sign-off
on 12 cores (`SIGNOFF_CORES`, 45 minutes of it DRC) and about 15 minutes
of own checks (`runs/signoff_third.rst`). `make views` runs before the
sign-off, whose `rebuilt` check compares the committed views in `views/`
with those just built, so views that changed must be committed before the
sign-off run. Items that are not met yet stand in `signoff/pending`.
