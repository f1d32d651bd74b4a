Power of the release 1.4 layout at three loads
==============================================

``make power`` on the final database of the release 1.4 build in the clone
that made the committed views (a clean clone of ``91d210a``, updated to
``6609df8``, whose ECO stage ran again at ``45aeaa2``; :doc:`release_1_4`),
after ``make views``. Its ``6_final.def`` has the digest committed in
``views/tyne_mpa_components.sha256``, as the release run's has, and its
simulation netlist is the one that ``make views`` writes. The command runs
the bench's ``workload``, ``idle`` (``run`` at 1, no clusters) and
``quarter`` (each station valid in a quarter of the cycles) runs on the
views' simulation netlist in Verilator, writes SAIF over each run's steady
window, and reads power in OpenROAD with the flow's typical (nominal) and
slow (capacitance x 1.12) SPEF. Standard cells are the total less the
SRAMs; the spares are among them. The clock tree is OpenSTA's clock group
(tree buffers and clock gates), and the flops' own clock-pin power stays
with the other cells. From ``build/power/power.txt``::

   typ_1p20V_25C, mW:
     run               window ns clock tree other cells std cells   SRAMs    total
     workload      284555-288612     21.451      46.476    67.927  26.359   94.286
     idle              2464-6092      6.286       1.239     7.524   0.001    7.526
     quarter       103808-107800      9.675      14.192    23.867   1.051   24.918
     idle 11.1%, quarter 35.1% of the workload's standard-cell power

   slow_1p08V_125C, mW:
     workload      284555-288612     17.335      38.911    56.246  22.309   78.555
     idle              2464-6092      5.059       1.014     6.073   0.005    6.078
     quarter       103808-107800      7.795      11.993    19.788   0.895   20.684
     idle 10.8%, quarter 35.2% of the workload's standard-cell power

Both ratios hold at both corners (idle at most 15%, 25% load at most 40% of
full-load standard-cell power). Against release 1.3
(:doc:`power_release_1_3`), at the typical corner:

.. list-table::
   :header-rows: 1

   * - figure, mW
     - release 1.3
     - release 1.4
   * - clock tree, full load
     - 22.159
     - 21.451
   * - other standard cells, full load
     - 46.479
     - 46.476
   * - standard cells, full load
     - 68.638
     - 67.927
   * - SRAMs, full load
     - 26.359
     - 26.359
   * - total, full load
     - 94.997
     - 94.286
   * - idle, standard cells (share of full load)
     - 7.779 (11.3%)
     - 7.524 (11.1%)
   * - quarter load, standard cells (share of full load)
     - 24.117 (35.1%)
     - 23.867 (35.1%)

The 113 flops that the change adds (seed values in the overlap pipeline and
the tail reset's history) sit behind the pending stages' clock gates or
shift the synchronized reset, and the clock tree draws 0.7 mW less than in
release 1.3.
