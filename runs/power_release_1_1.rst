Power of the release 1.1 run at three loads
===========================================

``make power NUM_CORES=2`` on the final database of the release 1.1 run
(:doc:`release_1_1`), after ``make views`` and beside its sign-off run. It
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
     workload      284555-288612     43.347      46.668    90.015  26.359  116.374
     idle              2464-6092      9.778       1.148    10.926   0.001   10.928
     quarter       103808-107800     17.317      14.078    31.395   1.051   32.446
     idle 12.1%, quarter 34.9% of the workload's standard-cell power

   slow_1p08V_125C, mW:
     workload      284555-288612     34.420      39.196    73.616  22.309   95.925
     idle              2464-6092      7.816       0.946     8.762   0.005    8.767
     quarter       103808-107800     13.782      11.930    25.712   0.895   26.608
     idle 11.9%, quarter 34.9% of the workload's standard-cell power

Both ratios hold at both corners (idle at most 15%, 25% load at most 40% of
full-load standard-cell power). Against release 1.0
(:doc:`power_release_1_0`) the clock tree draws 0.14 mW more at full load
at the typical corner (43.35 mW against 43.21 mW) and 0.23 mW less at idle
(9.78 against 10.01 mW).
