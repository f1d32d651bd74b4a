Power of the release run at three loads
=======================================

``make power NUM_CORES=2`` on the release run's final database
(:doc:`release_1_0`), after ``make views`` and beside the sign-off run. It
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
     workload      284555-288612     43.212      46.754    89.966  26.359  116.325
     idle              2464-6092     10.009       1.150    11.159   0.001   11.160
     quarter       103808-107800     17.460      14.094    31.555   1.051   32.606
     idle 12.4%, quarter 35.1% of the workload's standard-cell power

   slow_1p08V_125C, mW:
     workload      284555-288612     34.329      39.280    73.609  22.309   95.918
     idle              2464-6092      8.017       0.949     8.965   0.005    8.971
     quarter       103808-107800     13.913      11.946    25.858   0.895   26.754
     idle 12.2%, quarter 35.1% of the workload's standard-cell power

Both ratios hold at both corners (idle at most 15%, 25% load at most 40% of
full-load standard-cell power). Against ``full-3`` (:doc:`power_full3`) the
clock tree draws 0.14 mW more at full load at the typical corner (43.21 mW
against 43.07 mW), from the buffers at the SRAM stack and the ECO's.
