# D0 spare cells, written by flow/place_spares.tcl
# cluster instance             cell                          x_um      y_um
  0       spare_00_ao21a       AO21x1_ASAP7_75t_L          14.850    31.320
  0       spare_00_ao21b       AO21x1_ASAP7_75t_L          14.688    31.050
  0       spare_00_ao22        AO22x1_ASAP7_75t_L          12.798    31.860
  0       spare_00_buffer      BUFx4_ASAP7_75t_L           12.528    31.590
  0       spare_00_delay       HB1xp67_ASAP7_75t_L         13.338    32.130
  0       spare_00_flop        DFFHQNx1_ASAP7_75t_L        12.798    30.780
  0       spare_00_nand2       NAND2x1_ASAP7_75t_L         13.446    32.400
  0       spare_00_nand4       NAND4xp75_ASAP7_75t_L       13.446    31.590
  0       spare_00_nor2        NOR2x1_ASAP7_75t_L          13.608    32.670
  0       spare_00_nor4        NOR4xp75_ASAP7_75t_L        13.500    30.510
  0       spare_00_oa21        OA21x2_ASAP7_75t_L          13.446    31.320
  0       spare_00_oa22        OA22x2_ASAP7_75t_L          13.500    30.240
  0       spare_00_tiehi       TIEHIx1_ASAP7_75t_L         14.472    31.860
  0       spare_00_tielo       TIELOx1_ASAP7_75t_L         14.526    31.590
  1       spare_01_ao21a       AO21x1_ASAP7_75t_L          10.584    49.950
  1       spare_01_ao21b       AO21x1_ASAP7_75t_L          11.988    51.570
  1       spare_01_ao22        AO22x1_ASAP7_75t_L          11.232    49.680
  1       spare_01_buffer      BUFx4_ASAP7_75t_L           11.610    51.570
  1       spare_01_delay       HB1xp67_ASAP7_75t_L         13.284    50.220
  1       spare_01_flop        DFFHQNx1_ASAP7_75t_L        11.556    50.220
  1       spare_01_nand2       NAND2x1_ASAP7_75t_L         11.340    50.760
  1       spare_01_nand4       NAND4xp75_ASAP7_75t_L       11.610    49.410
  1       spare_01_nor2        NOR2x1_ASAP7_75t_L          11.070    51.030
  1       spare_01_nor4        NOR4xp75_ASAP7_75t_L        12.366    50.490
  1       spare_01_oa21        OA21x2_ASAP7_75t_L          11.664    50.490
  1       spare_01_oa22        OA22x2_ASAP7_75t_L          11.394    49.140
  1       spare_01_tiehi       TIEHIx1_ASAP7_75t_L         12.366    49.410
  1       spare_01_tielo       TIELOx1_ASAP7_75t_L         12.474    50.760
  2       spare_02_ao21a       AO21x1_ASAP7_75t_L          12.528    70.200
  2       spare_02_ao21b       AO21x1_ASAP7_75t_L          13.176    69.660
  2       spare_02_ao22        AO22x1_ASAP7_75t_L          13.014    69.390
  2       spare_02_buffer      BUFx4_ASAP7_75t_L           11.610    68.310
  2       spare_02_delay       HB1xp67_ASAP7_75t_L         11.286    68.850
  2       spare_02_flop        DFFHQNx1_ASAP7_75t_L        11.934    69.390
  2       spare_02_nand2       NAND2x1_ASAP7_75t_L         12.096    70.470
  2       spare_02_nand4       NAND4xp75_ASAP7_75t_L       11.178    69.120
  2       spare_02_nor2        NOR2x1_ASAP7_75t_L          12.150    67.770
  2       spare_02_nor4        NOR4xp75_ASAP7_75t_L        12.366    68.580
  2       spare_02_oa21        OA21x2_ASAP7_75t_L          12.798    69.660
  2       spare_02_oa22        OA22x2_ASAP7_75t_L          11.988    70.200
  2       spare_02_tiehi       TIEHIx1_ASAP7_75t_L         11.016    69.120
  2       spare_02_tielo       TIELOx1_ASAP7_75t_L         12.852    68.850
  3       spare_03_ao21a       AO21x1_ASAP7_75t_L          13.824    88.290
  3       spare_03_ao21b       AO21x1_ASAP7_75t_L          11.286    87.750
  3       spare_03_ao22        AO22x1_ASAP7_75t_L          12.204    86.940
  3       spare_03_buffer      BUFx4_ASAP7_75t_L           11.664    87.480
  3       spare_03_delay       HB1xp67_ASAP7_75t_L         12.582    88.020
  3       spare_03_flop        DFFHQNx1_ASAP7_75t_L        11.718    88.830
  3       spare_03_nand2       NAND2x1_ASAP7_75t_L         11.394    88.830
  3       spare_03_nand4       NAND4xp75_ASAP7_75t_L       11.610    87.750
  3       spare_03_nor2        NOR2x1_ASAP7_75t_L          11.880    87.210
  3       spare_03_nor4        NOR4xp75_ASAP7_75t_L        12.474    89.100
  3       spare_03_oa21        OA21x2_ASAP7_75t_L          11.124    88.560
  3       spare_03_oa22        OA22x2_ASAP7_75t_L          12.744    88.290
  3       spare_03_tiehi       TIEHIx1_ASAP7_75t_L         11.610    88.020
  3       spare_03_tielo       TIELOx1_ASAP7_75t_L         13.284    88.290
  4       spare_04_ao21a       AO21x1_ASAP7_75t_L          11.718   108.270
  4       spare_04_ao21b       AO21x1_ASAP7_75t_L          13.284   106.920
  4       spare_04_ao22        AO22x1_ASAP7_75t_L          13.068   107.730
  4       spare_04_buffer      BUFx4_ASAP7_75t_L           12.258   106.110
  4       spare_04_delay       HB1xp67_ASAP7_75t_L         11.718   107.460
  4       spare_04_flop        DFFHQNx1_ASAP7_75t_L        11.880   108.000
  4       spare_04_nand2       NAND2x1_ASAP7_75t_L         11.178   107.190
  4       spare_04_nand4       NAND4xp75_ASAP7_75t_L       12.042   108.270
  4       spare_04_nor2        NOR2x1_ASAP7_75t_L          12.798   108.270
  4       spare_04_nor4        NOR4xp75_ASAP7_75t_L        11.556   106.920
  4       spare_04_oa21        OA21x2_ASAP7_75t_L          12.582   106.650
  4       spare_04_oa22        OA22x2_ASAP7_75t_L          11.502   107.190
  4       spare_04_tiehi       TIEHIx1_ASAP7_75t_L         11.880   106.650
  4       spare_04_tielo       TIELOx1_ASAP7_75t_L         11.718   108.000
  5       spare_05_ao21a       AO21x1_ASAP7_75t_L          33.102    13.230
  5       spare_05_ao21b       AO21x1_ASAP7_75t_L          31.752    11.340
  5       spare_05_ao22        AO22x1_ASAP7_75t_L          32.778    11.610
  5       spare_05_buffer      BUFx4_ASAP7_75t_L           32.454    11.070
  5       spare_05_delay       HB1xp67_ASAP7_75t_L         32.022    12.150
  5       spare_05_flop        DFFHQNx1_ASAP7_75t_L        33.156    12.150
  5       spare_05_nand2       NAND2x1_ASAP7_75t_L         32.508    11.340
  5       spare_05_nand4       NAND4xp75_ASAP7_75t_L       32.454    12.690
  5       spare_05_nor2        NOR2x1_ASAP7_75t_L          32.130    12.960
  5       spare_05_nor4        NOR4xp75_ASAP7_75t_L        31.374    12.690
  5       spare_05_oa21        OA21x2_ASAP7_75t_L          32.778    12.960
  5       spare_05_oa22        OA22x2_ASAP7_75t_L          31.482    11.880
  5       spare_05_tiehi       TIEHIx1_ASAP7_75t_L         33.966    12.420
  5       spare_05_tielo       TIELOx1_ASAP7_75t_L         33.642    12.420
  6       spare_06_ao21a       AO21x1_ASAP7_75t_L          33.426    30.240
  6       spare_06_ao21b       AO21x1_ASAP7_75t_L          32.508    31.320
  6       spare_06_ao22        AO22x1_ASAP7_75t_L          31.536    29.700
  6       spare_06_buffer      BUFx4_ASAP7_75t_L           32.778    29.700
  6       spare_06_delay       HB1xp67_ASAP7_75t_L         32.400    29.160
  6       spare_06_flop        DFFHQNx1_ASAP7_75t_L        31.860    30.510
  6       spare_06_nand2       NAND2x1_ASAP7_75t_L         32.940    30.510
  6       spare_06_nand4       NAND4xp75_ASAP7_75t_L       32.022    29.700
  6       spare_06_nor2        NOR2x1_ASAP7_75t_L          32.832    30.780
  6       spare_06_nor4        NOR4xp75_ASAP7_75t_L        31.104    30.510
  6       spare_06_oa21        OA21x2_ASAP7_75t_L          32.886    29.970
  6       spare_06_oa22        OA22x2_ASAP7_75t_L          31.752    31.050
  6       spare_06_tiehi       TIEHIx1_ASAP7_75t_L         32.940    31.050
  6       spare_06_tielo       TIELOx1_ASAP7_75t_L         32.238    31.590
  7       spare_07_ao21a       AO21x1_ASAP7_75t_L          29.322    50.490
  7       spare_07_ao21b       AO21x1_ASAP7_75t_L          30.402    48.330
  7       spare_07_ao22        AO22x1_ASAP7_75t_L          29.052    49.680
  7       spare_07_buffer      BUFx4_ASAP7_75t_L           29.430    48.600
  7       spare_07_delay       HB1xp67_ASAP7_75t_L         29.322    49.950
  7       spare_07_flop        DFFHQNx1_ASAP7_75t_L        30.186    49.680
  7       spare_07_nand2       NAND2x1_ASAP7_75t_L         29.106    48.600
  7       spare_07_nand4       NAND4xp75_ASAP7_75t_L       29.484    50.760
  7       spare_07_nor2        NOR2x1_ASAP7_75t_L          29.106    48.330
  7       spare_07_nor4        NOR4xp75_ASAP7_75t_L        29.538    51.030
  7       spare_07_oa21        OA21x2_ASAP7_75t_L          29.916    49.140
  7       spare_07_oa22        OA22x2_ASAP7_75t_L          29.970    49.950
  7       spare_07_tiehi       TIEHIx1_ASAP7_75t_L         29.322    49.140
  7       spare_07_tielo       TIELOx1_ASAP7_75t_L         29.322    49.410
  8       spare_08_ao21a       AO21x1_ASAP7_75t_L          53.244    29.430
  8       spare_08_ao21b       AO21x1_ASAP7_75t_L          52.164    28.350
  8       spare_08_ao22        AO22x1_ASAP7_75t_L          51.570    30.510
  8       spare_08_buffer      BUFx4_ASAP7_75t_L           52.488    29.160
  8       spare_08_delay       HB1xp67_ASAP7_75t_L         52.974    30.240
  8       spare_08_flop        DFFHQNx1_ASAP7_75t_L        52.164    29.430
  8       spare_08_nand2       NAND2x1_ASAP7_75t_L         52.164    31.050
  8       spare_08_nand4       NAND4xp75_ASAP7_75t_L       52.218    30.240
  8       spare_08_nor2        NOR2x1_ASAP7_75t_L          50.868    29.700
  8       spare_08_nor4        NOR4xp75_ASAP7_75t_L        51.192    29.160
  8       spare_08_oa21        OA21x2_ASAP7_75t_L          52.164    30.510
  8       spare_08_oa22        OA22x2_ASAP7_75t_L          51.516    29.970
  8       spare_08_tiehi       TIEHIx1_ASAP7_75t_L         52.164    28.890
  8       spare_08_tielo       TIELOx1_ASAP7_75t_L         52.542    29.700
  9       spare_09_ao21a       AO21x1_ASAP7_75t_L          73.764    31.050
  9       spare_09_ao21b       AO21x1_ASAP7_75t_L          72.900    30.510
  9       spare_09_ao22        AO22x1_ASAP7_75t_L          73.494    30.510
  9       spare_09_buffer      BUFx4_ASAP7_75t_L           74.574    29.970
  9       spare_09_delay       HB1xp67_ASAP7_75t_L         73.116    29.700
  9       spare_09_flop        DFFHQNx1_ASAP7_75t_L        73.710    29.430
  9       spare_09_nand2       NAND2x1_ASAP7_75t_L         73.872    30.240
  9       spare_09_nand4       NAND4xp75_ASAP7_75t_L       73.062    30.780
  9       spare_09_nor2        NOR2x1_ASAP7_75t_L          73.818    29.160
  9       spare_09_nor4        NOR4xp75_ASAP7_75t_L        72.900    28.620
  9       spare_09_oa21        OA21x2_ASAP7_75t_L          73.710    29.700
  9       spare_09_oa22        OA22x2_ASAP7_75t_L          73.278    29.970
  9       spare_09_tiehi       TIEHIx1_ASAP7_75t_L         74.952    29.970
  9       spare_09_tielo       TIELOx1_ASAP7_75t_L         73.116    29.970
  10      spare_10_ao21a       AO21x1_ASAP7_75t_L          92.286    29.700
  10      spare_10_ao21b       AO21x1_ASAP7_75t_L          93.258    28.350
  10      spare_10_ao22        AO22x1_ASAP7_75t_L          93.690    29.430
  10      spare_10_buffer      BUFx4_ASAP7_75t_L           93.204    30.510
  10      spare_10_delay       HB1xp67_ASAP7_75t_L         92.880    29.700
  10      spare_10_flop        DFFHQNx1_ASAP7_75t_L        92.664    29.160
  10      spare_10_nand2       NAND2x1_ASAP7_75t_L         93.258    28.620
  10      spare_10_nand4       NAND4xp75_ASAP7_75t_L       93.582    29.700
  10      spare_10_nor2        NOR2x1_ASAP7_75t_L          93.582    30.240
  10      spare_10_nor4        NOR4xp75_ASAP7_75t_L        92.988    28.890
  10      spare_10_oa21        OA21x2_ASAP7_75t_L          93.096    29.970
  10      spare_10_oa22        OA22x2_ASAP7_75t_L          92.718    29.430
  10      spare_10_tiehi       TIEHIx1_ASAP7_75t_L         94.176    29.430
  10      spare_10_tielo       TIELOx1_ASAP7_75t_L         92.556    29.430
  11      spare_11_ao21a       AO21x1_ASAP7_75t_L         112.428    10.800
  11      spare_11_ao21b       AO21x1_ASAP7_75t_L         114.966    10.260
  11      spare_11_ao22        AO22x1_ASAP7_75t_L         113.832    10.530
  11      spare_11_buffer      BUFx4_ASAP7_75t_L          114.102     9.720
  11      spare_11_delay       HB1xp67_ASAP7_75t_L        113.778    11.610
  11      spare_11_flop        DFFHQNx1_ASAP7_75t_L       113.724    12.150
  11      spare_11_nand2       NAND2x1_ASAP7_75t_L        113.994    10.260
  11      spare_11_nand4       NAND4xp75_ASAP7_75t_L      114.534    11.070
  11      spare_11_nor2        NOR2x1_ASAP7_75t_L         113.130    10.260
  11      spare_11_nor4        NOR4xp75_ASAP7_75t_L       113.994    11.880
  11      spare_11_oa21        OA21x2_ASAP7_75t_L         113.940    11.340
  11      spare_11_oa22        OA22x2_ASAP7_75t_L         114.372    10.800
  11      spare_11_tiehi       TIEHIx1_ASAP7_75t_L        113.778    11.340
  11      spare_11_tielo       TIELOx1_ASAP7_75t_L        113.508    11.070
  12      spare_12_ao21a       AO21x1_ASAP7_75t_L         113.562    29.970
  12      spare_12_ao21b       AO21x1_ASAP7_75t_L         114.210    29.430
  12      spare_12_ao22        AO22x1_ASAP7_75t_L         114.210    30.780
  12      spare_12_buffer      BUFx4_ASAP7_75t_L          113.346    30.510
  12      spare_12_delay       HB1xp67_ASAP7_75t_L        114.804    30.510
  12      spare_12_flop        DFFHQNx1_ASAP7_75t_L       113.724    30.510
  12      spare_12_nand2       NAND2x1_ASAP7_75t_L        113.454    30.240
  12      spare_12_nand4       NAND4xp75_ASAP7_75t_L      113.886    29.970
  12      spare_12_nor2        NOR2x1_ASAP7_75t_L         114.642    29.970
  12      spare_12_nor4        NOR4xp75_ASAP7_75t_L       114.426    30.240
  12      spare_12_oa21        OA21x2_ASAP7_75t_L         114.102    31.050
  12      spare_12_oa22        OA22x2_ASAP7_75t_L         113.994    29.700
  12      spare_12_tiehi       TIEHIx1_ASAP7_75t_L        114.480    31.050
  12      spare_12_tielo       TIELOx1_ASAP7_75t_L        113.940    31.050
  13      spare_13_ao21a       AO21x1_ASAP7_75t_L         134.676    10.530
  13      spare_13_ao21b       AO21x1_ASAP7_75t_L         136.242    11.070
  13      spare_13_ao22        AO22x1_ASAP7_75t_L         135.054    10.260
  13      spare_13_buffer      BUFx4_ASAP7_75t_L          135.108    12.420
  13      spare_13_delay       HB1xp67_ASAP7_75t_L        136.458    11.340
  13      spare_13_flop        DFFHQNx1_ASAP7_75t_L       135.162    11.070
  13      spare_13_nand2       NAND2x1_ASAP7_75t_L        135.378    11.610
  13      spare_13_nand4       NAND4xp75_ASAP7_75t_L      135.054    11.340
  13      spare_13_nor2        NOR2x1_ASAP7_75t_L         134.568    11.070
  13      spare_13_nor4        NOR4xp75_ASAP7_75t_L       134.892    12.150
  13      spare_13_oa21        OA21x2_ASAP7_75t_L         136.080    11.340
  13      spare_13_oa22        OA22x2_ASAP7_75t_L         134.136    11.340
  13      spare_13_tiehi       TIEHIx1_ASAP7_75t_L        135.540    10.260
  13      spare_13_tielo       TIELOx1_ASAP7_75t_L        133.974    11.340
  14      spare_14_ao21a       AO21x1_ASAP7_75t_L         135.054    29.970
  14      spare_14_ao21b       AO21x1_ASAP7_75t_L         133.272    30.240
  14      spare_14_ao22        AO22x1_ASAP7_75t_L         134.514    29.700
  14      spare_14_buffer      BUFx4_ASAP7_75t_L          133.758    30.780
  14      spare_14_delay       HB1xp67_ASAP7_75t_L        134.136    30.510
  14      spare_14_flop        DFFHQNx1_ASAP7_75t_L       133.974    29.970
  14      spare_14_nand2       NAND2x1_ASAP7_75t_L        133.650    29.970
  14      spare_14_nand4       NAND4xp75_ASAP7_75t_L      133.866    30.240
  14      spare_14_nor2        NOR2x1_ASAP7_75t_L         134.892    30.780
  14      spare_14_nor4        NOR4xp75_ASAP7_75t_L       134.136    30.780
  14      spare_14_oa21        OA21x2_ASAP7_75t_L         134.298    29.430
  14      spare_14_oa22        OA22x2_ASAP7_75t_L         134.784    30.510
  14      spare_14_tiehi       TIEHIx1_ASAP7_75t_L        134.298    31.320
  14      spare_14_tielo       TIELOx1_ASAP7_75t_L        135.324    30.510
  15      spare_15_ao21a       AO21x1_ASAP7_75t_L         155.682    11.070
  15      spare_15_ao21b       AO21x1_ASAP7_75t_L         154.980    11.880
  15      spare_15_ao22        AO22x1_ASAP7_75t_L         155.682     9.990
  15      spare_15_buffer      BUFx4_ASAP7_75t_L          154.278    11.070
  15      spare_15_delay       HB1xp67_ASAP7_75t_L        154.980    10.800
  15      spare_15_flop        DFFHQNx1_ASAP7_75t_L       154.602     9.990
  15      spare_15_nand2       NAND2x1_ASAP7_75t_L        156.006    10.530
  15      spare_15_nand4       NAND4xp75_ASAP7_75t_L      154.656    11.070
  15      spare_15_nor2        NOR2x1_ASAP7_75t_L         155.142     9.180
  15      spare_15_nor4        NOR4xp75_ASAP7_75t_L       154.602    11.340
  15      spare_15_oa21        OA21x2_ASAP7_75t_L         155.412    10.260
  15      spare_15_oa22        OA22x2_ASAP7_75t_L         154.062     9.990
  15      spare_15_tiehi       TIEHIx1_ASAP7_75t_L        154.926     9.720
  15      spare_15_tielo       TIELOx1_ASAP7_75t_L        154.494    10.530
  16      spare_16_ao21a       AO21x1_ASAP7_75t_L         154.764    28.890
  16      spare_16_ao21b       AO21x1_ASAP7_75t_L         155.142    29.160
  16      spare_16_ao22        AO22x1_ASAP7_75t_L         154.818    29.430
  16      spare_16_buffer      BUFx4_ASAP7_75t_L          155.628    29.970
  16      spare_16_delay       HB1xp67_ASAP7_75t_L        155.466    30.240
  16      spare_16_flop        DFFHQNx1_ASAP7_75t_L       154.224    29.970
  16      spare_16_nand2       NAND2x1_ASAP7_75t_L        153.954    30.240
  16      spare_16_nand4       NAND4xp75_ASAP7_75t_L      154.710    30.240
  16      spare_16_nor2        NOR2x1_ASAP7_75t_L         154.224    30.510
  16      spare_16_nor4        NOR4xp75_ASAP7_75t_L       154.548    30.510
  16      spare_16_oa21        OA21x2_ASAP7_75t_L         154.764    29.160
  16      spare_16_oa22        OA22x2_ASAP7_75t_L         154.170    29.700
  16      spare_16_tiehi       TIEHIx1_ASAP7_75t_L        154.602    29.160
  16      spare_16_tielo       TIELOx1_ASAP7_75t_L        154.062    29.970
  17      spare_17_ao21a       AO21x1_ASAP7_75t_L         174.852    12.690
  17      spare_17_ao21b       AO21x1_ASAP7_75t_L         175.662    10.530
  17      spare_17_ao22        AO22x1_ASAP7_75t_L         173.880    11.610
  17      spare_17_buffer      BUFx4_ASAP7_75t_L          174.852     9.990
  17      spare_17_delay       HB1xp67_ASAP7_75t_L        175.932    10.800
  17      spare_17_flop        DFFHQNx1_ASAP7_75t_L       174.744    11.610
  17      spare_17_nand2       NAND2x1_ASAP7_75t_L        175.176    12.150
  17      spare_17_nand4       NAND4xp75_ASAP7_75t_L      174.906    10.530
  17      spare_17_nor2        NOR2x1_ASAP7_75t_L         175.824    11.610
  17      spare_17_nor4        NOR4xp75_ASAP7_75t_L       173.772    11.070
  17      spare_17_oa21        OA21x2_ASAP7_75t_L         175.986    11.340
  17      spare_17_oa22        OA22x2_ASAP7_75t_L         174.474    12.150
  17      spare_17_tiehi       TIEHIx1_ASAP7_75t_L        174.474    10.260
  17      spare_17_tielo       TIELOx1_ASAP7_75t_L        174.366    10.800
  18      spare_18_ao21a       AO21x1_ASAP7_75t_L         176.472    29.970
  18      spare_18_ao21b       AO21x1_ASAP7_75t_L         176.364    30.510
  18      spare_18_ao22        AO22x1_ASAP7_75t_L         175.662    30.780
  18      spare_18_buffer      BUFx4_ASAP7_75t_L          175.446    29.160
  18      spare_18_delay       HB1xp67_ASAP7_75t_L        174.906    29.430
  18      spare_18_flop        DFFHQNx1_ASAP7_75t_L       175.068    30.240
  18      spare_18_nand2       NAND2x1_ASAP7_75t_L        174.744    29.970
  18      spare_18_nand4       NAND4xp75_ASAP7_75t_L      175.392    29.700
  18      spare_18_nor2        NOR2x1_ASAP7_75t_L         175.014    30.780
  18      spare_18_nor4        NOR4xp75_ASAP7_75t_L       175.716    29.970
  18      spare_18_oa21        OA21x2_ASAP7_75t_L         175.338    31.050
  18      spare_18_oa22        OA22x2_ASAP7_75t_L         174.528    30.240
  18      spare_18_tiehi       TIEHIx1_ASAP7_75t_L        174.852    30.780
  18      spare_18_tielo       TIELOx1_ASAP7_75t_L        175.824    29.160
  19      spare_19_ao21a       AO21x1_ASAP7_75t_L         196.128    12.420
  19      spare_19_ao21b       AO21x1_ASAP7_75t_L         195.210    11.610
  19      spare_19_ao22        AO22x1_ASAP7_75t_L         195.426    11.070
  19      spare_19_buffer      BUFx4_ASAP7_75t_L          195.534    11.610
  19      spare_19_delay       HB1xp67_ASAP7_75t_L        196.776    10.800
  19      spare_19_flop        DFFHQNx1_ASAP7_75t_L       195.696    10.800
  19      spare_19_nand2       NAND2x1_ASAP7_75t_L        196.128    12.150
  19      spare_19_nand4       NAND4xp75_ASAP7_75t_L      196.020    11.340
  19      spare_19_nor2        NOR2x1_ASAP7_75t_L         195.372    10.800
  19      spare_19_nor4        NOR4xp75_ASAP7_75t_L       196.074    11.070
  19      spare_19_oa21        OA21x2_ASAP7_75t_L         196.776    11.340
  19      spare_19_oa22        OA22x2_ASAP7_75t_L         195.912    11.610
  19      spare_19_tiehi       TIEHIx1_ASAP7_75t_L        195.372    11.340
  19      spare_19_tielo       TIELOx1_ASAP7_75t_L        196.830    11.070
  20      spare_20_ao21a       AO21x1_ASAP7_75t_L         197.316    29.160
  20      spare_20_ao21b       AO21x1_ASAP7_75t_L         195.480    28.890
  20      spare_20_ao22        AO22x1_ASAP7_75t_L         195.642    29.700
  20      spare_20_buffer      BUFx4_ASAP7_75t_L          196.938    29.160
  20      spare_20_delay       HB1xp67_ASAP7_75t_L        196.344    28.890
  20      spare_20_flop        DFFHQNx1_ASAP7_75t_L       194.940    29.160
  20      spare_20_nand2       NAND2x1_ASAP7_75t_L        196.452    29.430
  20      spare_20_nand4       NAND4xp75_ASAP7_75t_L      195.642    30.510
  20      spare_20_nor2        NOR2x1_ASAP7_75t_L         195.966    28.620
  20      spare_20_nor4        NOR4xp75_ASAP7_75t_L       194.940    29.970
  20      spare_20_oa21        OA21x2_ASAP7_75t_L         196.668    29.970
  20      spare_20_oa22        OA22x2_ASAP7_75t_L         196.452    29.700
  20      spare_20_tiehi       TIEHIx1_ASAP7_75t_L        197.316    29.430
  20      spare_20_tielo       TIELOx1_ASAP7_75t_L        196.992    29.700
  21      spare_21_ao21a       AO21x1_ASAP7_75t_L         214.704    11.340
  21      spare_21_ao21b       AO21x1_ASAP7_75t_L         217.296    11.610
  21      spare_21_ao22        AO22x1_ASAP7_75t_L         216.216    11.880
  21      spare_21_buffer      BUFx4_ASAP7_75t_L          216.000    10.530
  21      spare_21_delay       HB1xp67_ASAP7_75t_L        216.000    10.800
  21      spare_21_flop        DFFHQNx1_ASAP7_75t_L       216.216    11.610
  21      spare_21_nand2       NAND2x1_ASAP7_75t_L        214.542    11.610
  21      spare_21_nand4       NAND4xp75_ASAP7_75t_L      215.676    12.420
  21      spare_21_nor2        NOR2x1_ASAP7_75t_L         215.352    12.420
  21      spare_21_nor4        NOR4xp75_ASAP7_75t_L       214.704    11.070
  21      spare_21_oa21        OA21x2_ASAP7_75t_L         215.028    11.340
  21      spare_21_oa22        OA22x2_ASAP7_75t_L         215.514    11.880
  21      spare_21_tiehi       TIEHIx1_ASAP7_75t_L        215.352    11.880
  21      spare_21_tielo       TIELOx1_ASAP7_75t_L        215.892    11.070
  22      spare_22_ao21a       AO21x1_ASAP7_75t_L         217.350    29.970
  22      spare_22_ao21b       AO21x1_ASAP7_75t_L         217.512    30.510
  22      spare_22_ao22        AO22x1_ASAP7_75t_L         216.270    29.160
  22      spare_22_buffer      BUFx4_ASAP7_75t_L          216.378    31.050
  22      spare_22_delay       HB1xp67_ASAP7_75t_L        216.378    29.970
  22      spare_22_flop        DFFHQNx1_ASAP7_75t_L       216.054    30.240
  22      spare_22_nand2       NAND2x1_ASAP7_75t_L        216.432    29.700
  22      spare_22_nand4       NAND4xp75_ASAP7_75t_L      215.298    30.240
  22      spare_22_nor2        NOR2x1_ASAP7_75t_L         217.026    29.700
  22      spare_22_nor4        NOR4xp75_ASAP7_75t_L       215.298    29.970
  22      spare_22_oa21        OA21x2_ASAP7_75t_L         216.756    30.510
  22      spare_22_oa22        OA22x2_ASAP7_75t_L         216.270    31.320
  22      spare_22_tiehi       TIEHIx1_ASAP7_75t_L        216.540    28.890
  22      spare_22_tielo       TIELOx1_ASAP7_75t_L        216.756    29.160
  23      spare_23_ao21a       AO21x1_ASAP7_75t_L         218.052    48.600
  23      spare_23_ao21b       AO21x1_ASAP7_75t_L         219.996    49.950
  23      spare_23_ao22        AO22x1_ASAP7_75t_L         218.592    49.410
  23      spare_23_buffer      BUFx4_ASAP7_75t_L          218.970    50.220
  23      spare_23_delay       HB1xp67_ASAP7_75t_L        219.726    50.220
  23      spare_23_flop        DFFHQNx1_ASAP7_75t_L       219.348    48.870
  23      spare_23_nand2       NAND2x1_ASAP7_75t_L        218.646    50.220
  23      spare_23_nand4       NAND4xp75_ASAP7_75t_L      219.240    49.950
  23      spare_23_nor2        NOR2x1_ASAP7_75t_L         220.212    49.410
  23      spare_23_nor4        NOR4xp75_ASAP7_75t_L       218.808    48.060
  23      spare_23_oa21        OA21x2_ASAP7_75t_L         218.970    48.600
  23      spare_23_oa22        OA22x2_ASAP7_75t_L         218.970    49.140
  23      spare_23_tiehi       TIEHIx1_ASAP7_75t_L        218.808    48.600
  23      spare_23_tielo       TIELOx1_ASAP7_75t_L        219.780    49.140
  24      spare_24_ao21a       AO21x1_ASAP7_75t_L         221.400    68.040
  24      spare_24_ao21b       AO21x1_ASAP7_75t_L         221.670    69.390
  24      spare_24_ao22        AO22x1_ASAP7_75t_L         220.968    69.660
  24      spare_24_buffer      BUFx4_ASAP7_75t_L          220.212    69.390
  24      spare_24_delay       HB1xp67_ASAP7_75t_L        219.996    69.390
  24      spare_24_flop        DFFHQNx1_ASAP7_75t_L       220.266    68.580
  24      spare_24_nand2       NAND2x1_ASAP7_75t_L        221.346    69.390
  24      spare_24_nand4       NAND4xp75_ASAP7_75t_L      220.590    69.390
  24      spare_24_nor2        NOR2x1_ASAP7_75t_L         220.752    69.930
  24      spare_24_nor4        NOR4xp75_ASAP7_75t_L       219.510    68.580
  24      spare_24_oa21        OA21x2_ASAP7_75t_L         220.644    67.770
  24      spare_24_oa22        OA22x2_ASAP7_75t_L         220.698    67.500
  24      spare_24_tiehi       TIEHIx1_ASAP7_75t_L        220.590    69.930
  24      spare_24_tielo       TIELOx1_ASAP7_75t_L        222.156    68.850
  25      spare_25_ao21a       AO21x1_ASAP7_75t_L         234.576    31.320
  25      spare_25_ao21b       AO21x1_ASAP7_75t_L         235.926    32.670
  25      spare_25_ao22        AO22x1_ASAP7_75t_L         236.250    30.240
  25      spare_25_buffer      BUFx4_ASAP7_75t_L          235.764    29.970
  25      spare_25_delay       HB1xp67_ASAP7_75t_L        235.332    31.860
  25      spare_25_flop        DFFHQNx1_ASAP7_75t_L       235.548    31.860
  25      spare_25_nand2       NAND2x1_ASAP7_75t_L        234.738    31.050
  25      spare_25_nand4       NAND4xp75_ASAP7_75t_L      236.250    31.320
  25      spare_25_nor2        NOR2x1_ASAP7_75t_L         236.628    31.860
  25      spare_25_nor4        NOR4xp75_ASAP7_75t_L       234.846    30.780
  25      spare_25_oa21        OA21x2_ASAP7_75t_L         236.790    30.780
  25      spare_25_oa22        OA22x2_ASAP7_75t_L         237.006    31.320
  25      spare_25_tiehi       TIEHIx1_ASAP7_75t_L        235.980    29.700
  25      spare_25_tielo       TIELOx1_ASAP7_75t_L        236.520    32.130
  26      spare_26_ao21a       AO21x1_ASAP7_75t_L         235.764    51.030
  26      spare_26_ao21b       AO21x1_ASAP7_75t_L         234.954    49.680
  26      spare_26_ao22        AO22x1_ASAP7_75t_L         235.440    49.410
  26      spare_26_buffer      BUFx4_ASAP7_75t_L          235.278    49.680
  26      spare_26_delay       HB1xp67_ASAP7_75t_L        236.844    49.140
  26      spare_26_flop        DFFHQNx1_ASAP7_75t_L       235.926    49.410
  26      spare_26_nand2       NAND2x1_ASAP7_75t_L        236.250    51.030
  26      spare_26_nand4       NAND4xp75_ASAP7_75t_L      236.250    50.490
  26      spare_26_nor2        NOR2x1_ASAP7_75t_L         237.006    49.410
  26      spare_26_nor4        NOR4xp75_ASAP7_75t_L       237.006    49.680
  26      spare_26_oa21        OA21x2_ASAP7_75t_L         236.034    49.140
  26      spare_26_oa22        OA22x2_ASAP7_75t_L         237.006    50.490
  26      spare_26_tiehi       TIEHIx1_ASAP7_75t_L        236.142    50.760
  26      spare_26_tielo       TIELOx1_ASAP7_75t_L        236.034    49.950
  27      spare_27_ao21a       AO21x1_ASAP7_75t_L         237.006    68.580
  27      spare_27_ao21b       AO21x1_ASAP7_75t_L         237.006    69.390
  27      spare_27_ao22        AO22x1_ASAP7_75t_L         235.116    69.660
  27      spare_27_buffer      BUFx4_ASAP7_75t_L          236.142    70.200
  27      spare_27_delay       HB1xp67_ASAP7_75t_L        235.818    68.850
  27      spare_27_flop        DFFHQNx1_ASAP7_75t_L       234.360    68.580
  27      spare_27_nand2       NAND2x1_ASAP7_75t_L        236.088    69.120
  27      spare_27_nand4       NAND4xp75_ASAP7_75t_L      235.764    68.040
  27      spare_27_nor2        NOR2x1_ASAP7_75t_L         236.034    69.660
  27      spare_27_nor4        NOR4xp75_ASAP7_75t_L       235.872    67.770
  27      spare_27_oa21        OA21x2_ASAP7_75t_L         235.008    68.850
  27      spare_27_oa22        OA22x2_ASAP7_75t_L         235.764    68.580
  27      spare_27_tiehi       TIEHIx1_ASAP7_75t_L        236.412    69.390
  27      spare_27_tielo       TIELOx1_ASAP7_75t_L        236.304    68.580
  28      spare_28_ao21a       AO21x1_ASAP7_75t_L         236.142    88.830
  28      spare_28_ao21b       AO21x1_ASAP7_75t_L         234.306    87.750
  28      spare_28_ao22        AO22x1_ASAP7_75t_L         235.170    88.290
  28      spare_28_buffer      BUFx4_ASAP7_75t_L          234.630    87.750
  28      spare_28_delay       HB1xp67_ASAP7_75t_L        236.844    87.750
  28      spare_28_flop        DFFHQNx1_ASAP7_75t_L       235.440    87.750
  28      spare_28_nand2       NAND2x1_ASAP7_75t_L        235.710    87.480
  28      spare_28_nand4       NAND4xp75_ASAP7_75t_L      235.386    88.830
  28      spare_28_nor2        NOR2x1_ASAP7_75t_L         236.520    87.750
  28      spare_28_nor4        NOR4xp75_ASAP7_75t_L       236.088    88.560
  28      spare_28_oa21        OA21x2_ASAP7_75t_L         235.548    87.210
  28      spare_28_oa22        OA22x2_ASAP7_75t_L         235.440    89.100
  28      spare_28_tiehi       TIEHIx1_ASAP7_75t_L        235.278    89.100
  28      spare_28_tielo       TIELOx1_ASAP7_75t_L        235.656    86.940
  29      spare_29_ao21a       AO21x1_ASAP7_75t_L         233.766   103.680
  29      spare_29_ao21b       AO21x1_ASAP7_75t_L         234.306   104.220
  29      spare_29_ao22        AO22x1_ASAP7_75t_L         232.686   105.300
  29      spare_29_buffer      BUFx4_ASAP7_75t_L          232.740   105.570
  29      spare_29_delay       HB1xp67_ASAP7_75t_L        233.442   106.110
  29      spare_29_flop        DFFHQNx1_ASAP7_75t_L       233.442   104.760
  29      spare_29_nand2       NAND2x1_ASAP7_75t_L        234.522   104.760
  29      spare_29_nand4       NAND4xp75_ASAP7_75t_L      233.118   105.570
  29      spare_29_nor2        NOR2x1_ASAP7_75t_L         234.198   106.110
  29      spare_29_nor4        NOR4xp75_ASAP7_75t_L       233.820   105.840
  29      spare_29_oa21        OA21x2_ASAP7_75t_L         233.172   104.490
  29      spare_29_oa22        OA22x2_ASAP7_75t_L         233.658   106.110
  29      spare_29_tiehi       TIEHIx1_ASAP7_75t_L        234.576   105.840
  29      spare_29_tielo       TIELOx1_ASAP7_75t_L        233.712   104.490
