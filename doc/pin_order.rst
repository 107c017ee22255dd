Pin order
=========

This file is written by ``scripts/pin_order.py`` from the top's floorplan reports
(``make pin-order``) and is not edited by hand. The pin order is issued to the SM owners,
the L2 owner and the cluster's clock owner for agreement, and none of them has accepted
it yet.

Each row is one port or one run of consecutive bits of a bus, in the order along the edge,
from west to east on the north and south edges and from north to south on the east edge.
Positions are the pin centres in um from the die's lower left corner, on a die of
988.200 x 247.050 um. Pins alternate between the two layers of their edge.
The pitch is the group's span divided by its pins less one; the closest spacings are
between neighbours along the edge and between neighbours on one layer.

SM groups
---------

Every SM's pins lie inside the span of the edge that faces it. SMs 0 to 3 face the
north edge and SMs 4 to 7 the south edge. SM k + 4 has the order and the x positions
of SM k.

=== ===== ========= ======= ==== ======== ======= ========= ======== ========== ================
sm  edge  span_from span_to pins first_um last_um layers    pitch_um closest_um layer_closest_um
=== ===== ========= ======= ==== ======== ======= ========= ======== ========== ================
sm0 north 1.000     246.050 324  42.540   204.048 M5 and M7 0.500    0.060      0.128
sm1 north 303.832   493.100 324  322.764  473.616 M5 and M7 0.467    0.052      0.128
sm2 north 495.100   662.552 324  511.884  645.264 M5 and M7 0.413    0.052      0.128
sm3 north 742.150   987.200 324  783.804  946.064 M5 and M7 0.502    0.052      0.128
sm4 south 1.000     246.050 324  42.540   204.048 M5 and M7 0.500    0.060      0.128
sm5 south 303.832   493.100 324  322.764  473.616 M5 and M7 0.467    0.052      0.128
sm6 south 495.100   662.552 324  511.884  645.264 M5 and M7 0.413    0.052      0.128
sm7 south 742.150   987.200 324  783.804  946.064 M5 and M7 0.502    0.052      0.128
=== ===== ========= ======= ==== ======== ======= ========= ======== ========== ================

SM0, north edge
~~~~~~~~~~~~~~~

324 pins from x = 42.540 to 204.048 um, within the span from 1.000 to 246.050 um.

===== =================== ===== ====== ====== =======
first pins                count layers x_from x_to
===== =================== ===== ====== ====== =======
1     sm0_req_open[0:3]   4     M5/M7  42.540 44.240
5     sm0_req_valid       1     M5     44.556 44.556
6     sm0_req_ready       1     M7     45.072 45.072
7     sm0_req_data[0:47]  48    M5/M7  45.564 69.072
55    sm0_rsp_credit      1     M5     69.564 69.564
56    sm0_rsp_valid       1     M7     70.032 70.032
57    sm0_rsp_beat        1     M5     71.004 71.004
58    sm0_rsp_id[0:10]    11    M5/M7  71.248 76.624
69    sm0_rsp_data[0:255] 256   M5/M7  76.716 204.048
===== =================== ===== ====== ====== =======

SM1, north edge
~~~~~~~~~~~~~~~

324 pins from x = 322.764 to 473.616 um, within the span from 303.832 to 493.100 um.

===== =================== ===== ====== ======= =======
first pins                count layers x_from  x_to
===== =================== ===== ====== ======= =======
325   sm1_req_open[0:3]   4     M5/M7  322.764 325.072
329   sm1_req_valid       1     M5     325.164 325.164
330   sm1_req_ready       1     M7     325.264 325.264
331   sm1_req_data[0:47]  48    M5/M7  325.596 347.536
379   sm1_rsp_credit      1     M5     348.012 348.012
380   sm1_rsp_valid       1     M7     348.496 348.496
381   sm1_rsp_beat        1     M5     349.116 349.116
382   sm1_rsp_id[0:10]    11    M5/M7  349.392 354.064
393   sm1_rsp_data[0:255] 256   M5/M7  354.540 473.616
===== =================== ===== ====== ======= =======

SM2, north edge
~~~~~~~~~~~~~~~

324 pins from x = 511.884 to 645.264 um, within the span from 495.100 to 662.552 um.

===== =================== ===== ====== ======= =======
first pins                count layers x_from  x_to
===== =================== ===== ====== ======= =======
650   sm2_req_open[0:3]   4     M5/M7  511.884 514.064
654   sm2_req_valid       1     M5     514.140 514.140
655   sm2_req_ready       1     M7     514.192 514.192
656   sm2_req_data[0:47]  48    M5/M7  514.332 533.776
704   sm2_rsp_credit      1     M5     534.156 534.156
705   sm2_rsp_valid       1     M7     534.608 534.608
706   sm2_rsp_beat        1     M5     535.404 535.404
707   sm2_rsp_id[0:10]    11    M5/M7  535.632 539.536
718   sm2_rsp_data[0:255] 256   M5/M7  539.964 645.264
===== =================== ===== ====== ======= =======

SM3, north edge
~~~~~~~~~~~~~~~

324 pins from x = 783.804 to 946.064 um, within the span from 742.150 to 987.200 um.

===== =================== ===== ====== ======= =======
first pins                count layers x_from  x_to
===== =================== ===== ====== ======= =======
974   sm3_req_open[0:3]   4     M5/M7  783.804 785.232
978   sm3_req_valid       1     M5     785.676 785.676
979   sm3_req_ready       1     M7     786.192 786.192
980   sm3_req_data[0:47]  48    M5/M7  786.684 811.024
1028  sm3_rsp_credit      1     M5     811.116 811.116
1029  sm3_rsp_valid       1     M7     811.216 811.216
1030  sm3_rsp_beat        1     M5     811.692 811.692
1031  sm3_rsp_id[0:10]    11    M5/M7  812.176 817.232
1042  sm3_rsp_data[0:255] 256   M5/M7  817.692 946.064
===== =================== ===== ====== ======= =======

SM4, south edge
~~~~~~~~~~~~~~~

324 pins from x = 42.540 to 204.048 um, within the span from 1.000 to 246.050 um.

===== =================== ===== ====== ====== =======
first pins                count layers x_from x_to
===== =================== ===== ====== ====== =======
1     sm4_req_open[0:3]   4     M5/M7  42.540 44.240
5     sm4_req_valid       1     M5     44.556 44.556
6     sm4_req_ready       1     M7     45.072 45.072
7     sm4_req_data[0:47]  48    M5/M7  45.564 69.072
55    sm4_rsp_credit      1     M5     69.564 69.564
56    sm4_rsp_valid       1     M7     70.032 70.032
57    sm4_rsp_beat        1     M5     71.004 71.004
58    sm4_rsp_id[0:10]    11    M5/M7  71.248 76.624
69    sm4_rsp_data[0:255] 256   M5/M7  76.716 204.048
===== =================== ===== ====== ====== =======

SM5, south edge
~~~~~~~~~~~~~~~

324 pins from x = 322.764 to 473.616 um, within the span from 303.832 to 493.100 um.

===== =================== ===== ====== ======= =======
first pins                count layers x_from  x_to
===== =================== ===== ====== ======= =======
325   sm5_req_open[0:3]   4     M5/M7  322.764 325.072
329   sm5_req_valid       1     M5     325.164 325.164
330   sm5_req_ready       1     M7     325.264 325.264
331   sm5_req_data[0:47]  48    M5/M7  325.596 347.536
379   sm5_rsp_credit      1     M5     348.012 348.012
380   sm5_rsp_valid       1     M7     348.496 348.496
381   sm5_rsp_beat        1     M5     349.116 349.116
382   sm5_rsp_id[0:10]    11    M5/M7  349.392 354.064
393   sm5_rsp_data[0:255] 256   M5/M7  354.540 473.616
===== =================== ===== ====== ======= =======

SM6, south edge
~~~~~~~~~~~~~~~

324 pins from x = 511.884 to 645.264 um, within the span from 495.100 to 662.552 um.

===== =================== ===== ====== ======= =======
first pins                count layers x_from  x_to
===== =================== ===== ====== ======= =======
649   sm6_req_open[0:3]   4     M5/M7  511.884 514.064
653   sm6_req_valid       1     M5     514.140 514.140
654   sm6_req_ready       1     M7     514.192 514.192
655   sm6_req_data[0:47]  48    M5/M7  514.332 533.776
703   sm6_rsp_credit      1     M5     534.156 534.156
704   sm6_rsp_valid       1     M7     534.608 534.608
705   sm6_rsp_beat        1     M5     535.404 535.404
706   sm6_rsp_id[0:10]    11    M5/M7  535.632 539.536
717   sm6_rsp_data[0:255] 256   M5/M7  539.964 645.264
===== =================== ===== ====== ======= =======

SM7, south edge
~~~~~~~~~~~~~~~

324 pins from x = 783.804 to 946.064 um, within the span from 742.150 to 987.200 um.

===== =================== ===== ====== ======= =======
first pins                count layers x_from  x_to
===== =================== ===== ====== ======= =======
973   sm7_req_open[0:3]   4     M5/M7  783.804 785.232
977   sm7_req_valid       1     M5     785.676 785.676
978   sm7_req_ready       1     M7     786.192 786.192
979   sm7_req_data[0:47]  48    M5/M7  786.684 811.024
1027  sm7_rsp_credit      1     M5     811.116 811.116
1028  sm7_rsp_valid       1     M7     811.216 811.216
1029  sm7_rsp_beat        1     M5     811.692 811.692
1030  sm7_rsp_id[0:10]    11    M5/M7  812.176 817.232
1041  sm7_rsp_data[0:255] 256   M5/M7  817.692 946.064
===== =================== ===== ====== ======= =======

East edge
---------

The east edge carries the L2 ports, the APB port, ``apb_clk``, both resets and the
test ports. Its 351 pins lie on M4 and M6 from y = 193.980 down to 16.848 um, at a pitch of 0.506 um
(closest 0.052 um, 0.128 um on one layer). The L2 groups are listed for the
L2 owner in the table below.

========== ==== ========= ======= ======= ======== ==========
group      pins layers    y_from  y_to    pitch_um closest_um
========== ==== ========= ======= ======= ======== ==========
apb        83   M4 and M6 193.980 152.988 0.500    0.052
l2_request 54   M4 and M6 151.980 125.456 0.500    0.052
reset      1    M4        124.428 124.428 0.000    0.000
l2_return  137  M4 and M6 123.420 55.404  0.500    0.052
test       76   M4 and M6 54.396  16.848  0.501    0.052
========== ==== ========= ======= ======= ======== ==========

===== ================== ===== ====== ======= =======
first pins               count layers y_from  y_to
===== ================== ===== ====== ======= =======
1     apb_clk            1     M4     193.980 193.980
2     apb_rst_n          1     M6     192.976 192.976
3     apb_psel           1     M4     192.924 192.924
4     apb_penable        1     M6     192.464 192.464
5     apb_pwrite         1     M4     192.012 192.012
6     apb_paddr[0:11]    12    M4/M6  191.504 186.012
18    apb_pwdata[0:31]   32    M4/M6  185.104 169.980
50    apb_prdata[0:31]   32    M4/M6  168.912 153.996
82    apb_pready         1     M6     153.488 153.488
83    apb_pslverr        1     M4     152.988 152.988
84    l2_cluster_id[0:3] 4     M4/M6  151.980 150.480
88    l2_req_valid       1     M4     149.964 149.964
89    l2_req_ready       1     M6     149.456 149.456
90    l2_req_data[0:47]  48    M4/M6  148.956 125.456
138   rst_n              1     M4     124.428 124.428
139   l2_rsp_valid       1     M4     123.420 123.420
140   l2_rsp_credit      1     M6     122.896 122.896
141   l2_rsp_tag[0:6]    7     M4/M6  122.412 119.388
148   l2_rsp_data[0:127] 128   M4/M6  118.928 55.404
276   test_mode          1     M4     54.396  54.396
277   scan_en            1     M6     52.816  52.816
278   scan_in[0:36]      37    M4/M6  52.764  35.388
315   scan_out[0:36]     37    M4/M6  34.896  16.848
===== ================== ===== ====== ======= =======

Clock pin
---------

``clk`` lies on the north edge on M5 at x = 494.124 um, +0.024 um from the edge's middle, in the gap between the pin groups of SM1 and SM2 (nearest pins at 473.616 and 511.884 um). ``apb_clk`` stays on the east edge.

The insertion delay runs from the ``clk`` pin to the clock pins of the registers, as a
mean of early and late arrivals with the layout's extracted wires, with no driver on ``clk``, as the hand-off's timing views are timed.
The banks' registers are reached through the banks' ``clk`` pins and the bank's own
tree. The timing view of each corner gives the delay against the clock's input slew.

======= =========== ========== ========== ============ =================
corner  top_mean_ps top_min_ps top_max_ps bank_pins_ps bank_registers_ps
======= =========== ========== ========== ============ =================
slow    473.2       459.2      489.8      259.0        460.7
fast    334.9       322.4      348.8      191.9        329.2
typical 381.8       369.0      396.1      214.9        373.9
======= =========== ========== ========== ============ =================

From the layout of top run 23 (commit 8582e23): ``texture_cache_fast.latency``, ``texture_cache_slow.latency``, ``texture_cache_typical.latency``.
