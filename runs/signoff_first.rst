First whole sign-off run
========================

Run ``full-1`` is ``signoff run signoff/tyne_mpa.toml -j 8`` on the database
and GDS of ``eco-2`` (flow and RTL of commit ``d7ba1a8``), every mode and
corner, 62 minutes in all, of which DRC took 61. The verdict was::

   SIGNOFF FAIL tyne_mpa (not signed off): 23 passed; failed: antenna, drc,
   lvs, slack, clocks, electrical, record

Every function, logic and project check passed (bench, coverage, mutants,
gatesim, equiv, rtl, size, structure, crossings, goals), and so did grid,
placement, macros, routing, parasitics, power (113.6 mW at full load),
ir, corners, sdc, constrained and exceptions. ``record`` failed only because
``runs/signoff.csv`` had no row yet.

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - what the tool reported
     - cause
     - fix
   * - slack
     - ``setup/func/slow: -0.38204 ns ... u_former.slot_q10[2] to
       u_former.g_lane_operand[0].x3_q[3]``, 15 endpoints, and the same in
       capture mode
     - sign-off times the slow corner with 1.12 times the nominal wire
       capacitance (``note: IHP_rcx_patterns.rules is nominal only``); the
       ECO had timed nominal parasitics and read -0.000 ns on the same path
     - ``flow/rc.tcl`` scales the estimates by corner for placement, tree,
       global route and ECO, and ``flow/extract.tcl`` writes a SPEF per
       corner; the ECO keeps 0.03 ns of setup margin
   * - slack
     - ``setup/shift/slow: -6.3073 ns, rst_n to
       u_core_reset_seen.stage1_q$_DFF_P_/D``
     - through the test bypass, ``rst_n`` (a clk input with 10 ns of
       budget in shift mode) reaches the front end's cfg_clk synchronizer,
       bounded to 7.27 ns as a crossing
     - ``rst_n`` held at 1 by case analysis in shift mode, where every
       register takes its scan input and every reset is synchronous
   * - clocks
     - ``slew/func/typ: 465.45 ps (at most 150),
       u_lane2.g_seed_stage[13].stage_q[5]$_DFF_P_/CLK; 25 of 5148 pins``
     - the tree drives registers on both sides of lane 2's SRAM from one
       buffer, and the router took that leaf wire about 2 mm round the
       SRAM on Metal5
     - the ECO gives register clock pins over 0.14 ns at the slow corner a
       buffer of their own near them
   * - electrical
     - ``slew: u_lane2.u_lut.u_macro/A_DIN[4] 0.6157 ns (at most 0.5952)``
     - repair without margin against the SRAM pin's limit
     - ``repair_design -slew_margin 10 -cap_margin 10`` in the ECO
   * - electrical
     - ``port_buffers: 9 ports meet logic with no buffer``: ``scan_out[0]``
       to ``scan_out[8]``
     - the scan outputs were tied when the flow buffered the ports, and
       stitching joined the chain's last Q straight to the port
     - ``flow/scan_stitch.tcl`` puts a buffer at each scan output pin
   * - antenna
     - ``net7250 on Metal4 at u_station3.base4_q[1]$_DFF_P_/D (ratio
       270.42, at most 200.00)``
     - a net routed again by the ECO; its one round of antenna repair left
       it
     - the ECO repeats repair and routing up to three times
   * - lvs
     - ``a wire touches its inner Metal1 at (138.56, 529.09)``, three
       places on each SRAM master
     - the Metal1 rail on each SRAM's pin edge overlapped the SRAM by
       0.22 um
     - rows stop one row short of every SRAM edge, so no rail runs there
   * - drc
     - ``NW.b1``: 2,364 markers, nearly all at y = 409.8 to 410.4 um
     - the wells of the back-to-back SRAM pair, 0.58 um apart
     - the pair stands one row further apart (4.36 um)
   * - drc
     - ``M1.b``: 123 markers at x = 1020.99 um; ``NW.f``: 2 at the same side
     - fill cells abutting the lane SRAMs' inner side
     - rows stop 2.40 um short of every SRAM side

The drop check fed each supply over all of its TopMetal1 straps. The
configuration now feeds them at one point every 200 um on each strap, as
the chip will (``scripts/power_sources.py``).

A rebuild of commit ``d7ba1a8`` from a clean clone gave the same timing at
global route, line for line (``build/tyne_mpa/timing_grt.txt``), before it
was stopped for the fixes above.
