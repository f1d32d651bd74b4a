Metal-only changes
==================

From release 1.3 the block carries 38 groups of spare cells in its base
layers (:doc:`plan`, Spare cells of release 1.3). A fix after tape-out
wires some of them into the logic and changes metal and vias only. Such a
change is an ECO: a file ``eco/NAME.eco`` that names the connections, applied
by ``eco/apply.tcl`` to a copy of the released routed database, and judged
by a sign-off configuration of its own, ``signoff/eco_NAME.toml``. Any
change of the RTL or the testbench that goes with it is a patch,
``eco/NAME.patch``.

Running an ECO
--------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-paths``
     - lists the launch registers of the base's tightest setup paths and its
       longest nets, each with the nearest unused spare flop or buffer
       (``build/eco_paths.txt``)
   * - ``make eco-variant ECO=NAME``
     - builds the base if it is not up to date, checks it against the
       released digest, applies ``eco/NAME.eco`` and writes the variant's
       final database, DEF, netlist, SPEF, GDS and views
   * - ``make eco-signoff ECO=NAME``
     - the variant's GDS, then ``signoff run signoff/eco_NAME.toml`` and the
       own checks on the variant; ``SIGNOFF_ARGS=--record`` passes
       ``--record`` to the sign-off, which writes the variant's figures into
       ``runs/signoff.csv``
   * - ``make eco-own-checks ECO=NAME``
     - the own checks on the variant alone

The variant is the ORFS flow variant ``eco_NAME``. Its results are in
``build/orfs/results/ihp-sg13g2/tyne_mpa/eco_NAME`` and its logs beside
those of the base. The views, their SPEF and the own checks' work are in
``build/eco_NAME``.

The steps are:

1. The base is the main flow's GDS target, so an up-to-date build does
   nothing. Its ``6_final.def`` must have the digest committed in
   ``views/tyne_mpa_components.sha256`` (``scripts/base_digest.py``), or
   make stops before any change is made.
2. ``eco/apply.tcl`` reads the base's ``6_final.odb``, makes the
   connections and routes the nets that gained or lost a pin. It writes the
   variant's ``6_1_fill.odb`` with the base's SDC as ``6_1_fill.sdc``, and
   ``eco_changes.txt``, which lists the spares taken and the nets routed
   again. The base's scan chain list is copied beside it.
3. ``make do-6_report do-gds`` of the variant writes ``6_final.odb``,
   ``.def``, ``.v``, ``.spef`` and ``.gds``. The variant's DEF must have the
   base's digest too.
4. ``make views`` runs on the variant's files (``VIEWS_ODB``,
   ``VIEWS_GDS``, ``VIEWS_DEF``, ``VIEWS_SPEF_DIR`` and ``VIEWS_DIR``).

The change file
---------------

One command a line. ``#`` starts a comment and a line that ends in ``\``
continues on the next. Names are written as in the netlist or as the
database holds them, so ``u_former.slot_q10[2]$_DFF_P_`` and
``u_former.slot_q10\[2\]$_DFF_P_`` are the same instance. A pin is
``INSTANCE/PIN``. A place (``near``) is ``X Y`` in micrometres or an
instance name. A spare is the nearest unused one of its cell to that place,
by x plus y distance from its centre, among the spares that earlier lines
have not taken.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - effect
   * - ``clone INSTANCE CELL [near PLACE] [tied PIN...] loads PIN...``
     - a spare of ``CELL`` takes the net of every input of ``INSTANCE`` on
       the pin of the same name, except the ``tied`` pins, which stay on
       their tie cell. Its output drives a new net, to which the listed
       loads move from the original's output. Default place: the original.
   * - ``insert NET CELL [CELL...] [near PLACE] loads PIN...``
     - spares of the cells, in a chain from ``NET`` to the listed loads:
       one buffer, or two inverters as a pair. Default place: the centre of
       the loads.
   * - ``spare NAME CELL near PLACE``
     - takes a spare and names it ``NAME`` for the lines below
       (``NAME/PIN``)
   * - ``connect PIN NET``
     - moves the pin onto ``NET``, a new net if there is none of that name
   * - ``disconnect PIN...``
     - takes the pins off their nets

With ``ECO_ROUTE=0`` in its environment the script writes the edited
database without routing it, which tries a change file in seconds, for
example on a placed database with spares.

A new net is named after the spare's output pin, for example
``spare_g07_buf_4_1_X``. The loads of ``clone`` and ``insert`` must be
inputs on the net that they leave, and never a scan pin (``SCD``,
``SCE``): a load moved off a scan path would break the chain in shift mode,
while ``equiv`` and ``rtl``, which hold ``scan_en`` at 0, still pass.

What the script keeps
---------------------

- No cell is added, moved, resized or removed. The cell count is compared
  before and after, and every spare taken must still be FIRM.
- A spare's dont_touch is cleared once it is taken. A pin that leaves a tie
  net leaves the tie cell with its other loads.
- Only the nets that gained or lost a pin lose their wires. The script runs
  ``global_route -start_incremental`` before the edits and
  ``-end_incremental`` after them, then ``detailed_route``. Fill cells stay.
  Note that the router also moves neighbouring wires to clear the
  violations that its first pass finds, so ``frozen`` counts more rerouted
  nets than the change touches.
- Where the router stops on a pin without an access point (DRT-1231), the
  net of that pin loses its wires as well and the route runs again, three
  times at most.
- An antenna violation is mended first by a jumper to a higher layer
  (``repair_antennas -jumper_only``), and then by an unused spare
  ``sg13g2_antennanp`` near the net's loads, two passes at most. A
  violation that is left, or a routing violation in the router's report,
  stops the script.

Sign-off
--------

``signoff/eco_NAME.toml`` includes the locked limits and copies the
design, macros, modes, scan, crossings and power settings of
``signoff/tyne_mpa.toml``: that file also sets ``[files]`` and
``[[rebuilt]]`` for the base, and an included file's settings can't be
overridden. ``[files]`` names the variant's database and GDS, and the
synthesized netlist of the base while the function does not change.
``[frozen]`` starts from the base's ``6_final.odb`` and keeps
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order`` and
``outline``. It can't keep ``logic``, ``netlist`` or ``clock_tree``,
because a cloned register changes the cone of every load that moves to it
and adds a clock sink. ``equiv`` and ``rtl`` prove the function instead.
There is no ``[[rebuilt]]`` row until the variant's views are committed.
``record`` needs a row of ``eco_NAME`` in ``runs/signoff.csv``, written by a
run with ``--record``. The rows of ``signoff/pending`` that name
``tyne_mpa`` do not cover ``eco_NAME``, so a goal that the base misses fails
the ECO's sign-off too.

The own checks run on the variant's database and GDS (``OWN_ODB``,
``OWN_GDS``), read its DEF and chain list beside the database, and keep
their work in ``build/eco_NAME/own``. Note that ``clock_tree`` and
``power_ratios`` take the base's sign-off SPEF
(``build/signoff/tyne_mpa/parasitics``) when it is newer than the
variant's database; otherwise they extract the variant themselves.

A change with a patch
---------------------

``make eco-tree ECO=NAME`` unpacks the committed files into
``build/eco_NAME/tree``, applies ``eco/NAME.patch`` there with ``patch -p1``
and links the tree's ``build`` to this build folder. ``make eco-signoff``
then runs the sign-off from the tree, so that the bench and the RTL checks
see the patched sources; ``files.synth`` of such a change names the netlist
synthesized from the patched RTL.

The trial
---------

``eco/trial.eco`` and ``signoff/eco_trial.toml`` are the trial of the stage
on the release 1.3 layout (:doc:`../runs/eco_trial`). Their instances, nets
and places are those of that base, so they run at commit ``96a9d18`` (tag
``release-1.3``), whose committed digest they check. A later release's base
has another digest, and ``make eco-variant ECO=trial`` stops at the digest
check there; neither the build nor the landing checks run them.
