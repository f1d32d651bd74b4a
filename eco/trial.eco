# Trial of the ECO stage on the release 1.3 base (commit 96a9d18, tag
# release-1.3, where it runs): a cloned launch register and
# two buffers on long nets, all on spares, with the function unchanged
# (runs/eco_trial.rst). Places and slacks from make eco-paths and a slack probe
# on the base (func, slow corner, the base's SPEF).

# Cloned launch register
# Of the twelve tightest launch registers (0.019 to 0.996 ns), nine have their
# RESET_B on a shared tie cell that already serves 8 pins, where a clone's
# RESET_B would break Liberty's fanout limit of 8, and two others lie 117 and
# 156 um from the nearest unused spare flop. u_lane2.rows_q[48] is the first in
# slack order whose clock, reset and data nets have room (5, 6 and 1 loads) and
# whose clone and loads lie within about 100 um of an unused spare flop:
# 0.934 ns on its worst path and 0.957 ns on its path through _35720_/B into
# u_lane2.u_lut.address_q[5], with spare_g18_sdfrbpq_1_1 84 um from it and
# 40 um from _35720_/B. The original keeps _35578_/B and its scan output to
# u_lane2.rows_q[16]/SCD.
clone u_lane2.rows_q[48]$_DFF_P_ sg13g2_sdfrbpq_1 tied SCD SCE \
  loads _35720_/B

# Buffer before the far loads of a long net
# net11942 runs 420 um east from wire11943 (sg13g2_buf_8) to seven XNORs; the
# four farthest lie within 60 um of spare_g27_buf_4_1. At least 5.03 ns of
# slack at those four.
insert net11942 sg13g2_buf_4 \
  loads _37555_/A _37553_/A _37551_/A _37549_/A

# Inverter pair before the loads of a long net
# _25564_ runs 390 um west from the sg13g2_inv_1 _61610_ to four gates within
# 75 um of group 1's inverters. At least 4.28 ns of slack at the four loads.
insert _25564_ sg13g2_inv_1 sg13g2_inv_1 \
  loads _63005_/A _62836_/B _62834_/B1 _61612_/A1
