Power of the release 1.3 layout at three loads
==============================================

``make power NUM_CORES=3`` on the final database of the release 1.3 build
in the clone that made the committed views (a clean clone of ``7547249``
finished as :doc:`release_1_3` describes), after ``make views``. Its
``6_final.def`` has the digest committed in
``views/tyne_mpa_components.sha256``, as the release run's has, and its
simulation netlist is the one that ``make views`` writes. The command
runs the bench's ``workload``, ``idle`` (``run`` at 1, no clusters) and
``quarter`` (each station valid in a quarter of the cycles) runs on the
views' simulation netlist in Verilator, writes SAIF over each run's steady
window, and reads power in OpenROAD with the flow's typical (nominal) and
slow (capacitance x 1.12) SPEF. Standard cells are the total less the
SRAMs; the spares are among them. The clock tree is OpenSTA's clock group
(tree buffers and clock gates), and the flops' own clock-pin power stays
with the other cells. From ``build/power/power.txt``::

   typ_1p20V_25C, mW:
     run               window ns clock tree other cells std cells   SRAMs    total
     workload      284555-288612     22.159      46.479    68.638  26.359   94.997
     idle              2464-6092      6.636       1.143     7.779   0.001    7.780
     quarter       103808-107800     10.118      13.998    24.117   1.051   25.168
     idle 11.3%, quarter 35.1% of the workload's standard-cell power

   slow_1p08V_125C, mW:
     workload      284555-288612     17.892      38.932    56.824  22.309   79.133
     idle              2464-6092      5.346       0.938     6.283   0.005    6.289
     quarter       103808-107800      8.153      11.833    19.986   0.895   20.882
     idle 11.1%, quarter 35.2% of the workload's standard-cell power

Both ratios hold at both corners (idle at most 15%, 25% load at most 40% of
full-load standard-cell power). Against release 1.2
(:doc:`power_release_1_2`), at the typical corner:

.. list-table::
   :header-rows: 1

   * - figure, mW
     - release 1.2
     - release 1.3
   * - clock tree, full load
     - 24.536
     - 22.159
   * - other standard cells, full load
     - 46.392
     - 46.479
   * - standard cells, full load
     - 70.928
     - 68.638
   * - SRAMs, full load
     - 26.359
     - 26.359
   * - total, full load
     - 97.287
     - 94.997
   * - idle, standard cells (share of full load)
     - 7.928 (11.2%)
     - 7.779 (11.3%)
   * - quarter load, standard cells (share of full load)
     - 24.759 (34.9%)
     - 24.117 (35.1%)

The clock tree draws 2.4 mW less at full load than in release 1.2, with
850 balance buffers where release 1.2 placed 1,543. The other cells draw
0.09 mW more, the unused spares among them: their inputs are tied, so they
draw leakage only. The SRAMs' power is the same, since the RTL, the bench
and its activity are.
