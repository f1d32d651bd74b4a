Hand-off views of full-2
========================

``make views`` (``flow/views.mk``) on run ``full-2``'s final database: the
GDS that the flow of commit ``8163f02`` rebuilt (``eco-4``), the one the
README describes at commit ``712cd27``. The database, GDS, DEF, netlist, SDC
and the slow and fast SPEF were copied to ``/var/cache/tyne-mpa/views-dev/db``
and the views were built from the copy, in a clean checkout of commit
``0d5e47e`` with the integration of ``flow/views.mk`` into the Makefile
applied (``flow/flow.mk`` without its old views rules, and
``include flow/views.mk``), and again after ``f032c16`` had added a clock-path
slew limit to ``flow/sdc/clocks.tcl``, in the checkout moved to ``22c1b3f``::

   D=/var/cache/tyne-mpa/views-dev
   make views power BUILD=$D/wt-build VIEWS_ODB=$D/db/6_final.odb \
     VIEWS_GDS=$D/db/6_final.gds VIEWS_SPEF_DIR=$D/wt-spef -j 6

``VIEWS_SPEF_DIR`` was empty, so the three SPEF files were extracted there
first. The views took 5 min 10 s with 6 jobs, of which the 18 timing sessions
of the SDCs and their check are most. At ``22c1b3f`` the LEF and Liberty
came out byte-equal and the SDCs gained the slew limit; the checks gave the
same figures. The slow and fast extraction equal the flow's
``final_slow.spef`` and ``final_fast.spef`` but for the date line, and the
typical one equals the sign-off run's ``typ_1p20V_25C.spef``. Two builds of the
views, in the work tree and in the clean checkout, gave byte-equal LEF,
Liberty and SDC files.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - bytes
   * - layout
     - ``tyne_mpa.gds`` (a copy of the final GDS)
     - 50,037,008
   * - abstract: signal pins on the sides (Metal2 north and south, Metal3
       east and west), obstructions on Metal1 to Metal5, VDD and VSS as the
       TopMetal1 straps, nothing on TopMetal2
     - ``tyne_mpa.lef``
     - 65,291
   * - Liberty, slow, typical and fast, a session each
     - ``tyne_mpa_slow.lib``, ``tyne_mpa_typ.lib``, ``tyne_mpa_fast.lib``
     - 297,005, 297,000, 297,005
   * - netlist for simulation and timing (no fill or antenna cells)
     - ``tyne_mpa.v``
     - 5,681,962
   * - netlist for LVS (every cell, with VDD and VSS)
     - ``tyne_mpa_lvs.v``
     - 12,233,823
   * - parasitics, slow (C x 1.12), typical (nominal), fast (C x 0.88)
     - ``tyne_mpa_slow.spef``, ``tyne_mpa_typ.spef``, ``tyne_mpa_fast.spef``
     - 42,393,355, 42,402,614, 42,419,353
   * - constraints of each mode, standing alone
     - ``tyne_mpa_func.sdc``, ``tyne_mpa_shift.sdc``, ``tyne_mpa_capture.sdc``
     - 8,089, 7,983, 8,075

The LEF, the three Liberty files and the three SDCs are committed under
``views/``, and sign-off's ``rebuilt`` check compares them with
``build/views``. The physical cells left out of ``tyne_mpa.v`` are 87,990 fill
cells (``sg13g2_fill_1`` to ``_8``) and 1,079 ``sg13g2_antennanp``; the kit has
no tap cells. The netlist is byte-equal to the flow's ``6_final.v``.

``write_abstract_lef -bloat_occupied_layers`` also covers TopMetal1 with an
obstruction, over the supply pins, which would keep the chip's TopVia2 off
them; ``flow/views/physical.tcl`` drops it, since the block has nothing else
on TopMetal1.

Stand-alone SDCs
~~~~~~~~~~~~~~~~

``flow/views/flatten_sdc.tcl`` runs each mode's SDC in a Tcl interpreter where
every SDC command writes itself out with its values, and every object query
as the query, with the comments above it, so the file holds the mode's
resolved constraints and sources nothing. The port budgets that the project
takes from the sign-off SDC library (``at_mean_arrival``, a ``-reference_pin`` at
the register nearest the mean arrival) are written as plain delays: budget
plus (inputs) or less (outputs) that register's clock arrival, late for
``-max`` and early for ``-min``, which is how OpenSTA applies a reference pin.
The arrivals are measured by ``flow/views/sdc_timing.tcl`` with the mode's own
SDC at each corner (the same register, ``u_regs.lut_request[2]`` for ``clk``
and ``u_cfg_port.cfg_rdata[0]`` for ``cfg_clk``, in every mode):

.. list-table::
   :header-rows: 1

   * - corner
     - clk late, early (ns)
     - cfg_clk late, early (ns)
   * - slow
     - 3.0839, 2.7902
     - 0.8702, 0.7873
   * - typ
     - 1.9644, 1.7773
     - 0.5601, 0.5067
   * - fast
     - 1.3481, 1.2197
     - 0.3796, 0.3435

The file picks its row from ``tyne_corner`` (or a sign-off run's
``SIGNOFF_CORNER``), slow by default.

Checks
------

``make views`` ends with ``views-check``, three checks in the pattern of
``make own-checks`` (a verdict line each, logs in ``build/views/work/logs``,
non-zero exit on a miss), so that views that disagree with the layout never
leave a passing ``make views``. They stay out of ``make own-checks``, which
runs on the layout alone before the views exist. On full-2::

   view_pins: PASS: 383 signal pins and 2 supply pins in the LEF, compared with both netlists and 385 GDS labels; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   view_timing: PASS: 4524 figures at slow, typ, fast, against 0.5 ps plus the port net's delay (largest against its bar: slow cand_data[2] fall clock to output early: 0.31 ps of 0.64)
   view_sdc: PASS: 6930 port and clock slacks of 9 modes and corners, against 0.2 ps (largest difference 0.10 ps)
   3 passed, 0 failed

- ``view_pins`` (``scripts/check_views.py pins``): the LEF's signal pins and
  the ports of both netlists are the same names and directions; VDD and VSS
  are the LEF's only supply pins, on TopMetal1 alone, and inout ports of the
  LVS netlist only; every signal pin touches a side; the GDS has a label of
  each pin on a shape of that pin in the LEF, and no pin label that the LEF
  lacks; obstructions are on Metal1 to Metal5; the LEF names no TopMetal2.
- ``view_timing`` (``scripts/check_views.py timing``): every port of the
  stations, candidates, overlap, register port and scan chains, both data
  edges, at each corner. ``flow/views/port_timing.tcl`` times them flat (the
  database with the corner's Liberty and SPEF) and through the Liberty view
  alone (in ``sta``, in a wrapper with the block's ports), both with the same
  plain constraints: functional clocks ideal at the ports, no drivers, loads,
  derates or uncertainty, zero port delays. Figures: clock to output, latest
  and earliest; setup (period less setup slack) and hold (hold slack negated).
  Tolerance: a setup or hold arc is a scalar taken from the same database,
  SPEF and zero input slew, so only the Liberty's rounding parts them, and the
  bar is sign-off's own for rebuilt Liberty, 0.5 ps. An output arc lumps the
  port's net into the pin's capacitance and the timer interpolates the table
  there, where the flat timing has the net's RC; both effects are at most the
  net's own delay, which the flat run measures, so the bar is that delay plus
  0.5 ps. Some figures, rise, at 0 external load (Liberty in the wrapper
  against flat, ns):

  .. list-table::
     :header-rows: 1

     * - figure
       - slow
       - typ
       - fast
     * - clk to ``cand_valid[0]``
       - 3.9060 / 3.9058
       - 2.4695 / 2.4695
       - 1.6915 / 1.6915
     * - clk to ``ovl_out_valid``
       - 4.4141 / 4.4143
       - 2.7681 / 2.7681
       - 1.8735 / 1.8736
     * - cfg_clk to ``cfg_ack``
       - 1.2453 / 1.2455
       - 0.7813 / 0.7814
       - 0.5309 / 0.5310
     * - setup, hold of ``st1_valid``
       - -0.5220, 1.2669
       - -0.4219, 0.8731
       - -0.3535, 0.6601
     * - setup, hold of ``scan_in[0]``
       - -1.7188, 1.7969
       - -1.1372, 1.1812
       - -0.8079, 0.8373

  (Setup and hold agree to the digit.) Each view is written in an openroad
  session of its own; OpenSTA 26Q2 refuses ``write_timing_model`` without
  ``-scene`` once two corners are loaded (STA-0103).
- ``view_sdc`` (``scripts/check_views.py sdc``): for each mode at each corner,
  ``flow/views/sdc_timing.tcl`` writes the worst setup and hold slack of every
  port and every clock with the project's SDC (``flow/sdc/MODE.sdc``, which
  sources the library) and again with the stand-alone SDC; they must agree
  within 0.2 ps, the rounding of the 0.1 ps figures.

Each check seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

Each was run by hand on a damaged input in ``/var/cache/tyne-mpa/views-dev/bad``
and exited 1:

- ``view_pins`` on the LEF with ``cand_valid[2]`` renamed ``cand_valid[3]``::

     view_pins: FAIL: 7 misses; 383 signal pins and 2 supply pins in the LEF, compared with both netlists and 384 GDS labels; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5

  (the LEF pin is no port of either netlist, the netlists' port is no LEF pin,
  the GDS has no label of the new name and a label of the old one), and on
  the raw ``write_abstract_lef -bloat_occupied_layers`` output::

     MISS  LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, not on Metal1, Metal2, Metal3, Metal4, Metal5

- ``view_timing`` with the slow Liberty given as the fast view (the fault of
  a fast view written with slow delays)::

     MISS  fast: cfg_addr[3] rise setup 0.27241 ns in the view, 0.09143 ns flat (180.98 ps, over 0.50 ps)
     view_timing: FAIL: 1513 misses; 1508 figures at fast, against 0.5 ps plus the port net's delay (largest against its bar: fast scan_out[6] rise clock to output late: 2246.89 ps of 0.52)

- ``view_sdc`` with the functional SDC whose fast row holds the slow
  arrivals, timed at the fast corner::

     MISS  func_fast: cand_data[27] max slack 3.2771 ns with the project's SDC, 5.0128 ns alone
     view_sdc: FAIL: 760 misses; 770 port and clock slacks of 1 modes and corners, against 0.2 ps (largest difference 1735.80 ps)

Sign-off's ``rebuilt`` check, run with a trial configuration whose
``[[rebuilt]]`` entries named this build, passed 7 of 7 items, and failed the
Liberty item after one figure of the committed fast view was changed by 30 ps
(``cand_valid[0]`` ``cell_rise`` 1.67017 against 1.64017).

Not checked here
----------------

- The Liberty views are of the functional mode only: ``scan_en`` and
  ``test_mode`` are constant there and have no arcs, and the reset pins carry
  the arcs that ``flow/sdc/views.sdc`` gives them.
- The LEF is checked against the GDS labels and the netlists, not against
  the layout's metal (sign-off's ``macros:lef`` does that for macros only).
- The LVS netlist was not run through LVS here; sign-off's LVS reads its own
  netlist.
