Power of full-3 at three loads
==============================

``make power NUM_CORES=4`` on the final database of ``full-3``, after the
sign-off run and ``make views``. It runs the bench's ``workload``, ``idle``
(``run`` at 1, no clusters) and ``quarter`` (each station valid in a
quarter of the cycles) runs on the views' simulation netlist in Verilator,
writes SAIF over each run's steady window, and reads power in OpenROAD with
the flow's typical (nominal) and slow (capacitance x 1.12) SPEF. Standard
cells are the total less the SRAMs; the clock tree is OpenSTA's clock group
(tree buffers and clock gates), and the flops' own clock-pin power stays
with the other cells. From ``build/power/power.txt``::

   typ_1p20V_25C, mW:
     run               window ns clock tree other cells std cells   SRAMs    total
     workload      284555-288612     43.072      46.762    89.834  26.359  116.193
     idle              2464-6092      9.916       1.151    11.067   0.001   11.068
     quarter       103808-107800     17.346      14.101    31.447   1.051   32.498
     idle 12.3%, quarter 35.0% of the workload's standard-cell power

   slow_1p08V_125C, mW:
     workload      284555-288612     34.216      39.289    73.505  22.309   95.814
     idle              2464-6092      7.941       0.950     8.890   0.005    8.896
     quarter       103808-107800     13.820      11.954    25.774   0.895   26.669
     idle 12.1%, quarter 35.1% of the workload's standard-cell power

Both ratios hold at both corners (idle at most 15%, 25% load at most 40% of
full-load standard-cell power). Against ``full-2`` (:doc:`power_full2`) the
clock tree draws 2.2 mW more at full load at the typical corner (43.07 mW
against 40.83 mW), from the balance and slew buffers of the rebuilt tree,
and idle rises from 11.9% to 12.3%. The sign-off run's own power figure
for the same database is 116.49 mW, and own check ``power_ratios`` on the
sign-off SPEF reads the same typical figures as above.
