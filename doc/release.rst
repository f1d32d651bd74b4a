Release 1.0
===========

Release 1.0 of ``tyne_mpa`` is the commit that records the release run
(:doc:`../runs/release_1_0`). The run started from a clean clone of commit
``9e6d422`` with an empty ``build/`` and ran ``make gds`` and ``make
views``. The views that it built were then committed there as ``68d7967``
with the pending list, which no build step reads, and ``make signoff
SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran on the same build. The commits
after ``9e6d422`` up to the release change only documents, records,
pictures, the views and the pending list, so the flow of the release
commit is the flow that made the layout.

Delivered
---------

Every view is built by ``make views`` (``flow/views.mk``) from the final
database in ``build/views``. The LEF, the three Liberty files and the three
stand-alone SDCs are also committed under ``views/``, and sign-off's
``rebuilt`` check compares them with those just built. The others are too
large to commit and are rebuilt from the commit.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - made by
   * - layout
     - ``tyne_mpa.gds``
     - 50,214,034
     - a copy of the flow's ``6_final.gds``
   * - abstract: signal pins on their sides, obstructions on Metal1 to
       Metal5, VDD and VSS as the TopMetal1 straps, TopMetal2 free
     - ``tyne_mpa.lef`` (committed)
     - 65,291
     - ``flow/views/physical.tcl``
   * - netlist for simulation and timing, without fill and antenna cells
     - ``tyne_mpa.v``
     - 5,720,568
     - ``flow/views/physical.tcl``
   * - netlist for LVS, every cell with VDD and VSS
     - ``tyne_mpa_lvs.v``
     - 12,232,094
     - ``flow/views/physical.tcl``
   * - Liberty at slow, typical and fast, each from a session of its own
       with an SDC without port drivers or loads
     - ``tyne_mpa_slow.lib``, ``tyne_mpa_typ.lib``, ``tyne_mpa_fast.lib``
       (committed)
     - 297,007, 297,002, 297,007
     - ``flow/views/liberty.tcl``, ``flow/sdc/views.sdc``
   * - parasitics, slow (capacitance x 1.12), typical (nominal), fast
       (capacitance x 0.88)
     - ``tyne_mpa_slow.spef``, ``tyne_mpa_typ.spef``, ``tyne_mpa_fast.spef``
     - 42,493,638, 42,503,874, 42,520,171
     - ``flow/extract.tcl``, ``flow/views/extract_typ.tcl``
   * - constraints of each mode, standing alone
     - ``tyne_mpa_func.sdc``, ``tyne_mpa_shift.sdc``,
       ``tyne_mpa_capture.sdc`` (committed)
     - 8,117, 8,011, 8,103
     - ``flow/views/flatten_sdc.tcl``

``make views`` ends with three checks, each of which passed in the release
run::

   view_pins: PASS: 383 signal pins and 2 supply pins in the LEF, compared with both netlists and 385 GDS labels; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   view_timing: PASS: 4524 figures at slow, typ, fast, against 0.5 ps plus the port net's delay (largest against its bar: slow cfg_rdata[6] rise clock to output early: 0.24 ps of 0.57)
   view_sdc: PASS: 6930 port and clock slacks of 9 modes and corners, against 0.2 ps (largest difference 0.10 ps)

What the chip must provide around the block, and the figures of this
layout that it needs, are in :doc:`integration`. ``make power`` gives power
at idle, 25% and full load on the simulation netlist and the SPEF.

Sign-off
--------

The release run (:doc:`../runs/release_1_0`) ended::

   SIGNOFF OPEN tyne_mpa (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, levels, faults, record

Release 1.0 is therefore not signed off. Setup (+0.016 ns at the slow
corner), hold (+0.081 ns at the fast corner), DRC (0 violations), LVS,
routing, antennas, the drop (VDD 0.15%, VSS 0.18%), electrical, power
(116.63 mW), the locked goals on the outline and every function and logic
check pass. All eight own checks pass. ``lock`` had nothing to compare in
the clone, and ``signoff lock`` in the working checkout passed.

Closed and open
---------------

The pending list holds one miss in two rows.

.. list-table::
   :header-rows: 1

   * - pending row
     - figure
     - reason
   * - ``tyne_mpa:clocks:port_skew/*/slow_1p08V_125C/clk``
     - ``u_lane2.cand_valid`` 1.188 ns after the mean register arrival
       (0.5 ns allowed), in ``func`` and ``capture``
     - its ungated clock net was fed from above the lane SRAM stack, and
       the buffer that the tree step puts beside the stack's west end
       takes its clock round the stack
   * - ``tyne_mpa:clocks:port_skew/*/typ_1p20V_25C/clk``
     - the same register, 0.730 ns
     - the same cause

At the fast corner the register is 0.498 ns after the mean and passes. A
trial that feeds such sinks from their own side of the stack took the
register off the ECO's list of late port registers at the routed stage
(branch ``tree-sides``, :doc:`../runs/clock_tree_rebuilt`) and has not been
signed off.

Known weaknesses:

- The register arrival spread at the slow corner is far from the 0.35 ns
  aimed at, because of the five sinks round the stack (own check
  ``clock_tree`` reads 1.418 ns with the derates).
- Setup at the slow corner keeps 16 ps of margin.
- The ECO moves a late port register only onto a clock net of the same
  gate with room within 100 um.

Run times
---------

From a clean clone on 8 threads, with other runs sharing the machine
during the flow: ``make gds`` 159 min 18 s (synthesis 1 min 23 s,
floorplan 19 s, placement 8 min 33 s, clock tree 2 min 56 s, global route
22 min 16 s, detailed route 43 min 11 s, ECO 77 min 17 s in three rounds,
GDS 3 min 22 s), ``make views`` 18 min 19 s, ``make signoff`` 60 min 10 s
(sign-off on 8 cores, DRC 50 min 35 s of it, then the own checks), and
``make power`` about 10 minutes on 2 jobs.
