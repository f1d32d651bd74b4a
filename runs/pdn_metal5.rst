Metal5 straps over the SRAMs only
=================================

The grid was first drawn as Metal1 rails, Metal5 straps across the whole core
and TopMetal1 straps as the block pins, with vias from the rails straight up to
TopMetal1 and from Metal5 to TopMetal1. pdngen stopped on the tyne_mpa floorplan
(``2_3_floorplan_tapcell.odb``, die 1770 x 1183 um) with a channel warning for
every band of rails between two Metal5 straps:

::

   [WARNING PDN-0178] Remaining channel (20.1600, 26.2400) - (1750.0800, 41.8000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (20.1600, 56.4800) - (1750.0800, 72.0400) on Metal1 for nets: VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

There were 38 such warnings. Moving the straps so that they lie exactly between two
rails gave the same result. Without Metal5 in the core grid, pdngen builds the
grid and ``check_power_grid`` finds every shape of VDD and VSS connected.

We therefore keep Metal5 straps only in the SRAM grid, where they are needed to
reach the upright Metal4 supply pins (2.0 um wide, 20 um pitch per net). The
rails reach TopMetal1 through via stacks at every crossing.

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - check_power_grid
   * - Metal5 straps over cells and SRAMs
     - PDN-0179, 38 channels
     - not reached
   * - Metal5 straps over the SRAMs only
     - built
     - VDD and VSS connected

A static drop estimate on the placed and buffered database (activity 0.2 on every
net, slow corner at 1.08 V, 117 mW) with feed points every 200 um along each
TopMetal1 strap gave a worst drop of 1.35% on VDD and 0.45% on VSS, against the
3% limit. The estimate was made before the final outline and without the bench's
activity, so sign-off's drop check still has to be run on the routed block.
