Metal5 straps over the standard cells
=====================================

Run ``pdn-cells`` adds horizontal Metal5 straps over the standard cells to the
core grid of ``flow/pdn.tcl``, which until now had Metal5 only across the
SRAMs (:doc:`pdn_metal5`). Every grid was built with ``pdngen`` on the main
build's floorplan (``2_3_floorplan_tapcell.odb``), in the background with a
timeout, and then copied into the placed database (``3_place.odb``) in place of
its own grid for the drop estimate. Building the grid on the placed database
instead is not comparable: ``pdngen`` then finds cells where the via stacks go
(``PDN-0110``), and even the old grid leaves cells unconnected there.

The hang
--------

The first try put 2.0 um Metal5 straps at a 100 um pitch per net (spacing 48,
offset 20) into the core grid, with a Metal5 to TopMetal1 connect. ``pdngen``
printed ``Inserting grid: core`` and did not end. With the ``Channel`` debug
messages on, it finds 19 rails that have lost every via stack, gives up on 18
of them, and loops on the last:

::

   [DEBUG PDN-Channel] Channels to repair 19.
   [DEBUG PDN-Channel] Cannot repair channel (20.1600, 30.0200) - (1805.7600, 45.5800) on Metal1 with straps on TopMetal1 for: VDD
   ...
   [DEBUG PDN-Channel] Continue repair at (20.1600, 929.6600) - (1805.7600, 945.2200) on Metal1 with straps on TopMetal1 for VDD: changing width from 5 um to 2.5 um
   [DEBUG PDN-Channel] Continue repair at (20.1600, 929.6600) - (1805.7600, 945.2200) on Metal1 with straps on TopMetal1 for VDD: changing width from 2.5 um to 1.64 um
   [DEBUG PDN-Channel] Continue repair at (20.1600, 929.6600) - (1805.7600, 945.2200) on Metal1 with straps on TopMetal1 for VDD: changing width from 1.64 um to 1.64 um
   [DEBUG PDN-Channel] Continue repair at (20.1600, 929.6600) - (1805.7600, 945.2200) on Metal1 with straps on TopMetal1 for VDD: changing width from 1.64 um to 1.64 um

The last line came back over 700 times in the first minute, so the repair
stays at TopMetal1's minimum width (1.64 um) for good. The run was stopped by
hand. Each channel is one rail, bloated by two rows on either side (the one it
loops on is the VDD rail at y = 937.44 um).

A small block (340 x 310 um, rows only) gives the same in under a second, and
ends with the messages of :doc:`pdn_metal5`:

::

   [WARNING PDN-0178] Remaining channel (20.1600, 30.0200) - (320.1600, 45.5800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (20.1600, 132.0800) - (320.1600, 147.6400) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (20.1600, 181.2200) - (320.1600, 196.7800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (20.1600, 230.3600) - (320.1600, 245.9200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

The rails and the Metal5 straps are both horizontal, and every rail reaches
TopMetal1 through a via stack whose Metal5 pad is 0.62 um tall. A strap that
lies on a rail, or comes within the Metal5 spacing (0.24 um) of its pads, blocks
that rail's stacks at every TopMetal1 crossing along its whole length, and the
rail is left open. The net does not matter: in the small block the four open
rails are exactly those that a strap covers or nearly touches, three of them of
the strap's own net. The channel check asks for a connection from each rail to
the strap layer named in the rail's connect, here TopMetal1. Its repair can
only add TopMetal1 straps, whose stacks the Metal5 strap blocks as well, so it
fails (``PDN-0179``), or, where it finds room for a repair strap, retries
forever.

A Metal1 to Metal5 connect closes the channel only for a strap lying on a rail
of its own net. ``pdngen`` then joins the two by one via stack along the whole
rail (``ROWCOL 1 830`` over the 340 um block), which leaves continuous Metal2
and Metal4 bars under the strap. No vertical route could cross that row, so we
did not use it. A strap on a rail of the other net stays open either way.

The straps land on rails because their pitch is not a whole number of rows.
100 um is 26.46 rows of 3.78 um, so each strap sits 1.72 um further along the
rail pattern than the one before. Only 0.68 um of every 3.78 um is clear for a
2.0 um strap, and most straps hit a rail. Straps moved between two rails, as
tried in :doc:`pdn_metal5`, stay there only if the pitch is a whole number of
rows as well.

Fix
---

Each Metal5 strap is centred between two rails. The offset is 5.5 rows from
the core's lower edge (20.79 um), and both the pitch (151.20 um, 40 rows) and
the VDD to VSS distance (75.60 um, 20 rows) are whole rows, so every strap
keeps 0.58 um from the pads of the rails on either side. The rails stay
connected to TopMetal1 directly, and the straps connect to TopMetal1 only. The
core grid in ``flow/pdn.tcl`` is now:

::

   add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
   add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 151.20 -spacing 73.60 -offset 20.79 \
     -extend_to_boundary
   add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -spacing 45.0 -offset 25.0 \
     -extend_to_boundary
   add_pdn_connect -grid core -layers {Metal1 TopMetal1}
   add_pdn_connect -grid core -layers {Metal5 TopMetal1}

The width and pitch are derived in the plan (Floorplan, Power grid). With this
file ``pdngen`` finishes in under a second on the floorplan:

::

   [DEBUG PDN-Channel] Channels to repair 0.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Where a band of rows has SRAMs on both sides, the straps stop at the TopMetal1
strap of their own net before the SRAM, so they never meet the SRAM straps.

Results
-------

The drop is a static estimate at the slow corner (1.08 V) on the placed
database before the clock tree, with an activity of 0.2 on every net and the
inputs (59.5 mW in ``report_power``), fed at the 216 points of
``signoff/tyne_mpa.toml``. The track share is counted at x = 650 um, in the
centre column, over the Metal5 tracks every 0.42 um of the core's height, and
the spacing is checked on the Metal5 shapes of both nets in the written DEF.

.. list-table::
   :header-rows: 1

   * - item
     - before (Metal5 over the SRAMs)
     - after
   * - ``pdngen``
     - done
     - done, 0 channels
   * - ``check_power_grid``, VDD and VSS
     - all shapes connected
     - all shapes connected
   * - Metal5 straps over the cells, per net
     - none
     - 8 (2.0 um, every 151.20 um)
   * - Metal5 tracks taken over the cells
     - 0 of 2,808
     - 96 of 2,808 (3.4%)
   * - via stacks from the rails, TopVia1 arrays in all
     - 4,604, 4,982
     - 4,604, 5,217
   * - Metal5 VDD to VSS spacing under 0.24 um
     - 0
     - 0
   * - worst drop VDD
     - 8.135 mV (0.75%)
     - 8.135 mV (0.75%)
   * - worst drop VSS
     - 5.768 mV (0.53%)
     - 5.768 mV (0.53%)
   * - TopMetal2 shapes
     - 0
     - 0

The worst drop on both nets stays at the same cells, clock gates and flops in
the lane bands, and comes from the rails, which the straps do not touch. The
plan gives the drop at other pitches and with one TopMetal1 strap unfed. The
TopMetal1 straps are unchanged, and ``scripts/power_sources.py --check`` passes
on the new DEF against ``signoff/tyne_mpa.toml``.

Not checked
-----------

The main run's global route has not seen the straps, so their cost in routing
(3.4% of the Metal5 tracks over the cells, where the long horizontal routes
run) is not measured. The grid has not been through the kit's DRC deck or the
router's checker. Only the spacing between VDD and VSS on Metal5 was checked.
The TopMetal2 check on the GDS was not run, since there is no GDS of this grid,
but the DEF holds no TopMetal2 shape and ``flow/pdn.tcl`` draws none. The drop
figures are estimates without the clock tree and with a uniform activity. The
sign-off drop check on the routed block, with the bench's activity, is still to
be run.
