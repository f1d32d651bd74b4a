Tyne-MPA specification
======================

Tyne-MPA assigns a transverse-momentum code to muon candidates in one
endcap trigger sector. Clusters from three chamber stations become space
points, the triplet former pairs each station-2 seed with station-1 and
station-3 points of the same bunch crossing, and each sagitta lane turns
one triplet a cycle into a sagitta bin and looks up its pT code in an SRAM.
The chip holds two instances, one per sector, which exchange one record a
cycle so that a muon seen by both sectors is sent to the sorter only once.

The block is hardened as one flat level, ``tyne_mpa``, in IHP SG13G2 at
137.5 MHz (7.27 ns). It is flat, so its own timing is the flat timing; there
is no partition whose budgets need to be compared with the top.

This document is the behavioural reference. The Python model in
``model/tyne_model.py`` follows it bit for bit, and the self-checking
testbench compares every output with the model. Ports, registers and the
ordering rules at shared resources are in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - count
     - job
   * - ``tyne_mpa``
     - 1
     - top, pins, reset synchronizers
   * - ``tyne_station``
     - 3
     - input register, centroid, offset lookup, space point
   * - ``tyne_centroid``
     - 3
     - pipelined signed division, 9 quotient bits
   * - ``tyne_former``
     - 1
     - crossing slots, pairing selection, lane dispatch
   * - ``tyne_lane``
     - ``LANES``
     - chord products, sagitta bin, pT lookup, candidate
   * - ``tyne_overlap``
     - 1
     - record exchange and ghost cancellation
   * - ``tyne_regs``
     - 1
     - core-domain registers, counters and the SRAM access sequencer
   * - ``tyne_cfg_port``
     - 1
     - register port on ``cfg_clk``, handshake to the core
   * - ``tyne_sram_offset``, ``tyne_sram_lut``
     - 3, ``LANES``
     - wrappers of the kit SRAMs, with their request and capture registers
   * - ``tyne_clock_gate``, ``tyne_sync``, ``tyne_reset_sync``
     - many
     - wrappers of ``sg13g2_slgcp_1`` and of synchronizer flops

``LANES`` is 3. The requirements accept two to four lanes after trial
synthesis. Only three lanes give the six SRAMs that the requirements name,
so the first synthesis was made at ``LANES = 3`` and its cell count is
recorded in `Size`_.

Timing convention
-----------------

Cycle 0 is the cycle in which a cluster is at the input pins. Edge *n* is
the rising edge of ``clk`` that ends cycle *n - 1*, and a result registered
at edge *n* is visible during cycle *n*. All rules below are stated in the
cycles in which clusters are at the input pins, which is how the model
counts.

Station arithmetic
------------------

A cluster carries a ring bit, a 7-bit strip (0 to 127), three unsigned
10-bit charges q-, q0 and q+, and a 4-bit crossing tag. Its centroid
fraction, in 1/256 strip, is

.. code-block:: text

   sum = q- + q0 + q+                      (0 to 3069)
   d   = q+ - q-                           (-1023 to 1023)
   m   = floor(256 * |d| / sum)            (0 to 256), 0 when sum = 0
   f   = sign(d) * m, and +256 becomes +255

so f is a signed 9-bit value in [-256, 255], truncated toward zero. Because
|d| never exceeds the sum, m never exceeds 256. +256 occurs only when
q- = q0 = 0 and q+ > 0. -256 (q0 = q+ = 0, q- > 0) is representable and is
kept.

Each station has a 256 x 16 offset SRAM of signed alignment offsets,
indexed by ``128 * ring + strip``. The space point is

.. code-block:: text

   x = sat16(256 * strip + f + offset)

computed at 18 bits and saturated to [-32768, 32767]. Example: strip 100,
charges (100, 200, 300), offset -40 give d = 200, sum = 600,
m = floor(51200 / 600) = 85, x = 25600 + 85 - 40 = 25645.

Triplet former
--------------

Station-1 and station-3 points are kept in crossing slots, four slots for
each of the two stations. A slot holds a tag, its opening cycle and up to
four points in arrival order. A slot is live in the cycles from its
opening cycle *o* to *o + 12*, inclusive, and is free from cycle *o + 13*
on. In each cycle *c*, a station-1 (or station-3) cluster with tag *T* is
handled as follows.

1. If a live slot of that station holds tag *T* and has fewer than four
   points, the point is appended to it. Its index *i* (or *j*) is its place
   in the slot, 0 to 3.
2. If that slot already has four points, the point is dropped and the
   station's drop counter is incremented.
3. If no live slot holds *T*, a slot opens with tag *T* and opening cycle
   *c*, and the point takes index 0. The slot is the lowest-numbered free
   one. If none is free, the live slot with the earliest opening cycle is
   evicted and reused, and the station's eviction counter is incremented.

Every seed of a crossing therefore sees the same kept points, and a drop or
eviction is counted once.

A seed is a station-2 cluster. A seed at the pins in cycle *s*, with tag
*T*, is evaluated against the slots as they stand after the clusters of
cycle *s + 3* have been handled. Points at the pins up to 3 cycles after
their seed are therefore seen, and a slot opened 9 cycles before its seed
is still live at evaluation (age 12). The seed's eta region is
``e = 2 * ring + strip[6]`` of the seed.

For every kept station-1 point *i* and station-3 point *j* of the live slots
with tag *T*, the pairing (*i*, *j*) has the cost

.. code-block:: text

   cost = |strip1(i) - strip2| + |strip3(j) - strip2|     (0 to 254)

on the 7-bit cluster strips. A pairing whose cost exceeds the road width
of region *e* (register ``ROAD``) is discarded. The rest are ranked by cost,
then by *i*, then by *j*, all ascending, and lane *k* takes the *k*-th one
(lane 0 the cheapest). A seed with fewer pairings than lanes leaves the
other lanes idle in that cycle. There is no queue, so the latency is fixed
and no seed waits for another.

In the RTL the slot bookkeeping runs on the input registers, six cycles
ahead of the space points, and the ranking runs while the centroids are
still dividing. Only the x values are read from the slot storage, one cycle
after the evaluation. A point's x reaches the storage one edge after its
station registers it, so the last points that a seed may use (at the pins
in cycle s + 3) are written at edge s + 11, the edge that loads the lane
operands. The operand multiplexer therefore bypasses the storage for a
point being written to the slot entry that it selects. Later arrivals are
written at edge s + 12 or after, so a slot reused after the evaluation
never reaches a seed that saw its old points.

Link requirements
~~~~~~~~~~~~~~~~~

The slot rules give three requirements on the station links, which the
integration notes repeat. A point that breaks one of them may be missed by
a seed, and the model applies the same rules, so the bench shows no
mismatch for it.

- Every station-1 and station-3 point of a crossing reaches the pins at
  most 3 cycles after the last seed that should use it.
- The first station-1 or station-3 point of a crossing reaches the pins at
  most 9 cycles before the last seed of that crossing.
- The two instances receive the station-2 clusters of one muon at most 4
  cycles apart (see `Ghost cancellation`_).

Sagitta lanes
-------------

Lane *k* takes its pairing with the seed's space point x2, the points' x1
and x3, and the chord weights w1 and w3 of region *e* (registers
``WEIGHT0`` to ``WEIGHT3``, signed Q1.15). It computes

.. code-block:: text

   acc = w1 * x1 + w3 * x3                       (signed, 33 bits)
   c   = floor((acc + 2^14) / 2^15)              (rounded half up)
   s   = sat8(x2 - c)                            ([-128, 127])
   a   = s + 128                                 (0 to 255)

and reads word *a* of its 256 x 64 SRAM. The word holds four 16-bit
entries, region *r* in bits 16r+15 to 16r, and the lane takes entry *e*.
An entry holds the pT code (bits 15 to 8), the threshold class (bits 7 to
4) and the quality (bits 3 to 0). The block passes the entry on unchanged,
and the sector sorter applies the threshold. Example: w1 = w3 = 16384 (one
half), x1 = 1000, x3 = 3000, x2 = 2010 give acc = 65,536,000, c = 2000,
s = 10, a = 138.

The candidate of lane *k* is ``cand_data[32k+31:32k]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - LUT entry (pT code, threshold class, quality)
   * - 15:12
     - crossing tag of the seed
   * - 11
     - ring of the seed
   * - 10:4
     - strip of the seed
   * - 3:2
     - index *i* of the station-1 point
   * - 1:0
     - index *j* of the station-3 point

``cand_valid[k]`` is 1 in the cycle that carries a candidate. In every
other cycle that lane's ``cand_data`` bits are 0.

Ghost cancellation
------------------

A seed that gave at least one lane a pairing sends one overlap record to
the other instance, in cycle *s + 11*, from flops at the north pins:

.. list-table::
   :header-rows: 1

   * - ``ovl_out_data`` bits
     - field
   * - 22:19
     - crossing tag
   * - 18
     - ring
   * - 17:2
     - space point x2
   * - 1:0
     - number of lanes that took a pairing, minus one

``ovl_out_valid`` is 1 with a record and 0 otherwise, and ``ovl_out_data``
is 0 when there is no record. A seed with no pairing sends nothing, so a
seed is never cancelled by a twin that has no candidate.

The other instance's ``ovl_in`` pins are registered every cycle. A record
at the ``ovl_in`` pins in cycle *c* is compared with the own seed *s* for
every *c* from *s + 7* to *s + 15*. With both instances on one clock and
the record taking one cycle between them, these are the records of the
other instance's seeds of cycles *s - 4* to *s + 4*. A record matches the
seed when

- its crossing tag and ring equal the seed's,
- |x2 of the record - x2 of the seed| is at most ``OVERLAP.tolerance``,
  computed at 17 bits, and
- its number of lanes (field plus one) is at least
  ``OVERLAP.min_lanes`` (0 to 3).

The seed takes ``CTRL.sector``, ``OVERLAP.tolerance`` and
``OVERLAP.min_lanes`` at edge *s + 11*, with its record, and carries them
through the pending stages: every comparison of the seed, the bounds of its
last one and its cancel decision use these values, whatever is written
while it is in flight. ``ROAD`` is read once, at the pairing costs (edge 7),
and ``WEIGHTe`` once, at the lane operands (edge 11), so every register that
a seed reads is read at one edge.

The rule is symmetric, and the sector bit (``CTRL.sector``) decides which
instance acts. In the instance whose sector bit is 1, a seed with at least
one matching record is cancelled: none of its candidates appears, and the
cancel counter is incremented once. The instance whose sector bit is 0
never cancels. The chip sets the bit in exactly one instance, so of two
matching seeds exactly one keeps its candidates. No candidate is dropped
after its record has been sent, so a cancelled seed always has a surviving
twin. This holds through a core reset too: a seed whose record has left
goes on to its candidates, or is cancelled with the values that it took
(`Clocks, resets and modes`_), so a reset of either instance, or of both
from one net, neither loses nor doubles a muon whose two seeds both sent
their records. An instance in reset sends no records, and the other then
cancels nothing.

The window is set by the third link requirement. A twin 4 cycles later
reaches the ``ovl_in`` pins in cycle *s + 15*, which is registered at edge
*s + 16* and decides the output register at edge *s + 17*. A wider window
would cost one cycle of latency for each further cycle of spread, and only
one cycle of the 18-cycle bound is left.

Pipeline and latency
--------------------

The table gives the edge at which each result is registered, for a seed at
the pins in cycle 0.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - input register and offset SRAM request (pins to flops, no logic)
     - 1
   * - offset SRAM read / data captured
     - 2 / 3
   * - centroid difference magnitude, sign and sum; slot bookkeeping
     - 2
   * - centroid quotient, four stages (3, 2, 2 and 2 bits)
     - 3 to 6
   * - space point (negate, clamp, add, saturate), written to its slot
     - 7
   * - strip distances against the slots after cycle 3 (edge 5 state)
     - 6
   * - pairing costs and road check
     - 7
   * - pairwise comparisons, ranks
     - 8, 9
   * - seed evaluation registered (one pairing per lane)
     - 10
   * - overlap record out, in flops at the north pins; the seed's
       ``CTRL.sector`` and ``OVERLAP`` taken
     - 11
   * - lane operands (x1, x2, x3, w1, w3, region)
     - 11
   * - chord partial products (weight times radix-4 Booth digits of x)
     - 12
   * - carry-save reduction to two rows
     - 13
   * - final add, round, subtract, saturate, lane SRAM request
     - 14
   * - lane SRAM read / data captured
     - 15 / 16
   * - other instance's records (registered at the pins)
     - 8 to 16
   * - entry select, ghost cancel and output register
     - 17

The worst case is a seed that arrives last: its candidates are at the pins
in cycle 17, against the bound of 18 cycles. A point that arrives after its
seed (at most 3 cycles) has a latency of 14 to 16 cycles. The chord
products take three stages, because two 16 x 16 products and their sum did
not fit two cycles at the slow corner, and the entry select shares the
output register's cycle with the cancel. One cycle of the bound is left for
timing closure.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - index
   * - ``u_station1..3/u_offset``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - 128 ring + strip
   * - ``u_lane0..2/u_lut``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - s + 128

Read access is 5.0 ns (256x16) and 5.15 ns (256x64) from the clock at the
slow corner, so each data output goes straight into a capture flop in the
wrapper, with no logic in between. The SRAMs are clocked earlier than the
logic around them, which helps the read path and the input hold of 0.85 ns
(address) to 1.05 ns (data and mask) at the slow corner. ``A_DLY`` is tied
to 1, and the BIST inputs are tied inactive in the wrappers. In functional
use, a macro is enabled only for a valid read or for a register-port access.

The address, data and mask registers in front of each SRAM have no reset,
and the enable and write strobes are reset only through the synchronized
core reset, which changes at clock edges. A reset during a write therefore
lets that write finish, and never disturbs another word.

The register port reaches an SRAM only while the datapath is stopped
(``CTRL.run`` at 0 and the pipeline empty). An SRAM access at any other
time completes on the port with no effect, so a running datapath never
loses a read. Lane words are written in 32-bit halves through the macro's
bit mask.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.27 ns (137.5 MHz)
     - datapath, registers, SRAMs, handshake core side
   * - ``cfg_clk``
     - 25 ns (40 MHz), asynchronous
     - register port front end only

Scan shift runs both clocks at 40 ns (25 MHz) on the same ports.

Each domain has an active-low reset, ``rst_n`` and ``cfg_rst_n``. Each is
synchronized to its clock on both edges by a two-flop ``tyne_reset_sync``,
and every register of the domain is reset synchronously from its output.
In the core, each unit takes the synchronized reset through a register of
its own, so that no reset net spans the die within one cycle.
A core reset therefore asserts three to four clock edges after its pin
falls and releases three to four edges after it rises (the front end two to
three), and no output or SRAM strobe ever changes between clock edges. The
cost is that the clocks must run during reset, which the integration notes
require.

The stations, the triplet former, the registers and counters, and the
overlap record stage clear one edge after the reset asserts, at the fourth
or fifth edge after the pin falls, and so does ``ovl_out_*``. No cluster is
taken from then on, and a seed whose record would leave at that edge or
later is dropped. The lanes and the rest of the overlap unit take a tail
reset that asserts six edges later and releases with the others. Until then
a seed whose record has left (at edge *s + 11* or earlier, before the
others clear) finishes: it is compared with the records at the ``ovl_in``
pins up to cycle *s + 15*, takes its cancel decision with the sector bit and
``OVERLAP`` value that it carried, and delivers its candidates at edge
*s + 17*, at most five edges after the others clear. Its cancellation is not
counted, since the counters are in reset. ``cand_valid`` and ``cand_data``
therefore clear at the tenth or eleventh edge after the pin falls, and
between the fourth or fifth and that edge carry only such candidates.

A seed's record leaves at least eleven cycles after the core leaves reset,
so the tail is held out of reset only after a fall that follows at least
eleven cycles out of reset, which a 16-flop history of the synchronized
reset shows; after any other fall the tail clears with the other units, at
the fourth or fifth edge. That covers the reset from power-up, where the
pipeline starts in an arbitrary state, unless the history flops themselves
start in the pattern of a running core and a fall: 63 of the 65,536 start
states of the 16 flops that the tail reads in the third cycle of the
power-up reset, about one in a thousand. The candidate outputs may then show
the start state of the lanes until the tenth or eleventh edge of the
power-up reset; the resets run on the netlist of the sign-off's mutant check, from random start states, showed it
at 11 of 20,000 (:doc:`verification`, Mutants). Without an asynchronous
reset no state tells a power-up from a fall after a running core, so a
drain of the seeds whose record has left cannot avoid this altogether.

The only crossing is the register handshake. Four-phase request and
acknowledge pass through ``tyne_sync``. The address, write data and
direction (on ``cfg_clk``) and the read data (on ``clk``) are held in
registers without reset, loaded only when a transfer starts, and stable
while the other side samples them. The ``cfg_clk`` front end is held in
reset while either domain is in reset, so ``cfg_ack`` does not rise while
the core is in reset, but for an access completed just before it (see
:doc:`interface`). It ignores an acknowledge with no request outstanding,
and starts a new request only once the synchronized acknowledge is low.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - ``rst_n``
     - 32 ``clk`` cycles (233 ns)
     - core pipeline (17 stages, of which the last six are cleared six
       cycles later, once the seeds whose record has left are done) and
       handshake, and the front end, which sees the core reset through a
       two-flop synchronizer on ``cfg_clk`` (at least 3 ``cfg_clk``
       cycles)
   * - ``cfg_rst_n``
     - 10 ``cfg_clk`` cycles (250 ns)
     - front end, and a core handshake in flight: the core finishes an
       access it has started (at most 7 ``clk`` cycles), sees the request
       fall (3 cycles), drops its acknowledge, and the front end's
       synchronizer sees it low (3 ``cfg_clk`` cycles), about 170 ns

A reset of one domain alone does the following to a transfer in flight.

- ``rst_n`` alone: the core's registers and counters return to their reset
  values, the seeds whose record has left finish as above, and the front end
  is held in reset with ``cfg_ack`` at 0. A write
  that the core had performed before the reset is lost with the other
  register values, except in an SRAM, where it stays. A request that the
  master still holds is served after the reset, so such a write is then
  performed once more, and a read returns the value after reset.
- ``cfg_rst_n`` alone: the core is not reset. An access that the core has
  started is completed, so a write takes effect wholly or not at all. The
  front end then waits for the core's acknowledge to fall before it takes
  a new request. A request that the master holds through the reset is
  served after it.

In both cases a write takes effect wholly or not at all, and a held
request may be performed twice. Every register write is idempotent (a
counter write clears the counter), so a repeated write leaves the same
state.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 7.27 ns and 25 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns both
   * - ``capture``
     - 0
     - 1
     - 7.27 ns and 25 ns

``test_mode`` bypasses the reset synchronizers, so that resets are
controlled from the pins. At-speed capture runs with ``rst_n`` held high,
and the tester pulses the reset pins only with the clocks stopped or slow,
holding each pin steady around the edges of its clock. A core reset then reaches each unit's
own reset register at the first ``clk`` edge after ``rst_n`` changes, so
``ovl_out_*`` clears at the second edge after it falls and the candidate
outputs, behind the seeds whose record has left, at the eighth, and the
front end acts on ``cfg_rst_n`` at the first ``cfg_clk`` edge. The front end still sees the
core reset through its two-flop synchronizer on ``cfg_clk``. ``scan_en`` drives the test enable of every clock
gate, so all registers shift. There are nine chains, eight on ``clk`` and
one on ``cfg_clk``, so no chain mixes clocks and no lockup latch is needed.
Scan ports are declared in the RTL with their outputs tied low, and the
chains are stitched by location after placement.

Power
-----

Every data register sits behind a ``tyne_clock_gate`` enabled by the valid
bit or write enable of its stage. Only valid bits, synchronizers and a few
control flops run free. At least 90% of flops are gated. SRAMs are enabled
only for a valid read. Where a datapath operand can change while its
result is not used, it is isolated by an AND with the registered valid:
the pairing costs read the slot strips only in a cycle with a seed, and
the ghost-match comparators read the other instance's records only while
an own record is pending.

The power targets (standard-cell power at idle at most 15% of full load,
and at 25% station occupancy at most 40%) are measured on the final
netlist with extracted parasitics, from the bench's workload, idle and
quarter-load runs.

Size
----

``LANES`` is set from the first full synthesis and placement (ORFS, slow
corner Liberty, area-oriented ABC script, commit ``f312119``). The mapped
netlist held 39,347 cells, of which 8,546 were synthesis buffers that the
floorplan removes, so 30,801 logic cells with 5,148 flops. After tie cells,
buffering and detailed placement the placed design held 40,446 cells. 5,776
of them are tie cells: every flop of the kit has a reset pin, so each flop
without a reset gets a ``sg13g2_tiehi`` of its own, and each tied SRAM test
pin a ``sg13g2_tielo``.

From release 1.2 the placement shares the tie cells (Power and size goals
of release 1.2, below); the figures of this section are those of the sizing.

One lane accounts for about 2,750 logic cells and 603 flops, so about 4,000
placed cells with its ties. Two lanes would give about 36,400 placed cells
and four about 44,500, against the plan's 32,000. Two lanes would come
nearer by count, but they give five SRAMs, not the six that the requirements
name, and the plan changes the lane count only for a miss of more than a
third. Three lanes miss by 26% (8% without the tie cells), so ``LANES``
stays at 3. The excess is registers (the Booth-digit product stage, the
per-seed fields carried through the lane pipeline and the slot storage),
not padding.

Power and size goals of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release 1.1 the limits add two goals: sign-off's full-load power
(``power_mw``, the bench's sustained workload at the typical corner) at
most 100.0 mW, and sign-off's placed cells (``placed_cells``, fill left
out) at most 42,000. The RTL stays frozen and the bench and its cases are
locked, so the logic, its activity and the SRAMs' power stay as they were;
both goals must come from the tree and the tie cells, in the frozen
outline.

Power. Release 1.1 drew 116.67 mW in sign-off's ``power``. ``make power``
on the same database split 116.37 mW into 26.36 mW of SRAMs and 90.02 mW of
standard cells, of which OpenSTA's clock group, the tree's buffers and
clock gates, drew 43.35 mW (``runs/power_release_1_1.rst``). The goal
asks for at least 16.7 mW less, all of it from the tree: 38% of the tree's
power. The table of the release 1.1 tree (``runs/clock_tree_power.rst``)
puts 36.9 mW in 1,789 ``sg13g2_buf_16`` and 36.2 mW in the levels at and
next to the leaves, where each buffer drives 3.25 sinks and 37.5 fF on
average. By the kit's typical Liberty a rising edge costs about 0.075 pJ of
internal energy in ``sg13g2_buf_16`` against 0.019 pJ in ``sg13g2_buf_4``
and 0.010 pJ in ``sg13g2_buf_2``, and their inputs load the level above
with 17.0, 3.7 and 2.6 fF. Leaves of the smallest cell that holds the build
slew therefore cut the leaves' internal power by about four to seven times
and the level above them's load by as much. The tree-stage estimate of the
variants (``runs/clock_tree_power.rst``) gave 99.7 mW in total with the
leaves sized and 97.3 mW with the level above them sized too, against
116.4 mW for release 1.1's tree on the same estimate.

Placed cells. Release 1.1 placed 45,655 cells in sign-off's count, 5,776 of
them tie cells, one for each tied pin. The goal asks for at least 3,655
fewer. A tie cell may serve up to Liberty's ``default_max_fanout`` of 8
pins, and the tie output has no other electrical limit in the kit's
Liberty (no timing arc, no capacitance limit). ``flow/tie_share.tcl``
groups the tied pins after global placement, at most 8 pins a cell, each
within 30 um (x plus y) of the cell at the group's centre: on release 1.1's
global placement and on release 1.2's, 5,776 tie cells become 820
(-4,956 cells, 41,920 um2 to 5,951 um2). With 20 um the same placement
kept 1,148. That leaves room for the cells that the sized tree adds (its
balance buffers grew from 394 to between 716 and 1,562 in the variants).

Utilization falls with the tie cells, by about 36,000 um2 or 1.7 points of
the 2,105,865 um2 core, within the own check's window of 49% to 55%
(``plan(utilization)`` 52% with 3% either side).

Spare cells of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the base layers are made, a fix can change metal and vias only. The
block therefore carries spare cells in its base layers, placed with the
logic and tied off, which a later metal-only change wires in. The changes
that a trigger block like this one meets after tape-out set the mix of one
group:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change after tape-out
     - spares it takes
   * - a mask or mode bit on the register port, with its readback
     - a flop with reset (``sg13g2_dfrbpq_1``), a 2:1 mux for the readback,
       NAND, NOR and inverters for the decode
   * - a gate in the former's or a lane's control
     - 2-input NAND and NOR, AOI21, OAI21, XOR and inverters
   * - a setup fix on one path
     - a buffer (``sg13g2_buf_4``) on a long net, or a cloned launch flop
   * - a hold fix on one path
     - a delay cell (``sg13g2_dlygate4sd3_1``)
   * - a port register duplicated
     - a scan flop with reset (``sg13g2_sdfrbpq_1``, the design's own flop),
       which joins a chain by metal
   * - a new enable for a register group
     - a clock gate with test enable (``sg13g2_slgcp_1``)
   * - an antenna on a new long net
     - diodes (``sg13g2_antennanp``), since no cell can be added later

One group is ``plan(spare_group)`` in ``flow/plan.tcl``: one
``sg13g2_sdfrbpq_1``, one ``sg13g2_dfrbpq_1`` and one ``sg13g2_slgcp_1`` in
its lower row, and two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_inv_1`` and ``sg13g2_antennanp`` with one each of
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1`` in its
upper row. That is 17 cells, 72.96 um of row, 275.8 um2, and 36 signal
inputs.

Where the groups go. A spare helps only near the logic that it fixes, since
a long new wire costs the slack that a setup fix is after. We cut the core
into bins of 225 um by 190 um from its lower left corner. Each bin whose
standard cells cover at least 15% of it at global placement gets a group at
the area-weighted centre of those cells (31 bins). The control logic and
the units behind the ports get one more group each, at the centre of their
named cells: ``u_regs``, ``u_cfg_port``, ``u_overlap``, ``u_former`` and
the three lanes (7 groups). ``scripts/spare_sites.tcl`` applies the rule
to a global placement without spares and writes the 38 sites into
``flow/spare_sites.tcl``. The release 1.2 build's global placement served,
since release 1.3's is the same up to the spares. On it, 99% of the
standard cells lie within 226 um (x plus y) of a group and 99.9% within
406 um; the farthest is a scan-out port buffer at 489 um.

Count and area. 38 groups hold 646 spares, 10,480 um2, or 1.8% of the
570,900 um2 of standard cells at global placement. Their 1,368 inputs are
tied low, and tie sharing (at most 8 pins within 30 um) serves them with
about 190 tie cells, so the spares with their tie cells come to about 840
placed cells, inside the 1,000 that the placed-cell goal of release 1.3
(at most 43,000) allows above release 1.2's 42,000. Placed cells without the
spares and their tie cells must stay within 42,000. Utilization rises by
about half a point, inside the window of 49% to 55%.

Insertion. ``flow/spare_insert.tcl`` runs after global placement, in
``flow/global_place_post.tcl``. It comes after scan stitching, so that no
chain takes a spare scan flop, and ahead of tie sharing, so that shared tie
cells serve the spares' inputs. Each group is snapped to the row and site
grid at its site and, where that place is not legal, moved to the nearest
place on rows that is clear of blockages, SRAMs and the other groups. Every
spare is named with the prefix ``spare_`` and its group
(``spare_g07_nand2_1_2``) and is FIRM, so that no later legalisation
moves it. Each input starts on a ``sg13g2_tielo`` of its own, which the
sharing then merges. The flops are so held in reset with their clock low,
and the clock gate's clock is low, so no spare is a clock sink or in a
chain while unused. Outputs stay open. Once the sharing has reconnected
their pins, the spare gates get dont_touch. The flops and the clock gate
get none, because the tree builder refuses a dont_touch register
(ODB-0370) and repair has no path through them to size them.

An unused spare is known by its connections: every input on a net that
only tie cells drive, every output open (``flow/spares.tcl``). The placed
checks and the own checks set aside only such spares, and a spare that a
change has wired in is judged like any other cell.

Floorplan
---------

Data flows west to east. The offset SRAMs stand at the west edge and the
lane SRAMs at the east edge, with the triplet former in the centre column.
The station pins are on the west edge, the candidates on the east edge, the
overlap port on the north edge west of the lane SRAMs, and the register
port, clocks, resets and test pins at the south centre.

Outline
~~~~~~~

``flow/size.tcl`` derives the outline from the synthesized netlist and
prints it in the size log. It takes the mapped standard cells without the
synthesis buffers that the floorplan removes (487,538 um2), adds one tie
cell for every tied pin (41,971 um2) and the growth of 5,148 flops into
their scan twins (74,724 um2), and allows 20% on top for timing repair and
the clock tree, which gives 725,080 um2 of placed cells. With the six SRAMs
(3 x 236.8 x 118.78 plus 3 x 784.48 x 118.78 = 363,923 um2) these must fill
52% of the core, so the core needs at least 2,094,236 um2. The die is 1.5
times as wide as tall, with core margins of 20.16 um (42 sites) at the
sides and 18.90 um (5 rows) at top and bottom. The core height is rounded
up to whole rows and the width follows from the aspect:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 1785.60 x 1179.36 um (312 rows)
   * - die
     - 1825.92 x 1217.16 um
   * - placed utilization with the repair allowance
     - 51.9%

The first estimate of the plan (about 1,600 x 1,070 um) assumed 520,000 um2
of cells after scan and repair. The RTL has more registers than that
estimate, and the tie cells were not in it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``f312119``, the last change to ``rtl/``. The
first whole sign-off runs (``runs/signoff_first.rst``) called for changes to
the constraints, the floorplan and the flow, and none to the RTL. The
outline is fixed at the one ``flow/size.tcl`` derives from that RTL, 52% at
1.5:1, and the rebuild from a clean checkout in run ``place-9`` gave it
again:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 1825.92 x 1217.16 um, 2,222,437 um2
   * - core
     - 1785.60 x 1179.36 um, 2,105,865 um2

A later RTL change needs a reason from a report, a review or a failing
test, and rebuilds the design from synthesis. ``flow/size.tcl`` then keeps
this outline (``plan(frozen_rows)`` and ``plan(frozen_sites)`` in
``flow/plan.tcl``) and prints the outline that it would derive beside it,
and the floorplan places every signal pin where the release 1.3 abstract has
it (``flow/pins_frozen.txt``, written by ``scripts/frozen_pins.py``), so
that the abstract's outline and pins stay as released.

Macros and bands
~~~~~~~~~~~~~~~~

Each column holds three SRAMs. From the top: an SRAM facing down, its band,
the next band, an SRAM facing up, and an SRAM facing down, back to back
with it, above the last band. The bands start at about a third of the
free height each, (1179.36 - 3 x 118.78) / 3 = 274.34 um, and are then
snapped to rows: the last band is 272.16 um high, the back-to-back pair
stands 4.36 um apart (their wells need 1.8 um, rule NW.b1), and the two
upper bands form the 544.32 um channel between two pin edges. The centre column, for the
former, is 1785.60 - 236.8 - 784.48 - 2 x 40 = 684.32 um wide.

Signals cross an SRAM only on Metal5, so each SRAM edge that faces the
centre column has a 40 um hard placement blockage. Back-to-back edges and
edges on the core boundary have none. The rows stop one row (3.78 um)
short of every SRAM edge and 2.40 um short of its sides, which keeps the
pin edges free for pin access and keeps every rail, cell and fill cell off
the SRAM's own Metal1 at its outline. The capture flops sit in the two rows
after a pin edge's gap, under the output pins that drive them. ``flow/macros.tcl``
places the SRAMs by master and unit name, and ``flow/plan.tcl`` holds the
orientations, halos and pin sides that both the flow and the floorplan
check read.

Power grid
~~~~~~~~~~

Metal1 rails (0.44 um) are tied by via stacks to vertical TopMetal1 straps,
5.0 um wide at a 100 um pitch per net with VDD and VSS 50 um apart. The
straps run the full height of the die and are the block's supply pins.
Horizontal Metal5 straps, 2.0 um wide, cross the standard cells at a pitch of
151.20 um (40 rows) per net with VDD and VSS 75.60 um apart, and connect to
TopMetal1 only. Across every SRAM they are denser, 20 um per net, and connect
its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Nothing is drawn on
TopMetal2.

The Metal5 straps run parallel to the rails, and the rails reach TopMetal1
through Metal5. A strap therefore lies between two rails and keeps the Metal5
spacing (0.24 um) from the TopVia1 pads of both (0.62 um tall), otherwise the
grid generator drops those rails' via stacks (``runs/pdn_metal5_cells.rst``).
This allows at most 2.68 um and a pitch of whole rows. A strap on a rail of its
own net would be joined to it by one via stack along the whole rail, a wall of
Metal2 and Metal4 for vertical routes. Since the straps do not touch the rails,
they cannot lower the drop along a rail, where the worst drop lies, and they
only carry current between TopMetal1 straps (under 10 uA each, against the
4 mA that Metal5 allows in 2.0 um). The drop sets no bound on them, and the
pitch follows from the Metal5 tracks that they take from the long horizontal
routes between the stations, the former and the lanes. A 2.0 um strap, as wide
as the SRAM straps, blocks six 0.42 um tracks, so at 40 rows per net the
straps take 3.4% of the Metal5 tracks over the cells. The table gives the
static drop of run ``pdn-cells`` for several pitches, also with the feeds of
the TopMetal1 strap nearest the worst point (x = 1595.16 um, VDD) removed:

.. list-table::
   :header-rows: 1

   * - Metal5 pitch per net over the cells
     - Metal5 tracks taken over the cells
     - worst drop VDD
     - worst drop VSS
     - worst drop VDD, one strap unfed
   * - none
     - 0
     - 8.135 mV (0.75%)
     - 5.768 mV (0.53%)
     - 8.293 mV
   * - 151.20 um (used)
     - 3.4%
     - 8.135 mV (0.75%)
     - 5.768 mV (0.53%)
     - 8.265 mV
   * - 113.40 um
     - 4.5%
     - 8.135 mV (0.75%)
     - 5.768 mV (0.53%)
     - not run
   * - 37.80 um
     - 13.2%
     - 8.132 mV (0.75%)
     - 5.768 mV (0.53%)
     - 8.223 mV

The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps. We assume a 200 um pitch of such crossings on every
TopMetal1 strap, starting 100 um above the die's lower edge, and the
sign-off drop check is fed at exactly those points. The figures above are
static estimates at the slow corner (1.08 V) with those feed points, on the
placed database before the clock tree, with an activity of 0.2 on every net
(59.5 mW). The limit is 3% per rail. The sign-off drop check on the routed
block, with the bench's activity, replaces them.

Clock tree
~~~~~~~~~~

``clk`` enters at the south centre and reaches 5,148 registers, 96% of them
behind 186 clock gates, and the six SRAMs. The tree is built
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/clock_balance.tcl``)
in four steps.

1. Clock gates are split at the SRAMs. A gate whose registers lie on both
   sides of an SRAM (seven of them, the former's lane operands and lane 2's
   later stages, whose registers sit in lane 2's band and above the lane SRAM
   stack) gets a copy for the registers on the far side, placed at their
   centre. Each subtree then stays on one side of the stack.
2. The tree builder clusters at most eight registers within 40 um, and at
   most eight clock gates within 100 um, with buffers every 100 um. Left to
   itself it grouped gates up to 1,569 um apart.
3. A clock sink across an SRAM stack from its driver, with both within the
   stack's width, is taken off that wire. The placement estimate draws such
   a wire straight across the SRAMs, while the router takes it round the
   stack. Ungated sinks (on nets of the ``clk`` root, not behind a clock
   gate) get a buffer at the centre of the far group, fed from the nearest
   tree buffer on their own side of the stack that has a free load and
   arrives no later than the present driver (``feed_stack_crossings``);
   step 4 then delays them into the window. The remaining crossings get a
   buffer 10 um beside the end of the stack that the way round passes
   (``split_stack_crossings``). With the buffer at the stack's end alone,
   lane 2's ungated registers above the stack were clocked up to 1.2 ns
   after the mean, over sign-off's port skew.
4. Any clock pin over 0.16 ns of slew at the slow corner gets a buffer at
   the centre of its slow neighbours, or halfway to them when they lie more
   than 150 um from the driver (beside the stack's end when the wire
   crosses one), which also builds the trunk from the ``clk``
   pin to the tree's root. The registers are then grouped by the clock net
   that reaches them, and every group whose mean arrival at the slow corner
   is more than 0.25 ns before the 97th percentile of the registers' arrivals
   gets a buffer between the net and its registers, one a pass, until it is
   within the window. This balances gated subtrees against ungated ones.

From release 1.2 the tree's buffers are sized to their loads
(``flow/clock_size.tcl``). The tree builder, given the kit's buffers from
``sg13g2_buf_2`` to ``sg13g2_buf_16``, still builds ``sg13g2_buf_16`` only.
Right after step 2, and again after the slew repair of step 4, each buffer
up to ``CLOCK_SIZE_LEVELS`` levels above the leaves (one by default; a leaf
drives a register, a clock gate or an SRAM) gets the smallest of
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` that keeps every pin of its net
within ``CLOCK_SIZE_SLEW``, 0.12 ns at the slow corner. That is below the
build target of 0.16 ns, which leaves room for the slower input that a
smaller driver gives its loads. The buffers are sized from the leaves up,
one depth at a time with a new placement estimate after each, so that each
driver sees its loads' new input capacitance; a second pass from the root
down takes a size up wherever a pin is over the target again. The trunk
above, a few buffers a level, keeps its ``sg13g2_buf_16``: sizing it too
raised the mean register arrival to about 5.6 ns
(``runs/clock_tree_power.rst``). The buffers that steps 3 and 4 add start
as ``sg13g2_buf_8`` and are sized with the rest; each balance buffer and
each SRAM clock buffer is sized to its load as it is added. A group of
registers that launches a path with less setup slack than the balance
window plus ``CLOCK_BALANCE_LAUNCH_MARGIN`` (0.05 ns) is left early by the
balance step. With the leaves sized, the enable of lane 2's output clock
gate missed setup by 0.19 ns at the tree stage, 0.16 ns of it from the
balance buffer in front of the register that launches it. The ECO's clock
buffers (below) stay ``sg13g2_buf_8``: the ECO times the extracted wires,
and a new cell on a load drops its input net's parasitics, so sizing there
would time that net without its wire.

From release 1.3 the balance step shares its buffers and hangs its window
lower. Where every load of a tree net leads only to early groups, and no
other pin is on those groups' nets, one buffer in front of all its loads, at
the highest such net, delays them all by the step that one buffer a group
gives (``CLOCK_BALANCE_HOIST``). The window hung from the 99th percentile
until release 1.2. In the first build with spares about 3% of the
registers, the south half of the former and lane 2's seed stages, arrived
up to 0.24 ns after the rest, one delay buffer of the tree builder deeper
than in release 1.2, and the 99th percentile lay inside that tail, so every
other group was raised into it: 3,133 balance buffers against 1,543
(``runs/spares_first.rst``). The 97th percentile
(``CLOCK_BALANCE_PERCENTILE``) lies below the tail. On that build's
placement, shared buffers alone gave 2,209 balance buffers at the same mean
arrival (3.145 ns) and spread (0.66 ns), and with the 97th percentile 850,
at a mean of 2.960 ns and the same spread (``runs/clock_balance_tail.rst``).

The SRAMs are clocked early on purpose. Each gets a buffer of its own from
a tree buffer whose arrival is at least 0.7 ns before the mean register
arrival, since an SRAM's read path needs the time and its inputs have
several nanoseconds of setup slack to give. Of those buffers the one with
the shortest wire to the SRAM's clock pin is taken, and a buffer on the far
side of the SRAM's pin edge is charged the way round the SRAM. The lane 2
SRAM faces down, away from the other lane SRAMs, and by plain distance its
source lay above the stack, with about 1 mm of wire round it. With the
rule its source lies in lane 2's band, and the SRAM is clocked about 0.9 ns
before the mean at the slow corner, the other five 0.6 to 0.9 ns.

Clock slew is held to 0.20 ns on every clock pin at every corner
(``set_max_transition -clock_path`` in ``flow/sdc/clocks.tcl``). Sign-off
allows 150 ps at the register clock pins at the typical corner. The kit's
clock buffers switch 1.54 times slower at the slow corner than at the
typical one (``sg13g2_buf_8`` and ``sg13g2_buf_16`` output transition at
the same load), so 0.20 ns at the slow corner is 0.13 ns at the typical
corner, 20 ps inside the limit. The tree is built to 0.16 ns on the
placement estimate, which leaves 0.04 ns for the routed wires. The ECO's
first round buffers any pin over 0.18 ns on the extracted wires, and its
later rounds only pins over the 0.20 ns limit, so that they do not move the
clocks of registers whose hold they have just repaired.

The register arrival spread at the slow corner is aimed at 0.35 ns, about
5% of the period. Balancing to 0.25 ns on the placement estimate leaves
0.10 ns for routing. Port registers must lie within 0.5 ns of the mean
arrival at every corner for sign-off, which the same window covers.

Hold is repaired with a margin of 0.05 ns after the tree and at global
route, and of 0.08 ns in the ECO on extracted wires, since the ECO's own
rerouting moves the repaired nets again. The ECO runs in rounds, each a
session of its own on the last round's database and extraction, until a
round finds nothing to fix or fixes nothing, three at most. Each round
also moves any port register more than 0.35 ns after the mean arrival at the
slow corner onto a nearby clock net of the same clock gate whose registers
arrive near the mean (``flow/eco_clock.tcl``). The stage keeps the best of
the routed database and the rounds' outputs, ranked by the kinds of
sign-off miss (setup, hold, clock slew over 0.20 ns), then the slew and
capacitance misses, then the worst slack (``flow/eco_best.py``).

Verification
------------

The model (``model/tyne_model.py``) is written from this document, and
``model/gen_cases.py`` writes each bench run's stimulus and expected
outputs into ``tests/cases/``. The bench (``tb/tyne_mpa_tb.sv``) drives the
stimulus and compares every output in every cycle. The sign-off command
``signoff`` judges the bench, coverage, mutants, equivalence, crossings,
timing, layout and the decks, configured in ``signoff/tyne_mpa.toml``.
