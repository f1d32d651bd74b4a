Power of the release 1.2 run at three loads
===========================================

``make power NUM_CORES=4`` on the final database of the release 1.2 run
(:doc:`release_1_2`), after ``make views`` and beside its sign-off run. It
runs the bench's ``workload``, ``idle`` (``run`` at 1, no clusters) and
``quarter`` (each station valid in a quarter of the cycles) runs on the
views' simulation netlist in Verilator, writes SAIF over each run's steady
window, and reads power in OpenROAD with the flow's typical (nominal) and
slow (capacitance x 1.12) SPEF. Standard cells are the total less the
SRAMs. The clock tree is OpenSTA's clock group (tree buffers and clock
gates), and the flops' own clock-pin power stays with the other cells.
From ``build/power/power.txt``::

   typ_1p20V_25C, mW:
     run               window ns clock tree other cells std cells   SRAMs    total
     workload      284555-288612     24.536      46.392    70.928  26.359   97.287
     idle              2464-6092      6.786       1.143     7.928   0.001    7.930
     quarter       103808-107800     10.779      13.981    24.759   1.051   25.811
     idle 11.2%, quarter 34.9% of the workload's standard-cell power

   slow_1p08V_125C, mW:
     workload      284555-288612     19.775      38.858    58.633  22.309   80.942
     idle              2464-6092      5.462       0.936     6.398   0.005    6.403
     quarter       103808-107800      8.674      11.818    20.492   0.895   21.387
     idle 10.9%, quarter 34.9% of the workload's standard-cell power

Both ratios hold at both corners (idle at most 15%, 25% load at most 40% of
full-load standard-cell power). Against release 1.1
(:doc:`power_release_1_1`), at the typical corner:

.. list-table::
   :header-rows: 1

   * - figure, mW
     - release 1.1
     - release 1.2
   * - clock tree, full load
     - 43.347
     - 24.536
   * - other standard cells, full load
     - 46.668
     - 46.392
   * - standard cells, full load
     - 90.015
     - 70.928
   * - SRAMs, full load
     - 26.359
     - 26.359
   * - total, full load
     - 116.374
     - 97.287
   * - idle, standard cells (share of full load)
     - 10.926 (12.1%)
     - 7.928 (11.2%)
   * - quarter load, standard cells (share of full load)
     - 31.395 (34.9%)
     - 24.759 (34.9%)

The clock tree draws 18.8 mW less at full load, 3.0 mW less at idle and
6.5 mW less at quarter load. The other cells draw 0.28 mW less at full
load. The SRAMs' power is the same, since the RTL, the bench and its
activity are. Sign-off's own ``power`` check gave 97.584 mW at full load
(:doc:`release_1_2`).
