Integration notes
=================

The chip holds two instances of ``tyne_mpa``, one per trigger sector. This
page lists what the chip must provide around them. The block's behaviour
is in :doc:`plan` and its ports and registers in :doc:`interface`.

Clocks and resets
-----------------

Both instances run on the same ``clk`` (7.27 ns). ``cfg_clk`` (25 ns) is
asynchronous to it and may be shared. Both clocks must run while either
reset is asserted, because both resets are synchronized on assertion as
well as on release. ``rst_n`` must stay low for at least 32 ``clk`` cycles
and ``cfg_rst_n`` for at least 10 ``cfg_clk`` cycles. ``scan_en`` and
``test_mode`` are 0 in functional use.

Station links
-------------

The slot rules of the triplet former hold only if the station links keep
three bounds, stated in :doc:`plan` (Link requirements):

.. list-table::
   :header-rows: 1

   * - bound
     - limit
   * - station-1 or station-3 point after the last seed that uses it
     - at most 3 cycles
   * - first station-1 or station-3 point of a crossing before its last
       seed
     - at most 9 cycles
   * - the two sectors' copies of one station-2 cluster
     - at most 4 cycles apart

A link that breaks them loses pairings or ghost cancellations, in the way
that the model shows, but never corrupts other crossings.

Overlap exchange
----------------

``ovl_out_valid`` and ``ovl_out_data`` of one instance drive
``ovl_in_valid`` and ``ovl_in_data`` of the other, with one ``clk`` cycle
from flop to flop. The block uses 4.7 ns of output delay and 4.7 ns of
input delay at its pins, which leaves the repeated wire and merge logic
between the instances less than one period. Exactly one instance must have
``CTRL.sector`` at 1, and both must be given the same ``OVERLAP`` value.

Candidates and register port
----------------------------

``cand_valid`` and ``cand_data`` come from flops at the east pins (3.6 ns
output delay). The register port is a four-phase handshake on ``cfg_clk``
with 10 ns of input and output delay. A master should treat a missing
acknowledge after 64 ``cfg_clk`` cycles as a fault. The SRAMs can be
loaded only while ``CTRL.run`` is 0 and the pipeline is idle.

Power
-----

The supply pins are the vertical TopMetal1 straps, 5.0 um wide at a 100 um
pitch per net. The chip's TopMetal2 straps must cross them and connect at
a pitch of 200 um or less along each strap, which is the pitch at which the
block's static drop was estimated. The static drop limit of 3% per rail is
shared between the chip's grid and the block's, since their drops add.
The block draws nothing on TopMetal2, and the chip must keep 5 um between
TopMetal2 lines wider than 5 um where they run side by side for over 50 um.

Test
----

There are nine scan chains: ``scan_in[k]`` to ``scan_out[k]``, chains 0 to
7 on ``clk`` and chain 8 on ``cfg_clk``. Shift runs both clocks at 40 ns
with ``scan_en``, ``test_mode`` and ``rst_n`` at 1. In capture mode (``scan_en`` 0,
``test_mode`` 1) the resets come straight from their pins, past the
synchronizers, and must be held steady around each capture edge. At-speed
capture needs ``rst_n`` high, since the block's capture-mode timing holds
it there; patterns that pulse a reset must stop or slow the clocks for it.
