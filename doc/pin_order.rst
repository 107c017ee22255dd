Pin order
=========

This file is written by ``scripts/pin_order.py`` from the top's floorplan reports
(``make pin-order``). Each row is one port or one run of consecutive bits of a bus, in
the order along the edge, from west to east on the north and south edges and from north
to south on the east edge. Positions are the pin centres in um from the die's lower left
corner. Pins alternate between the two layers of their edge, so a bus of n bits takes about
n times half the pitch of the pair.

North edge
----------

1296 pins on M5 and M7.

===== ===== =================== ===== ======= =======
first group pins                count x_from  x_to
===== ===== =================== ===== ======= =======
1     sm0   sm0_req_open[0:3]   4     42.540  44.240
5     sm0   sm0_req_valid       1     44.556  44.556
6     sm0   sm0_req_ready       1     45.072  45.072
7     sm0   sm0_req_data[0:47]  48    45.564  69.072
55    sm0   sm0_rsp_credit      1     69.564  69.564
56    sm0   sm0_rsp_valid       1     70.032  70.032
57    sm0   sm0_rsp_beat        1     70.572  70.572
58    sm0   sm0_rsp_id[0:10]    11    71.248  76.624
69    sm0   sm0_rsp_data[0:255] 256   76.716  204.048
325   sm1   sm1_req_open[0:3]   4     322.764 325.072
329   sm1   sm1_req_valid       1     325.164 325.164
330   sm1   sm1_req_ready       1     325.264 325.264
331   sm1   sm1_req_data[0:47]  48    325.596 347.536
379   sm1   sm1_rsp_credit      1     348.012 348.012
380   sm1   sm1_rsp_valid       1     348.496 348.496
381   sm1   sm1_rsp_beat        1     349.116 349.116
382   sm1   sm1_rsp_id[0:10]    11    349.392 354.064
393   sm1   sm1_rsp_data[0:255] 256   354.540 473.616
649   sm2   sm2_req_open[0:3]   4     511.884 514.064
653   sm2   sm2_req_valid       1     514.140 514.140
654   sm2   sm2_req_ready       1     514.192 514.192
655   sm2   sm2_req_data[0:47]  48    514.332 533.776
703   sm2   sm2_rsp_credit      1     534.156 534.156
704   sm2   sm2_rsp_valid       1     534.608 534.608
705   sm2   sm2_rsp_beat        1     535.020 535.020
706   sm2   sm2_rsp_id[0:10]    11    535.632 539.536
717   sm2   sm2_rsp_data[0:255] 256   539.964 645.264
973   sm3   sm3_req_open[0:3]   4     783.708 785.232
977   sm3   sm3_req_valid       1     785.676 785.676
978   sm3   sm3_req_ready       1     786.192 786.192
979   sm3   sm3_req_data[0:47]  48    786.684 811.024
1027  sm3   sm3_rsp_credit      1     811.116 811.116
1028  sm3   sm3_rsp_valid       1     811.216 811.216
1029  sm3   sm3_rsp_beat        1     811.692 811.692
1030  sm3   sm3_rsp_id[0:10]    11    812.176 817.232
1041  sm3   sm3_rsp_data[0:255] 256   818.220 946.064
===== ===== =================== ===== ======= =======

South edge
----------

1296 pins on M5 and M7.

===== ===== =================== ===== ======= =======
first group pins                count x_from  x_to
===== ===== =================== ===== ======= =======
1     sm4   sm4_req_open[0:3]   4     42.540  44.240
5     sm4   sm4_req_valid       1     44.556  44.556
6     sm4   sm4_req_ready       1     45.072  45.072
7     sm4   sm4_req_data[0:47]  48    45.564  69.072
55    sm4   sm4_rsp_credit      1     69.564  69.564
56    sm4   sm4_rsp_valid       1     70.032  70.032
57    sm4   sm4_rsp_beat        1     70.572  70.572
58    sm4   sm4_rsp_id[0:10]    11    71.248  76.624
69    sm4   sm4_rsp_data[0:255] 256   76.716  204.048
325   sm5   sm5_req_open[0:3]   4     322.764 325.072
329   sm5   sm5_req_valid       1     325.164 325.164
330   sm5   sm5_req_ready       1     325.264 325.264
331   sm5   sm5_req_data[0:47]  48    325.596 347.536
379   sm5   sm5_rsp_credit      1     348.012 348.012
380   sm5   sm5_rsp_valid       1     348.496 348.496
381   sm5   sm5_rsp_beat        1     349.116 349.116
382   sm5   sm5_rsp_id[0:10]    11    349.392 354.064
393   sm5   sm5_rsp_data[0:255] 256   354.540 473.616
649   sm6   sm6_req_open[0:3]   4     511.884 514.064
653   sm6   sm6_req_valid       1     514.140 514.140
654   sm6   sm6_req_ready       1     514.192 514.192
655   sm6   sm6_req_data[0:47]  48    514.332 533.776
703   sm6   sm6_rsp_credit      1     534.156 534.156
704   sm6   sm6_rsp_valid       1     534.608 534.608
705   sm6   sm6_rsp_beat        1     535.020 535.020
706   sm6   sm6_rsp_id[0:10]    11    535.632 539.536
717   sm6   sm6_rsp_data[0:255] 256   539.964 645.264
973   sm7   sm7_req_open[0:3]   4     783.708 785.232
977   sm7   sm7_req_valid       1     785.676 785.676
978   sm7   sm7_req_ready       1     786.192 786.192
979   sm7   sm7_req_data[0:47]  48    786.684 811.024
1027  sm7   sm7_rsp_credit      1     811.116 811.116
1028  sm7   sm7_rsp_valid       1     811.216 811.216
1029  sm7   sm7_rsp_beat        1     811.692 811.692
1030  sm7   sm7_rsp_id[0:10]    11    812.176 817.232
1041  sm7   sm7_rsp_data[0:255] 256   818.220 946.064
===== ===== =================== ===== ======= =======

East edge
---------

352 pins on M4 and M6.

===== ========== ================== ===== ======= =======
first group      pins               count y_from  y_to
===== ========== ================== ===== ======= =======
1     apb        apb_clk            1     193.980 193.980
2     apb        apb_rst_n          1     193.488 193.488
3     apb        apb_psel           1     193.020 193.020
4     apb        apb_penable        1     192.464 192.464
5     apb        apb_pwrite         1     192.012 192.012
6     apb        apb_paddr[0:11]    12    191.504 186.012
18    apb        apb_pwdata[0:31]   32    185.104 169.980
50    apb        apb_prdata[0:31]   32    168.912 153.996
82    apb        apb_pready         1     153.488 153.488
83    apb        apb_pslverr        1     152.988 152.988
84    l2_request l2_cluster_id[0:3] 4     151.980 150.480
88    l2_request l2_req_valid       1     149.964 149.964
89    l2_request l2_req_ready       1     149.456 149.456
90    l2_request l2_req_data[0:47]  48    148.956 125.456
138   clock      clk                1     124.428 124.428
139   clock      rst_n              1     123.920 123.920
140   l2_return  l2_rsp_valid       1     122.892 122.892
141   l2_return  l2_rsp_credit      1     122.384 122.384
142   l2_return  l2_rsp_tag[0:6]    7     121.884 118.908
149   l2_return  l2_rsp_data[0:127] 128   118.416 54.876
277   test       test_mode          1     53.868  53.868
278   test       scan_en            1     53.328  53.328
279   test       scan_in[0:36]      37    52.860  34.860
316   test       scan_out[0:36]     37    33.936  16.336
===== ========== ================== ===== ======= =======
