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

The rule is symmetric, and the sector bit (``CTRL.sector``) decides which
instance acts. In the instance whose sector bit is 1, a seed with at least
one matching record is cancelled: none of its candidates appears, and the
cancel counter is incremented once. The instance whose sector bit is 0
never cancels. The chip sets the bit in exactly one instance, so of two
matching seeds exactly one keeps its candidates. No candidate is dropped
after its record has been sent, so a cancelled seed always has a surviving
twin. An instance in reset sends no records, and the other then cancels
nothing.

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
   * - overlap record out, in flops at the north pins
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
to 1, and the BIST inputs are tied inactive in the wrappers. A macro is
enabled only for a valid read or for a register-port access.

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
     - core pipeline (17 stages) and handshake, and the front end, which
       sees the core reset through a two-flop synchronizer on
       ``cfg_clk`` (at least 3 ``cfg_clk`` cycles)
   * - ``cfg_rst_n``
     - 10 ``cfg_clk`` cycles (250 ns)
     - front end, and a core handshake in flight: the core finishes an
       access it has started (at most 7 ``clk`` cycles), sees the request
       fall (3 cycles), drops its acknowledge, and the front end's
       synchronizer sees it low (3 ``cfg_clk`` cycles), about 170 ns

A reset of one domain alone does the following to a transfer in flight.

- ``rst_n`` alone: the core's registers and counters return to their reset
  values, and the front end is held in reset with ``cfg_ack`` at 0. A write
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
controlled from the pins. ``scan_en`` drives the test enable of every clock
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

The cell count of the first synthesis, and the choice of ``LANES`` that it
supports, are recorded here once the first synthesis has run.

Floorplan
---------

Data flows west to east. The floorplan, its derivation and the power grid
are described here once the first placement has run.

Verification
------------

The model (``model/tyne_model.py``) is written from this document, and
``model/gen_cases.py`` writes each bench run's stimulus and expected
outputs into ``tests/cases/``. The bench (``tb/tyne_mpa_tb.sv``) drives the
stimulus and compares every output in every cycle. The sign-off command
``signoff`` judges the bench, coverage, mutants, equivalence, crossings,
timing, layout and the decks, configured in ``signoff/tyne_mpa.toml``.
