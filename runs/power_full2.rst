Power of full-2 at three loads
==============================

``make power`` (``flow/views.mk``) on run ``full-2``'s final database, the
GDS that the flow of commit ``8163f02`` rebuilt and that the README describes
at commit ``712cd27``, from a copy in ``/var/cache/tyne-mpa/views-dev/db``,
with the scripts of commit ``0d5e47e``::

   D=/var/cache/tyne-mpa/views-dev
   make views power BUILD=$D/wt-build VIEWS_ODB=$D/db/6_final.odb \
     VIEWS_GDS=$D/db/6_final.gds VIEWS_SPEF_DIR=$D/wt-spef -j 6

It runs ``scripts/power_ratios.py --corners typ,slow`` on the views'
simulation netlist (``build/views/tyne_mpa.v``, no fill or antenna cells) with
the views' typical SPEF (nominal extraction, equal to the sign-off run's) and
slow SPEF (capacitance x 1.12). The bench's ``workload``, ``idle`` (``run`` at
1, no clusters) and ``quarter`` (each station valid in a quarter of the
cycles) runs pass in Verilator on that netlist, and each writes SAIF over its
steady window; OpenROAD reads the SAIF (99.2% of pins annotated: the antenna
diodes' pins are not in the simulation netlist) with the functional SDC and
reports power by OpenSTA's groups. It took 5 min 47 s with 6 jobs.

Figures
-------

mW; standard cells are the total less the SRAMs, and the clock tree is
OpenSTA's clock group (tree buffers and clock gates; the flops' clock-pin
power stays with the other cells):

.. list-table::
   :header-rows: 1

   * - corner, run
     - window (ns)
     - clock tree
     - other cells
     - standard cells
     - SRAMs
     - total
   * - typical, full load (``workload``)
     - 284,555 to 288,612
     - 40.834
     - 46.460
     - **87.294**
     - 26.359
     - 113.653
   * - typical, 25% load (``quarter``)
     - 103,808 to 107,800
     - 16.326
     - 13.983
     - **30.309**
     - 1.051
     - 31.360
   * - typical, idle
     - 2,464 to 6,092
     - 9.230
     - 1.150
     - **10.379**
     - 0.001
     - 10.381
   * - slow, full load
     - 284,555 to 288,612
     - 32.509
     - 39.080
     - 71.588
     - 22.309
     - 93.898
   * - slow, 25% load
     - 103,808 to 107,800
     - 13.032
     - 11.864
     - 24.895
     - 0.895
     - 25.791
   * - slow, idle
     - 2,464 to 6,092
     - 7.409
     - 0.948
     - 8.357
     - 0.005
     - 8.362

Ratios of standard-cell power to full load:

.. list-table::
   :header-rows: 1

   * - corner
     - idle (limit 15%)
     - 25% load (limit 40%)
   * - typical
     - 11.9%
     - 34.7%
   * - slow
     - 11.7%
     - 34.8%

The verdict line::

   power_ratios: PASS: typ idle 11.9%, quarter 34.7% of 87.29 mW; slow idle 11.7%, quarter 34.8% of 71.59 mW, 6_final.odb

The typical figures equal those of the own check ``power_ratios`` in
``full-2`` (:doc:`signoff_second`), which simulated the netlist written from
the database and read the sign-off run's typical SPEF. The slow corner draws
less, not more: its supply is 1.08 V against 1.2 V, and dynamic power falls
with the square of it (0.81; the standard cells give 0.82). The clock tree
is 47% of the standard cells' power at full load and 89% at idle, where only
the tree, the clock gates and the free-running flops switch.
