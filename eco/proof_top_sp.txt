# Proof of the stage, function unchanged: the spare buffer of cluster c25
# drives the 930 um net from partition 3's smp_dropped to its count
# register. A partition pin then reaches a spare gate, so the stage puts a
# spare diode beside it.
disconnect spare_c25_buf_4 A
connect spare_c25_buf_4 A _00304_
net eco_dropped_3
connect spare_c25_buf_4 X eco_dropped_3
disconnect u_core_regs.dropped\[3\]$_DFF_PP0_ D
connect u_core_regs.dropped\[3\]$_DFF_PP0_ D eco_dropped_3
