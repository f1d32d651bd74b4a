Integration notes
=================

The chip holds two instances of ``tyne_mpa``, one per trigger sector, both
on one ``clk``. Each takes its three station links on the west edge and
sends its candidates from the east edge, and the two exchange one overlap
record a cycle across their north edges. This page gives what the chip must
provide around them. The behaviour is in :doc:`plan`, and the ports,
registers and protocols are in :doc:`interface`.

The rules and budgets in the text come from the plan and the flow scripts,
so they hold for any rebuild of the layout. Figures measured on a layout
(clock arrivals, drop, pin positions, chain lengths and the port timing of
the views) are all in the table of the last section, which
``make layout_figures`` writes from the reports of the last run, and each
names the report it comes from.

Placement
---------

The block is 1825.92 x 1217.16 um, fixed since RTL freeze. We place the two
instances one above the other with their north edges facing each other
across a channel in the middle of the die. The lower instance is placed as
drawn (R0, DEF orientation ``N``) and the upper one mirrored about its
horizontal axis (MX, DEF orientation ``FS``). Both then keep their station
pins on the west edge and their candidate pins on the east edge, towards
the sorter, and the mirror keeps every x coordinate, so the supply straps
of the two instances line up.

The overlap pins sit on the north edge of the centre column
(``flow/pins.tcl``), ``ovl_in_*`` in its western half and ``ovl_out_*`` in
its eastern half. Across the channel, each ``ovl_out_*`` group therefore
faces the other instance's ``ovl_in_*`` group a few hundred micrometres to
the west, and the two record paths cross each other once in the channel.
The pin positions of the current layout are in the table. Every signal
pin is where the release 1.3 abstract has it, since a rebuild places the
pins from that abstract (:doc:`plan`, RTL freeze).

The LEF that ``make views`` writes declares no ``SYMMETRY``. A placer that
honours that allows R0 only, so the upper instance is placed by the chip's
floorplan script as a fixed instance in ``FS``.

Overlap exchange
----------------

``ovl_out_valid`` and ``ovl_out_data`` of one instance drive
``ovl_in_valid`` and ``ovl_in_data`` of the other, with one ``clk`` cycle
from register to register, through whatever repeated wire and merge logic
the chip puts between them. Exactly one instance must have ``CTRL.sector``
at 1, and both must be given the same ``OVERLAP`` value (:doc:`interface`,
Overlap exchange between the two instances).

The block's constraints leave 4.7 ns of the 7.27 ns period outside the
block at each overlap pin (``flow/sdc/interfaces.tcl``), counted from the
mean clock arrival at the block's registers, and hold back 0.22 ns of setup
uncertainty (``flow/sdc/clocks.tcl``). Each instance keeps
7.27 - 0.22 - 4.7 = 2.35 ns for its own part, from its clock to the
``ovl_out_*`` pin when it sends, and from the ``ovl_in_*`` pin to its
register with setup when it receives. Note that
the 4.7 ns at a pin is the whole path outside that instance, so it holds
the other instance's 2.35 ns as well as the chip's part. The chip's wire
and merge logic get the rest, 4.7 - 2.35 = 2.35 ns from pin to pin, in
each direction, at the slow corner:

.. list-table::
   :header-rows: 1

   * - part of the record path
     - budget
   * - sending instance, mean clock arrival to ``ovl_out_*`` pin
     - 2.35 ns
   * - chip, ``ovl_out_*`` pin to the other instance's ``ovl_in_*`` pin
     - 2.35 ns
   * - receiving instance, ``ovl_in_*`` pin to register, with setup
     - 2.35 ns
   * - setup uncertainty of the path
     - 0.22 ns
   * - period
     - 7.27 ns

The split assumes that both ``clk`` pins see the edge at the same time.
Both instances are copies of one layout, so their insertion delays are
equal, and any skew that the chip's tree leaves between the two ``clk``
pins comes out of the chip's 2.35 ns. The minimum delays are 0 at both
pins, so with the two ``clk`` pins in step the path needs no minimum delay
outside the blocks. Skew between them must be covered by the wire's own
minimum delay.

The hand-off Liberty views give the timing of the actual layout, and the
table at the end gives the room that they leave the chip for the record
path at the slow corner and the hold margin at the fast corner. The chip's
part is designed to the 2.35 ns budget, since every layout that passes
sign-off keeps its own parts within theirs, and the chip is then timed with
the views.

Station links and candidates
----------------------------

The station inputs are registered at the pins and have 3.3 ns of input
delay, and the candidates come from registers at the pins with 3.6 ns of
output delay, both counted from the mean ``clk`` arrival in the block. The
slot rules of the triplet former hold only if the station links keep three
bounds (:doc:`plan`, Link requirements):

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
that the model shows, but never corrupts other crossings. The third bound
is the window of the ghost cancellation (:doc:`plan`, Ghost cancellation)
and concerns the links of both sectors together.

Clocks
------

Both instances run on the same ``clk`` (7.27 ns). ``cfg_clk`` (25 ns) is
asynchronous to it and may be shared between the instances. Both clocks
must run while either reset is asserted, because both resets are
synchronized on assertion as well as on release. Outside reset either clock
may stop while no register transfer is open, and the block keeps its state.

Every port budget of the block counts from the mean arrival of its clock at
the block's registers, which lies one insertion delay after the clock pin.
The chip's tree balances to it: the edge must reach the block's ``clk`` pin
earlier than the chip's registers at the other end of the station and
candidate links by the ``clk`` insertion delay of the table, and likewise
for ``cfg_clk`` and the register port. In a tree builder this is the
block's clock pin given its insertion delay as a sink delay. The table's
figures were measured with a ``sg13g2_buf_4`` driving each clock pin, as in
``flow/sdc/environment.tcl``, and a stronger driver gives a little less.
The Liberty views already hold the insertion delay in their arcs, so the
chip's own timing with them needs no latency for the block.

The six SRAMs are clocked early on purpose (:doc:`plan`, Clock tree). Each
has a buffer of its own (``sram_clkbuf_*``) taken from a tree buffer ahead
of the mean register arrival, so that the read access fits the cycle. The
SRAM clock pins are inside the block and need nothing from the chip. The
table gives their arrivals beside those of the registers, so that the gap
is not mistaken for skew.

Resets and start-up
-------------------

Each domain has an active-low reset, synchronized in the block. With both
clocks running, the resets must stay low for at least:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 32 ``clk`` cycles (233 ns)
   * - ``cfg_rst_n``
     - 10 ``cfg_clk`` cycles (250 ns)

The two resets need no order. The register-port front end is held in reset
while either domain is, and leaves it only after both are released
(:doc:`plan`, Clocks, resets and modes). An instance in reset sends no
overlap records, and its twin then cancels nothing. A seed whose record has
left finishes through a reset of its own instance, delivering its
candidates or taking its cancel decision, so a reset of either instance, or
of both, neither loses nor doubles a muon whose two seeds both sent their
records. The candidate outputs of an instance in reset therefore clear only
at the tenth or eleventh ``clk`` edge after ``rst_n`` falls. Drive ``rst_n``
of both instances from one net and release them in the same cycle. A start
from power-up runs as follows:

1. Run both clocks, and hold ``rst_n`` and ``cfg_rst_n`` low for at least
   their minimum times. ``scan_en`` and ``test_mode`` are 0.
2. Release both resets. The core leaves reset three to four ``clk`` edges
   after ``rst_n`` rises, and ``cfg_ack`` stays 0 until the front end has
   left reset too. A request that the master raises meanwhile is served
   afterwards.
3. With ``CTRL.run`` at 0, load the offset and lookup SRAMs and the
   ``WEIGHTe``, ``ROAD`` and ``OVERLAP`` registers through the register
   port, with the same ``OVERLAP`` in both instances, and set
   ``CTRL.sector`` to 1 in exactly one of them.
4. Set ``CTRL.run`` to 1 in both instances.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``, given in
:doc:`interface`, sections Register port protocol, Register map, Ordering
at shared resources and Window of a register write while running. Its
ports have 10 ns of input and output delay, counted from the mean
``cfg_clk`` arrival in the block. A master should treat a missing
acknowledge after 64 ``cfg_clk`` cycles as a fault, and it can reach an
SRAM only while ``CTRL.run`` is 0 and the pipeline is idle.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 5.0 um wide at a
pitch of 100 um per net, with VDD and VSS 50 um apart (``flow/pdn.tcl``).
They run the full height of the block, from y = 0 to 1217.16 um. There are
18 of each net, VSS centred at x = 45.16 + 100 k um and VDD at
x = 95.16 + 100 k um for k = 0 to 17, as the DEF of the release run has them.
Below TopMetal1 the block has its own grid (:doc:`plan`, Power grid).

The chip feeds the block where its horizontal TopMetal2 straps cross the
block's straps, with TopVia2 from each chip strap to the block straps of
its own net. The crossings must be at most 200 um apart along every block
strap, as in the drop check of sign-off, which feeds every strap at
y = 100, 300, 500, 700, 900 and 1100 um, 108 points a rail
(``signoff/tyne_mpa.toml``, power sources, generated by
``scripts/power_sources.py``). A finer pitch only lowers the drop. In the
mirrored instance the same pitch falls at other heights, which the drop
check has not been run with.

The static drop limit is 3% per rail, from the chip's supply to the
block's cells. The block's share is the drop inside the block from the
crossings, which sign-off measures (table), and the chip's grid from its
supply to the crossings must stay within the rest.

TopMetal2 is free over the whole block, which draws nothing on it. The
chip's straps there keep the kit's rule TM2.bR: two TopMetal2 lines keep
5 um apart where one of them is wider than 5 um and they run side by side
for over 50 um.

Keep-outs
---------

- Metal1 to Metal5 are the block's own inside its outline. The LEF covers
  them with obstructions over the whole outline, and the chip routes
  nothing there.
- TopMetal1 inside the outline holds only the supply straps. The LEF has no
  obstruction on it, so that the chip's TopVia2 can land on the straps, and
  the chip's signal routes must therefore be kept off TopMetal1 over the
  block.
- TopMetal2 is the chip's, under rule TM2.bR.
- No placement halo is needed around the block for wells, because its rows
  stop 20.16 um inside the west and east edges and 18.90 um inside the
  north and south edges (:doc:`plan`, Outline). The signal pins lie on the
  outline, on Metal2 at the north and south edges and Metal3 at the west
  and east edges, and are reached from outside it.

SRAM test and delay pins
------------------------

The wrappers tie the test and delay inputs of all six SRAMs inside the
block, through tie cells, so none of them reaches a pin:

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - tied to
   * - ``A_DLY``
     - 1
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0

The chip therefore has no BIST access to the SRAMs. They can be tested
through the register port, by writing and reading back every word while the
datapath is stopped. Scan covers the request and capture registers around
them.

Test
----

There are nine scan chains, ``scan_in[k]`` to ``scan_out[k]``, all of whose
pins are on the south edge. Chains 0 to 7 shift on ``clk`` and chain 8 on
``cfg_clk``, so no chain mixes clocks. The chains are stitched by location
after placement, so their lengths change with the layout and are in the
table. ``test_mode`` is 1 for the whole of a test and bypasses the reset
synchronizers, so the resets act straight from their pins. Scan shift and
capture overwrite SRAM words, so the SRAMs are loaded again after a test
(start-up, step 3).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - shift
     - 1
     - 1
     - both 40 ns
     - held high
   * - capture
     - 0
     - 1
     - 7.27 ns and 25 ns
     - ``rst_n`` held high

In shift, ``scan_en`` drives the test enable of every clock gate, so every
register shifts, and every port is timed with a quarter of the 40 ns cycle
(10 ns) outside the block. Each chain shifts on its own clock alone and
holds while only the other clock runs (own check ``scan_shift``).
At-speed capture needs ``rst_n`` high, because the block's capture timing
holds it there. Patterns that pulse a reset do so with the clocks stopped
or slow, holding each reset steady around the edges of its clock. Every
mode's constraints hold ``scan_en`` and ``test_mode`` constant, so no
change of either is timed, and the tester changes them only while both
clocks are stopped.

Spare cells
-----------

The block carries groups of spare cells in its base layers, with their
inputs tied low and their outputs open, so that a fix after tape-out can be
made in metal and vias alone (:doc:`plan`, Spare cells of release 1.3).
``make views`` writes two files for it into ``build/views``.
``tyne_mpa_spares.txt`` lists every spare with its cell, group, place in
micrometres and orientation (as OpenDB names it, R0 and MX for the DEF's
``N`` and ``FS``), and sums the spares and their tie cells. A metal-only
change is planned on it, from the unused spares of the right cell nearest
the logic to be fixed. The file is written only when every spare is still
where the insertion stage placed it.

``tyne_mpa_components.sha256`` holds the component count and a SHA-256
over every component of the final DEF, fill included, by name, cell,
status, place and orientation. It identifies the base layers of the layout
that was taped out. A metal-only change must fit them, so the DEF of the
changed layout must give the same digest, which
``scripts/base_digest.py DEF --check tyne_mpa_components.sha256`` confirms.

Hand-off views
--------------

``make views`` (``flow/views.mk``) builds the views from the final database
into ``build/views`` and then checks them against the layout. The LEF, the
Liberty files and the stand-alone SDCs are kept under ``views/``, and
sign-off's ``rebuilt`` check compares them with a fresh build.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``tyne_mpa.gds``
     - a copy of the final GDS
   * - abstract, signal pins, obstructions on Metal1 to Metal5, supply
       pins on TopMetal1
     - ``tyne_mpa.lef``
     - ``flow/views/physical.tcl``
   * - netlist for simulation and timing, and for LVS (with the physical
       cells and supplies)
     - ``tyne_mpa.v``, ``tyne_mpa_lvs.v``
     - ``flow/views/physical.tcl``
   * - Liberty, slow, typical and fast
     - ``tyne_mpa_slow.lib``, ``tyne_mpa_typ.lib``, ``tyne_mpa_fast.lib``
     - ``flow/views/liberty.tcl``, an openroad session per corner, with
       ``flow/sdc/views.sdc`` (no port drivers or loads)
   * - parasitics by corner
     - ``tyne_mpa_slow.spef``, ``tyne_mpa_typ.spef``, ``tyne_mpa_fast.spef``
     - ``flow/extract.tcl``, ``flow/views/extract_typ.tcl``
   * - constraints of each mode, standing alone
     - ``tyne_mpa_func.sdc``, ``tyne_mpa_shift.sdc``,
       ``tyne_mpa_capture.sdc``
     - ``flow/views/flatten_sdc.tcl``

The Liberty views are of the functional mode. ``scan_en`` and ``test_mode``
have no arcs there, so the chip times test modes flat, with the netlist,
the SPEF and the mode's stand-alone SDC. Each stand-alone SDC writes the
block's port budgets as plain delays by corner. The checks that end
``make views`` (``view_pins``, ``view_timing`` and ``view_sdc``) and their
results in the release run are in :doc:`release`, and the run record
*Hand-off views of full-2* shows each of them failing on a damaged view.
A copy of a database can be given by name, for example
``make views VIEWS_ODB=DIR/6_final.odb VIEWS_GDS=DIR/6_final.gds
VIEWS_SPEF_DIR=DIR VIEWS_DIR=OUT``.

.. include:: layout_figures.rst
