Tyne-MPA interface
==================

This page gives what is seen at the ports and in the registers of
``tyne_mpa``, fully enough to verify the block from. The behaviour behind
the ports is in :doc:`plan`. ``LANES`` is 3.

Ports
-----

Every port is synchronous to the clock named in the table, except the two
reset pins. Inputs are registered at the pins and outputs come from flops,
with no logic between flop and pin on the station, candidate and overlap
interfaces.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 7.27 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``stK_valid`` (K = 1, 2, 3)
     - in
     - 1
     - ``clk``
     - west
     - a cluster is at the station-K pins in this cycle
   * - ``stK_ring``
     - in
     - 1
     - ``clk``
     - west
     - ring bit
   * - ``stK_strip``
     - in
     - 7
     - ``clk``
     - west
     - strip, 0 to 127
   * - ``stK_qminus``, ``stK_qzero``, ``stK_qplus``
     - in
     - 10 each
     - ``clk``
     - west
     - unsigned charges of the strips below, at and above
   * - ``stK_crossing``
     - in
     - 4
     - ``clk``
     - west
     - bunch-crossing tag
   * - ``cand_valid``
     - out
     - ``LANES``
     - ``clk``
     - east
     - lane k carries a candidate in this cycle
   * - ``cand_data``
     - out
     - 32 ``LANES``
     - ``clk``
     - east
     - candidate of lane k in bits 32k+31 to 32k, 0 when not valid
   * - ``ovl_out_valid``, ``ovl_out_data``
     - out
     - 1, 23
     - ``clk``
     - north
     - overlap record to the other instance, data 0 when not valid
   * - ``ovl_in_valid``, ``ovl_in_data``
     - in
     - 1, 23
     - ``clk``
     - north
     - overlap record from the other instance
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 25 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - transfer request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - south
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - transfer acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - read data while ``cfg_ack`` is 1 for a read, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - south
     - scan chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``

The station inputs are valid-only with no backpressure. A cluster is taken
in a cycle with ``stK_valid`` at 1 while ``CTRL.run`` is 1 and the core is
out of reset. Other fields are not read in a cycle without a valid
cluster.

Register port protocol
----------------------

A transfer is a four-phase handshake on ``cfg_clk``.

1. The master drives ``cfg_write``, ``cfg_addr`` and (for a write)
   ``cfg_wdata``, and raises ``cfg_req``. It holds all of them stable until
   it sees ``cfg_ack`` at 1.
2. The block raises ``cfg_ack`` once the access has been performed in the
   core. For a read, ``cfg_rdata`` carries the data in every cycle in which
   ``cfg_ack`` is 1.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The master raises the next ``cfg_req``
   only after it has seen ``cfg_ack`` at 0.

The number of cycles between the phases depends on the two clocks and is
not fixed. With both clocks at their nominal periods ``cfg_ack`` rises four
to nine ``cfg_clk`` cycles after ``cfg_req`` (the most for an SRAM access),
and falls one to two cycles after ``cfg_req`` falls. Both counts start at the
``cfg_clk`` edge after which ``cfg_req`` changed. A master should allow
at least 64 ``cfg_clk`` cycles before it treats a missing acknowledge as a
fault.

While either reset is active, or while the front end is leaving reset,
``cfg_ack`` is 0 and no request is taken. The front end sees the core's
reset through a two-flop synchronizer, so for an access that the core
completed just before its reset, ``cfg_ack`` can still rise within three
``cfg_clk`` edges of the core entering reset. Likewise it can rise within
three ``cfg_clk`` edges after ``cfg_rst_n`` falls, for an access that the
core has performed. The access was performed, so that acknowledge is true.
A request that the master holds through a reset is served after the reset
ends. What a reset does to a
transfer in flight is given in :doc:`plan` (Clocks, resets and modes): a
write takes effect wholly or not at all, and may be performed twice.

Register map
------------

Addresses are word addresses. All registers reset to 0, so ``STATUS``
reads 0x2 (idle) after reset. Unused bits read
as 0 and are ignored on writes. An address outside the table reads as 0,
and a write there has no effect, even while running (0x1300 to 0x13FF and
0x2600 to 0x27FF are such holes, and an access there is never refused).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``CTRL``
     - read/write
     - 0 ``run``, 1 ``sector``
   * - 0x0001
     - ``STATUS``
     - read, write 1 to clear bit 0
     - 0 ``refused`` (sticky: an SRAM access was refused), 1 ``idle``
       (read only: no cluster, seed, own record or candidate is in flight.
       A seed without a pairing counts until its evaluation (cycle s + 10),
       one with a pairing until its candidates leave (s + 17). Points kept
       in the crossing slots and records from the other instance do not
       count.)
   * - 0x0004
     - ``DROP1``
     - read, any write clears
     - 15:0 station-1 points dropped from full slots
   * - 0x0005
     - ``DROP3``
     - read, any write clears
     - 15:0 station-3 points dropped from full slots
   * - 0x0006
     - ``EVICT1``
     - read, any write clears
     - 15:0 station-1 slots evicted
   * - 0x0007
     - ``EVICT3``
     - read, any write clears
     - 15:0 station-3 slots evicted
   * - 0x0008
     - ``CANCELS``
     - read, any write clears
     - 15:0 seeds cancelled by ghost cancellation
   * - 0x0009
     - ``REFUSALS``
     - read, any write clears
     - 15:0 SRAM accesses refused
   * - 0x0010 + e
     - ``WEIGHTe`` (e = 0 to 3)
     - read/write
     - 15:0 w1, 31:16 w3 of eta region e, signed Q1.15
   * - 0x0014
     - ``ROAD``
     - read/write
     - 8e+7 to 8e: road width of eta region e
   * - 0x0015
     - ``OVERLAP``
     - read/write
     - 15:0 ``tolerance`` in 1/256 strip, 17:16 ``min_lanes``
   * - 0x1000 + 0x100 (K - 1) + n
     - offset SRAM of station K, word n (0 to 255)
     - read/write, stopped only
     - 15:0 signed offset; reads give 31:16 as 0
   * - 0x2000 + 0x200 k + 2n + h
     - LUT SRAM of lane k, word n, half h
     - read/write, stopped only
     - h = 0: word bits 31:0, h = 1: word bits 63:32

Counters are 16 bits wide and stop at 0xFFFF. A read returns the value of
one core cycle between the rise of ``cfg_req`` and the rise of ``cfg_ack``.
A drop or an eviction is counted in cycle 3 of its point, and a cancellation
in cycle s + 18 of its seed. The six counters count from reset, and a write
of any value to a counter clears it.

Ordering at shared resources
----------------------------

Wherever two requests can meet on one register, counter or SRAM, the
outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - register port access to an SRAM while ``CTRL.run`` is 1 or
       ``STATUS.idle`` is 0
     - the transfer completes with no effect; a read returns 0;
       ``STATUS.refused`` is set and ``REFUSALS`` is incremented; the
       datapath's reads are not disturbed
   * - register port access to an SRAM while stopped and idle
     - performed; the datapath makes no request then, so none is lost
   * - a counter write and an increment in the same core cycle
     - the write wins: the counter is 0 afterwards and that increment is
       lost
   * - a write to ``STATUS`` that clears ``refused`` and a refusal in the
       same cycle
     - cannot happen: one transfer is in the core at a time
   * - a ``WEIGHTe``, ``ROAD`` or ``OVERLAP`` write while ``run`` is 1
     - all bits of the register change in one core cycle; see the window
       below
   * - ``CTRL.run`` written 1 to 0, or 0 to 1, under traffic
     - see the window below; a cluster that is taken is processed to the
       end
   * - an overlap record and the other instance's reset
     - records sent before its reset are matched as usual; it sends none
       while in reset and until its own seeds arrive after it
   * - an overlap record and the own reset
     - an own seed whose record has left finishes: it is matched with the
       records at the pins up to its cycle s + 15 and delivers its
       candidates, or is cancelled, with the ``CTRL.sector`` and
       ``OVERLAP`` values that it took, and that cancellation is not
       counted; an own seed whose record has not left is dropped and sends
       none; the record history is cleared once the finishing seeds are
       done, records at the pins after that are ignored while in reset, and
       matching starts afresh from the first record registered after the
       reset

Window of a register write while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core performs a write between the cycle in which ``cfg_req`` rises at
the pins and the cycle in which ``cfg_ack`` rises. The master cannot see
which core cycle that is, so the outcome is stated around the handshake.
A seed at the station-2 pins in cycle *s*

- uses the old value of a ``WEIGHTe``, ``ROAD`` or ``OVERLAP`` register,
  or of ``CTRL.sector``, when cycle *s + 17* ends before ``cfg_req`` rises,
- uses the new value when cycle *s* begins after ``cfg_ack`` has risen, and
- otherwise may use either value, for each register apart, but never a
  mixture of old and new bits of one register.

Likewise, a cluster at the pins before ``cfg_req`` rises is taken or
ignored by the old ``CTRL.run``, one after ``cfg_ack`` rises by the new
value, and one in between by either.

Overlap exchange between the two instances
------------------------------------------

``ovl_out_*`` of one instance drives ``ovl_in_*`` of the other, with one
``clk`` cycle of delay including the chip's repeated wire and merge logic
(4.7 ns of output delay and 4.7 ns of input delay at the block's pins).
Both instances run on the same ``clk``. The chip sets ``CTRL.sector`` to 1
in exactly one of them, and programs the same ``OVERLAP`` value in both.
