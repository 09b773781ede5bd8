# C0 spare cells, written by flow/spares.tcl
# cluster instance             cell                          x_um      y_um
  0       spare_00_ao21a       AO21x1_ASAP7_75t_L          15.822    12.690
  0       spare_00_ao21b       AO21x1_ASAP7_75t_L          14.364    14.040
  0       spare_00_ao22        AO22x1_ASAP7_75t_L          14.688    14.040
  0       spare_00_buffer      BUFx4_ASAP7_75t_L           14.796    14.310
  0       spare_00_delay       HB1xp67_ASAP7_75t_L         16.038    13.230
  0       spare_00_flop        DFFHQNx1_ASAP7_75t_L        14.040    12.690
  0       spare_00_nand2       NAND2x1_ASAP7_75t_L         14.364    12.150
  0       spare_00_nand4       NAND4xp75_ASAP7_75t_L       14.580    12.960
  0       spare_00_nor2        NOR2x1_ASAP7_75t_L          15.228    12.150
  0       spare_00_nor4        NOR4xp75_ASAP7_75t_L        14.580    13.500
  0       spare_00_oa21        OA21x2_ASAP7_75t_L          15.336    13.500
  0       spare_00_oa22        OA22x2_ASAP7_75t_L          14.688    12.150
  0       spare_00_tiehi       TIEHIx1_ASAP7_75t_L         14.850    11.610
  0       spare_00_tielo       TIELOx1_ASAP7_75t_L         15.714    13.500
  1       spare_01_ao21a       AO21x1_ASAP7_75t_L          12.312    31.320
  1       spare_01_ao21b       AO21x1_ASAP7_75t_L          12.798    32.130
  1       spare_01_ao22        AO22x1_ASAP7_75t_L          13.230    30.240
  1       spare_01_buffer      BUFx4_ASAP7_75t_L           13.770    31.320
  1       spare_01_delay       HB1xp67_ASAP7_75t_L         12.312    31.050
  1       spare_01_flop        DFFHQNx1_ASAP7_75t_L        12.528    29.430
  1       spare_01_nand2       NAND2x1_ASAP7_75t_L         13.014    31.050
  1       spare_01_nand4       NAND4xp75_ASAP7_75t_L       13.284    32.400
  1       spare_01_nor2        NOR2x1_ASAP7_75t_L          12.636    31.590
  1       spare_01_nor4        NOR4xp75_ASAP7_75t_L        12.312    29.970
  1       spare_01_oa21        OA21x2_ASAP7_75t_L          12.582    30.780
  1       spare_01_oa22        OA22x2_ASAP7_75t_L          12.258    31.860
  1       spare_01_tiehi       TIEHIx1_ASAP7_75t_L         13.932    31.050
  1       spare_01_tielo       TIELOx1_ASAP7_75t_L         13.878    31.590
  2       spare_02_ao21a       AO21x1_ASAP7_75t_L          10.800    49.680
  2       spare_02_ao21b       AO21x1_ASAP7_75t_L          10.260    50.220
  2       spare_02_ao22        AO22x1_ASAP7_75t_L          11.718    50.490
  2       spare_02_buffer      BUFx4_ASAP7_75t_L           12.636    50.490
  2       spare_02_delay       HB1xp67_ASAP7_75t_L         10.422    50.760
  2       spare_02_flop        DFFHQNx1_ASAP7_75t_L        11.718    49.680
  2       spare_02_nand2       NAND2x1_ASAP7_75t_L         11.556    51.570
  2       spare_02_nand4       NAND4xp75_ASAP7_75t_L       11.880    49.950
  2       spare_02_nor2        NOR2x1_ASAP7_75t_L          11.664    49.410
  2       spare_02_nor4        NOR4xp75_ASAP7_75t_L        10.746    49.410
  2       spare_02_oa21        OA21x2_ASAP7_75t_L          11.394    51.030
  2       spare_02_oa22        OA22x2_ASAP7_75t_L          11.016    50.490
  2       spare_02_tiehi       TIEHIx1_ASAP7_75t_L         11.178    51.300
  2       spare_02_tielo       TIELOx1_ASAP7_75t_L         11.556    49.680
  3       spare_03_ao21a       AO21x1_ASAP7_75t_L          12.636    69.120
  3       spare_03_ao21b       AO21x1_ASAP7_75t_L          12.528    68.850
  3       spare_03_ao22        AO22x1_ASAP7_75t_L          11.394    70.200
  3       spare_03_buffer      BUFx4_ASAP7_75t_L           11.232    68.310
  3       spare_03_delay       HB1xp67_ASAP7_75t_L         12.960    69.120
  3       spare_03_flop        DFFHQNx1_ASAP7_75t_L         9.936    69.390
  3       spare_03_nand2       NAND2x1_ASAP7_75t_L         11.556    69.930
  3       spare_03_nand4       NAND4xp75_ASAP7_75t_L       11.556    68.580
  3       spare_03_nor2        NOR2x1_ASAP7_75t_L          10.530    68.850
  3       spare_03_nor4        NOR4xp75_ASAP7_75t_L        11.394    68.040
  3       spare_03_oa21        OA21x2_ASAP7_75t_L          11.664    68.850
  3       spare_03_oa22        OA22x2_ASAP7_75t_L          12.096    69.390
  3       spare_03_tiehi       TIEHIx1_ASAP7_75t_L         11.664    67.770
  3       spare_03_tielo       TIELOx1_ASAP7_75t_L         10.962    69.120
  4       spare_04_ao21a       AO21x1_ASAP7_75t_L          10.962    87.750
  4       spare_04_ao21b       AO21x1_ASAP7_75t_L          12.096    87.210
  4       spare_04_ao22        AO22x1_ASAP7_75t_L          11.286    88.560
  4       spare_04_buffer      BUFx4_ASAP7_75t_L           12.096    89.100
  4       spare_04_delay       HB1xp67_ASAP7_75t_L         11.826    88.290
  4       spare_04_flop        DFFHQNx1_ASAP7_75t_L        12.204    88.290
  4       spare_04_nand2       NAND2x1_ASAP7_75t_L         12.312    88.020
  4       spare_04_nand4       NAND4xp75_ASAP7_75t_L       11.556    88.020
  4       spare_04_nor2        NOR2x1_ASAP7_75t_L          11.448    89.100
  4       spare_04_nor4        NOR4xp75_ASAP7_75t_L        11.286    87.750
  4       spare_04_oa21        OA21x2_ASAP7_75t_L          12.636    88.560
  4       spare_04_oa22        OA22x2_ASAP7_75t_L          10.530    88.290
  4       spare_04_tiehi       TIEHIx1_ASAP7_75t_L         11.286    89.100
  4       spare_04_tielo       TIELOx1_ASAP7_75t_L         11.934    88.830
  5       spare_05_ao21a       AO21x1_ASAP7_75t_L          11.232   106.110
  5       spare_05_ao21b       AO21x1_ASAP7_75t_L          12.042   109.080
  5       spare_05_ao22        AO22x1_ASAP7_75t_L          10.908   106.650
  5       spare_05_buffer      BUFx4_ASAP7_75t_L           12.906   108.000
  5       spare_05_delay       HB1xp67_ASAP7_75t_L         11.772   108.270
  5       spare_05_flop        DFFHQNx1_ASAP7_75t_L        11.556   106.110
  5       spare_05_nand2       NAND2x1_ASAP7_75t_L         11.610   108.810
  5       spare_05_nand4       NAND4xp75_ASAP7_75t_L       11.232   107.730
  5       spare_05_nor2        NOR2x1_ASAP7_75t_L          12.798   106.380
  5       spare_05_nor4        NOR4xp75_ASAP7_75t_L        10.152   107.460
  5       spare_05_oa21        OA21x2_ASAP7_75t_L          11.394   106.920
  5       spare_05_oa22        OA22x2_ASAP7_75t_L          12.312   107.190
  5       spare_05_tiehi       TIEHIx1_ASAP7_75t_L         11.286   107.460
  5       spare_05_tielo       TIELOx1_ASAP7_75t_L         12.042   106.650
  6       spare_06_ao21a       AO21x1_ASAP7_75t_L          14.580   125.550
  6       spare_06_ao21b       AO21x1_ASAP7_75t_L          13.176   127.440
  6       spare_06_ao22        AO22x1_ASAP7_75t_L          12.528   126.090
  6       spare_06_buffer      BUFx4_ASAP7_75t_L           14.040   126.360
  6       spare_06_delay       HB1xp67_ASAP7_75t_L         13.284   126.360
  6       spare_06_flop        DFFHQNx1_ASAP7_75t_L        12.906   127.170
  6       spare_06_nand2       NAND2x1_ASAP7_75t_L         13.554   125.550
  6       spare_06_nand4       NAND4xp75_ASAP7_75t_L       12.420   125.010
  6       spare_06_nor2        NOR2x1_ASAP7_75t_L          14.688   126.090
  6       spare_06_nor4        NOR4xp75_ASAP7_75t_L        13.500   124.740
  6       spare_06_oa21        OA21x2_ASAP7_75t_L          13.176   125.280
  6       spare_06_oa22        OA22x2_ASAP7_75t_L          12.582   126.360
  6       spare_06_tiehi       TIEHIx1_ASAP7_75t_L         13.176   124.470
  6       spare_06_tielo       TIELOx1_ASAP7_75t_L         13.500   126.630
  7       spare_07_ao21a       AO21x1_ASAP7_75t_L          31.266    11.340
  7       spare_07_ao21b       AO21x1_ASAP7_75t_L          31.536    12.150
  7       spare_07_ao22        AO22x1_ASAP7_75t_L          33.318    11.610
  7       spare_07_buffer      BUFx4_ASAP7_75t_L           32.562    10.530
  7       spare_07_delay       HB1xp67_ASAP7_75t_L         32.508    11.610
  7       spare_07_flop        DFFHQNx1_ASAP7_75t_L        32.400    12.690
  7       spare_07_nand2       NAND2x1_ASAP7_75t_L         31.158    11.610
  7       spare_07_nand4       NAND4xp75_ASAP7_75t_L       31.860    12.150
  7       spare_07_nor2        NOR2x1_ASAP7_75t_L          31.320    11.880
  7       spare_07_nor4        NOR4xp75_ASAP7_75t_L        33.156    11.880
  7       spare_07_oa21        OA21x2_ASAP7_75t_L          32.670    10.800
  7       spare_07_oa22        OA22x2_ASAP7_75t_L          32.994    11.340
  7       spare_07_tiehi       TIEHIx1_ASAP7_75t_L         32.454    10.260
  7       spare_07_tielo       TIELOx1_ASAP7_75t_L         32.400    12.420
  8       spare_08_ao21a       AO21x1_ASAP7_75t_L          31.428    29.700
  8       spare_08_ao21b       AO21x1_ASAP7_75t_L          31.320    30.780
  8       spare_08_ao22        AO22x1_ASAP7_75t_L          32.778    30.780
  8       spare_08_buffer      BUFx4_ASAP7_75t_L           31.860    29.430
  8       spare_08_delay       HB1xp67_ASAP7_75t_L         32.562    29.430
  8       spare_08_flop        DFFHQNx1_ASAP7_75t_L        31.860    29.970
  8       spare_08_nand2       NAND2x1_ASAP7_75t_L         31.752    31.050
  8       spare_08_nand4       NAND4xp75_ASAP7_75t_L       32.022    30.780
  8       spare_08_nor2        NOR2x1_ASAP7_75t_L          32.238    31.590
  8       spare_08_nor4        NOR4xp75_ASAP7_75t_L        31.428    30.510
  8       spare_08_oa21        OA21x2_ASAP7_75t_L          31.644    30.780
  8       spare_08_oa22        OA22x2_ASAP7_75t_L          33.156    30.240
  8       spare_08_tiehi       TIEHIx1_ASAP7_75t_L         33.696    30.240
  8       spare_08_tielo       TIELOx1_ASAP7_75t_L         32.454    29.700
  9       spare_09_ao21a       AO21x1_ASAP7_75t_L          28.242    49.140
  9       spare_09_ao21b       AO21x1_ASAP7_75t_L          31.212    49.140
  9       spare_09_ao22        AO22x1_ASAP7_75t_L          29.592    48.330
  9       spare_09_buffer      BUFx4_ASAP7_75t_L           30.294    48.870
  9       spare_09_delay       HB1xp67_ASAP7_75t_L         29.754    49.950
  9       spare_09_flop        DFFHQNx1_ASAP7_75t_L        29.592    51.300
  9       spare_09_nand2       NAND2x1_ASAP7_75t_L         29.106    49.140
  9       spare_09_nand4       NAND4xp75_ASAP7_75t_L       29.430    49.680
  9       spare_09_nor2        NOR2x1_ASAP7_75t_L          29.754    47.790
  9       spare_09_nor4        NOR4xp75_ASAP7_75t_L        28.620    48.600
  9       spare_09_oa21        OA21x2_ASAP7_75t_L          29.916    48.600
  9       spare_09_oa22        OA22x2_ASAP7_75t_L          29.970    49.140
  9       spare_09_tiehi       TIEHIx1_ASAP7_75t_L         29.268    49.680
  9       spare_09_tielo       TIELOx1_ASAP7_75t_L         30.510    49.140
  10      spare_10_ao21a       AO21x1_ASAP7_75t_L          51.570    16.200
  10      spare_10_ao21b       AO21x1_ASAP7_75t_L          52.164    13.770
  10      spare_10_ao22        AO22x1_ASAP7_75t_L          52.164    14.850
  10      spare_10_buffer      BUFx4_ASAP7_75t_L           52.164    16.470
  10      spare_10_delay       HB1xp67_ASAP7_75t_L         52.434    15.930
  10      spare_10_flop        DFFHQNx1_ASAP7_75t_L        52.164    17.010
  10      spare_10_nand2       NAND2x1_ASAP7_75t_L         52.164    14.040
  10      spare_10_nand4       NAND4xp75_ASAP7_75t_L       52.650    15.390
  10      spare_10_nor2        NOR2x1_ASAP7_75t_L          51.354    15.930
  10      spare_10_nor4        NOR4xp75_ASAP7_75t_L        51.300    14.850
  10      spare_10_oa21        OA21x2_ASAP7_75t_L          51.678    15.930
  10      spare_10_oa22        OA22x2_ASAP7_75t_L          51.516    15.390
  10      spare_10_tiehi       TIEHIx1_ASAP7_75t_L         53.028    15.120
  10      spare_10_tielo       TIELOx1_ASAP7_75t_L         52.866    15.660
  11      spare_11_ao21a       AO21x1_ASAP7_75t_L          52.488    30.240
  11      spare_11_ao21b       AO21x1_ASAP7_75t_L          51.948    30.780
  11      spare_11_ao22        AO22x1_ASAP7_75t_L          51.570    27.810
  11      spare_11_buffer      BUFx4_ASAP7_75t_L           52.542    29.970
  11      spare_11_delay       HB1xp67_ASAP7_75t_L         52.164    28.890
  11      spare_11_flop        DFFHQNx1_ASAP7_75t_L        52.218    29.160
  11      spare_11_nand2       NAND2x1_ASAP7_75t_L         50.814    29.430
  11      spare_11_nand4       NAND4xp75_ASAP7_75t_L       52.164    28.350
  11      spare_11_nor2        NOR2x1_ASAP7_75t_L          51.732    30.510
  11      spare_11_nor4        NOR4xp75_ASAP7_75t_L        51.732    30.240
  11      spare_11_oa21        OA21x2_ASAP7_75t_L          52.758    28.890
  11      spare_11_oa22        OA22x2_ASAP7_75t_L          51.516    28.890
  11      spare_11_tiehi       TIEHIx1_ASAP7_75t_L         52.164    29.970
  11      spare_11_tielo       TIELOx1_ASAP7_75t_L         51.354    28.890
  12      spare_12_ao21a       AO21x1_ASAP7_75t_L          73.386    30.510
  12      spare_12_ao21b       AO21x1_ASAP7_75t_L          73.818    28.620
  12      spare_12_ao22        AO22x1_ASAP7_75t_L          73.170    29.430
  12      spare_12_buffer      BUFx4_ASAP7_75t_L           73.548    28.890
  12      spare_12_delay       HB1xp67_ASAP7_75t_L         73.764    29.700
  12      spare_12_flop        DFFHQNx1_ASAP7_75t_L        75.222    30.510
  12      spare_12_nand2       NAND2x1_ASAP7_75t_L         73.494    28.620
  12      spare_12_nand4       NAND4xp75_ASAP7_75t_L       73.116    29.970
  12      spare_12_nor2        NOR2x1_ASAP7_75t_L          73.332    28.350
  12      spare_12_nor4        NOR4xp75_ASAP7_75t_L        73.062    30.240
  12      spare_12_oa21        OA21x2_ASAP7_75t_L          72.954    29.160
  12      spare_12_oa22        OA22x2_ASAP7_75t_L          73.062    29.700
  12      spare_12_tiehi       TIEHIx1_ASAP7_75t_L         72.414    29.430
  12      spare_12_tielo       TIELOx1_ASAP7_75t_L         72.900    29.700
  13      spare_13_ao21a       AO21x1_ASAP7_75t_L         113.562     9.450
  13      spare_13_ao21b       AO21x1_ASAP7_75t_L         111.834    10.530
  13      spare_13_ao22        AO22x1_ASAP7_75t_L         112.644    10.800
  13      spare_13_buffer      BUFx4_ASAP7_75t_L          113.616     9.720
  13      spare_13_delay       HB1xp67_ASAP7_75t_L        114.048    10.260
  13      spare_13_flop        DFFHQNx1_ASAP7_75t_L       112.482    10.530
  13      spare_13_nand2       NAND2x1_ASAP7_75t_L        112.158    10.530
  13      spare_13_nand4       NAND4xp75_ASAP7_75t_L      112.968     9.990
  13      spare_13_nor2        NOR2x1_ASAP7_75t_L         112.860     9.450
  13      spare_13_nor4        NOR4xp75_ASAP7_75t_L       113.292    10.800
  13      spare_13_oa21        OA21x2_ASAP7_75t_L         113.184     9.450
  13      spare_13_oa22        OA22x2_ASAP7_75t_L         113.076     9.720
  13      spare_13_tiehi       TIEHIx1_ASAP7_75t_L        114.048    10.800
  13      spare_13_tielo       TIELOx1_ASAP7_75t_L        112.914     9.720
  14      spare_14_ao21a       AO21x1_ASAP7_75t_L         134.406     9.180
  14      spare_14_ao21b       AO21x1_ASAP7_75t_L         133.542     9.990
  14      spare_14_ao22        AO22x1_ASAP7_75t_L         134.730     9.180
  14      spare_14_buffer      BUFx4_ASAP7_75t_L          134.784     8.910
  14      spare_14_delay       HB1xp67_ASAP7_75t_L        134.406     9.720
  14      spare_14_flop        DFFHQNx1_ASAP7_75t_L       134.460    11.880
  14      spare_14_nand2       NAND2x1_ASAP7_75t_L        135.756    10.260
  14      spare_14_nand4       NAND4xp75_ASAP7_75t_L      134.622     9.990
  14      spare_14_nor2        NOR2x1_ASAP7_75t_L         135.216     9.180
  14      spare_14_nor4        NOR4xp75_ASAP7_75t_L       133.866     9.990
  14      spare_14_oa21        OA21x2_ASAP7_75t_L         135.378     9.990
  14      spare_14_oa22        OA22x2_ASAP7_75t_L         135.216    10.260
  14      spare_14_tiehi       TIEHIx1_ASAP7_75t_L        135.594     9.720
  14      spare_14_tielo       TIELOx1_ASAP7_75t_L        135.216    10.530
  15      spare_15_ao21a       AO21x1_ASAP7_75t_L         154.170    11.070
  15      spare_15_ao21b       AO21x1_ASAP7_75t_L         155.196     9.450
  15      spare_15_ao22        AO22x1_ASAP7_75t_L         154.494    11.070
  15      spare_15_buffer      BUFx4_ASAP7_75t_L          154.656     9.990
  15      spare_15_delay       HB1xp67_ASAP7_75t_L        154.278    10.530
  15      spare_15_flop        DFFHQNx1_ASAP7_75t_L       161.028    10.800
  15      spare_15_nand2       NAND2x1_ASAP7_75t_L        155.736    11.070
  15      spare_15_nand4       NAND4xp75_ASAP7_75t_L      154.494    10.530
  15      spare_15_nor2        NOR2x1_ASAP7_75t_L         156.006    10.530
  15      spare_15_nor4        NOR4xp75_ASAP7_75t_L       155.034    10.260
  15      spare_15_oa21        OA21x2_ASAP7_75t_L         154.656    11.340
  15      spare_15_oa22        OA22x2_ASAP7_75t_L         154.764    10.800
  15      spare_15_tiehi       TIEHIx1_ASAP7_75t_L        155.790    10.260
  15      spare_15_tielo       TIELOx1_ASAP7_75t_L        154.602    10.800
  16      spare_16_ao21a       AO21x1_ASAP7_75t_L         154.818    28.890
  16      spare_16_ao21b       AO21x1_ASAP7_75t_L         155.466    29.430
  16      spare_16_ao22        AO22x1_ASAP7_75t_L         154.764    30.780
  16      spare_16_buffer      BUFx4_ASAP7_75t_L          154.926    29.160
  16      spare_16_delay       HB1xp67_ASAP7_75t_L        154.548    30.780
  16      spare_16_flop        DFFHQNx1_ASAP7_75t_L       152.604    32.400
  16      spare_16_nand2       NAND2x1_ASAP7_75t_L        154.116    30.240
  16      spare_16_nand4       NAND4xp75_ASAP7_75t_L      154.440    30.240
  16      spare_16_nor2        NOR2x1_ASAP7_75t_L         155.358    30.510
  16      spare_16_nor4        NOR4xp75_ASAP7_75t_L       154.602    30.510
  16      spare_16_oa21        OA21x2_ASAP7_75t_L         154.494    29.430
  16      spare_16_oa22        OA22x2_ASAP7_75t_L         155.412    29.970
  16      spare_16_tiehi       TIEHIx1_ASAP7_75t_L        155.250    30.780
  16      spare_16_tielo       TIELOx1_ASAP7_75t_L        154.332    29.430
  17      spare_17_ao21a       AO21x1_ASAP7_75t_L         175.122     9.990
  17      spare_17_ao21b       AO21x1_ASAP7_75t_L         174.258    10.800
  17      spare_17_ao22        AO22x1_ASAP7_75t_L         175.176    11.610
  17      spare_17_buffer      BUFx4_ASAP7_75t_L          176.040    11.070
  17      spare_17_delay       HB1xp67_ASAP7_75t_L        176.148    10.800
  17      spare_17_flop        DFFHQNx1_ASAP7_75t_L       171.990     9.990
  17      spare_17_nand2       NAND2x1_ASAP7_75t_L        175.824    10.530
  17      spare_17_nand4       NAND4xp75_ASAP7_75t_L      175.068    10.530
  17      spare_17_nor2        NOR2x1_ASAP7_75t_L         174.852    11.610
  17      spare_17_nor4        NOR4xp75_ASAP7_75t_L       174.582    10.800
  17      spare_17_oa21        OA21x2_ASAP7_75t_L         175.770    10.800
  17      spare_17_oa22        OA22x2_ASAP7_75t_L         174.906    11.340
  17      spare_17_tiehi       TIEHIx1_ASAP7_75t_L        176.040    11.340
  17      spare_17_tielo       TIELOx1_ASAP7_75t_L        174.744    11.340
  18      spare_18_ao21a       AO21x1_ASAP7_75t_L         175.446    29.700
  18      spare_18_ao21b       AO21x1_ASAP7_75t_L         174.960    31.320
  18      spare_18_ao22        AO22x1_ASAP7_75t_L         174.960    31.050
  18      spare_18_buffer      BUFx4_ASAP7_75t_L          175.014    29.430
  18      spare_18_delay       HB1xp67_ASAP7_75t_L        174.582    30.510
  18      spare_18_flop        DFFHQNx1_ASAP7_75t_L       174.096    30.240
  18      spare_18_nand2       NAND2x1_ASAP7_75t_L        174.906    29.970
  18      spare_18_nand4       NAND4xp75_ASAP7_75t_L      174.798    30.510
  18      spare_18_nor2        NOR2x1_ASAP7_75t_L         175.824    30.240
  18      spare_18_nor4        NOR4xp75_ASAP7_75t_L       174.798    30.780
  18      spare_18_oa21        OA21x2_ASAP7_75t_L         175.554    30.510
  18      spare_18_oa22        OA22x2_ASAP7_75t_L         174.906    29.700
  18      spare_18_tiehi       TIEHIx1_ASAP7_75t_L        174.636    30.780
  18      spare_18_tielo       TIELOx1_ASAP7_75t_L        174.744    29.700
  19      spare_19_ao21a       AO21x1_ASAP7_75t_L         196.290    10.260
  19      spare_19_ao21b       AO21x1_ASAP7_75t_L         197.316    11.610
  19      spare_19_ao22        AO22x1_ASAP7_75t_L         196.290    10.530
  19      spare_19_buffer      BUFx4_ASAP7_75t_L          196.506    12.150
  19      spare_19_delay       HB1xp67_ASAP7_75t_L        196.560    12.420
  19      spare_19_flop        DFFHQNx1_ASAP7_75t_L       195.642    14.040
  19      spare_19_nand2       NAND2x1_ASAP7_75t_L        196.776    11.880
  19      spare_19_nand4       NAND4xp75_ASAP7_75t_L      196.128    11.340
  19      spare_19_nor2        NOR2x1_ASAP7_75t_L         197.262    11.340
  19      spare_19_nor4        NOR4xp75_ASAP7_75t_L       195.480    11.880
  19      spare_19_oa21        OA21x2_ASAP7_75t_L         195.534    11.340
  19      spare_19_oa22        OA22x2_ASAP7_75t_L         196.182    11.610
  19      spare_19_tiehi       TIEHIx1_ASAP7_75t_L        196.776    10.800
  19      spare_19_tielo       TIELOx1_ASAP7_75t_L        196.722    11.610
  20      spare_20_ao21a       AO21x1_ASAP7_75t_L         197.154    29.700
  20      spare_20_ao21b       AO21x1_ASAP7_75t_L         196.398    30.510
  20      spare_20_ao22        AO22x1_ASAP7_75t_L         195.750    29.700
  20      spare_20_buffer      BUFx4_ASAP7_75t_L          195.804    29.160
  20      spare_20_delay       HB1xp67_ASAP7_75t_L        196.452    28.350
  20      spare_20_flop        DFFHQNx1_ASAP7_75t_L       195.264    24.570
  20      spare_20_nand2       NAND2x1_ASAP7_75t_L        196.722    28.890
  20      spare_20_nand4       NAND4xp75_ASAP7_75t_L      196.074    29.430
  20      spare_20_nor2        NOR2x1_ASAP7_75t_L         196.830    29.970
  20      spare_20_nor4        NOR4xp75_ASAP7_75t_L       196.182    29.160
  20      spare_20_oa21        OA21x2_ASAP7_75t_L         196.938    29.160
  20      spare_20_oa22        OA22x2_ASAP7_75t_L         195.534    29.430
  20      spare_20_tiehi       TIEHIx1_ASAP7_75t_L        197.046    28.890
  20      spare_20_tielo       TIELOx1_ASAP7_75t_L        196.128    29.970
  21      spare_21_ao21a       AO21x1_ASAP7_75t_L         216.270    12.690
  21      spare_21_ao21b       AO21x1_ASAP7_75t_L         214.758    11.070
  21      spare_21_ao22        AO22x1_ASAP7_75t_L         215.946    10.530
  21      spare_21_buffer      BUFx4_ASAP7_75t_L          216.594    11.610
  21      spare_21_delay       HB1xp67_ASAP7_75t_L        215.244    11.340
  21      spare_21_flop        DFFHQNx1_ASAP7_75t_L       214.866    11.880
  21      spare_21_nand2       NAND2x1_ASAP7_75t_L        217.026    11.340
  21      spare_21_nand4       NAND4xp75_ASAP7_75t_L      215.838    11.610
  21      spare_21_nor2        NOR2x1_ASAP7_75t_L         215.082    11.070
  21      spare_21_nor4        NOR4xp75_ASAP7_75t_L       215.784     9.990
  21      spare_21_oa21        OA21x2_ASAP7_75t_L         216.054    11.340
  21      spare_21_oa22        OA22x2_ASAP7_75t_L         216.108    10.800
  21      spare_21_tiehi       TIEHIx1_ASAP7_75t_L        217.350    11.340
  21      spare_21_tielo       TIELOx1_ASAP7_75t_L        215.784    10.530
  22      spare_22_ao21a       AO21x1_ASAP7_75t_L         215.460    30.780
  22      spare_22_ao21b       AO21x1_ASAP7_75t_L         217.188    29.160
  22      spare_22_ao22        AO22x1_ASAP7_75t_L         215.136    29.970
  22      spare_22_buffer      BUFx4_ASAP7_75t_L          217.188    29.970
  22      spare_22_delay       HB1xp67_ASAP7_75t_L        216.864    30.510
  22      spare_22_flop        DFFHQNx1_ASAP7_75t_L       215.622    29.970
  22      spare_22_nand2       NAND2x1_ASAP7_75t_L        216.108    29.430
  22      spare_22_nand4       NAND4xp75_ASAP7_75t_L      217.404    30.240
  22      spare_22_nor2        NOR2x1_ASAP7_75t_L         218.160    30.240
  22      spare_22_nor4        NOR4xp75_ASAP7_75t_L       217.782    29.970
  22      spare_22_oa21        OA21x2_ASAP7_75t_L         216.162    30.510
  22      spare_22_oa22        OA22x2_ASAP7_75t_L         215.946    29.160
  22      spare_22_tiehi       TIEHIx1_ASAP7_75t_L        214.974    29.970
  22      spare_22_tielo       TIELOx1_ASAP7_75t_L        216.432    31.860
  23      spare_23_ao21a       AO21x1_ASAP7_75t_L         220.320    49.410
  23      spare_23_ao21b       AO21x1_ASAP7_75t_L         218.484    50.220
  23      spare_23_ao22        AO22x1_ASAP7_75t_L         218.484    48.600
  23      spare_23_buffer      BUFx4_ASAP7_75t_L          218.646    48.330
  23      spare_23_delay       HB1xp67_ASAP7_75t_L        218.592    49.680
  23      spare_23_flop        DFFHQNx1_ASAP7_75t_L       218.808    49.680
  23      spare_23_nand2       NAND2x1_ASAP7_75t_L        219.456    48.330
  23      spare_23_nand4       NAND4xp75_ASAP7_75t_L      218.808    49.410
  23      spare_23_nor2        NOR2x1_ASAP7_75t_L         218.808    50.490
  23      spare_23_nor4        NOR4xp75_ASAP7_75t_L       219.564    49.410
  23      spare_23_oa21        OA21x2_ASAP7_75t_L         218.430    49.410
  23      spare_23_oa22        OA22x2_ASAP7_75t_L         218.916    47.520
  23      spare_23_tiehi       TIEHIx1_ASAP7_75t_L        219.996    48.600
  23      spare_23_tielo       TIELOx1_ASAP7_75t_L        217.836    49.140
  24      spare_24_ao21a       AO21x1_ASAP7_75t_L         235.710    14.310
  24      spare_24_ao21b       AO21x1_ASAP7_75t_L         233.712    13.230
  24      spare_24_ao22        AO22x1_ASAP7_75t_L         232.956    14.040
  24      spare_24_buffer      BUFx4_ASAP7_75t_L          234.360    14.580
  24      spare_24_delay       HB1xp67_ASAP7_75t_L        235.116    13.770
  24      spare_24_flop        DFFHQNx1_ASAP7_75t_L       234.036    13.230
  24      spare_24_nand2       NAND2x1_ASAP7_75t_L        233.874    14.310
  24      spare_24_nand4       NAND4xp75_ASAP7_75t_L      234.198    14.310
  24      spare_24_nor2        NOR2x1_ASAP7_75t_L         235.494    13.770
  24      spare_24_nor4        NOR4xp75_ASAP7_75t_L       233.226    14.850
  24      spare_24_oa21        OA21x2_ASAP7_75t_L         234.036    14.040
  24      spare_24_oa22        OA22x2_ASAP7_75t_L         234.630    15.120
  24      spare_24_tiehi       TIEHIx1_ASAP7_75t_L        234.036    13.500
  24      spare_24_tielo       TIELOx1_ASAP7_75t_L        234.954    14.310
  25      spare_25_ao21a       AO21x1_ASAP7_75t_L         235.764    29.970
  25      spare_25_ao21b       AO21x1_ASAP7_75t_L         234.360    30.780
  25      spare_25_ao22        AO22x1_ASAP7_75t_L         235.764    31.320
  25      spare_25_buffer      BUFx4_ASAP7_75t_L          235.440    31.860
  25      spare_25_delay       HB1xp67_ASAP7_75t_L        234.738    30.510
  25      spare_25_flop        DFFHQNx1_ASAP7_75t_L       234.306    32.130
  25      spare_25_nand2       NAND2x1_ASAP7_75t_L        236.142    30.510
  25      spare_25_nand4       NAND4xp75_ASAP7_75t_L      235.278    31.050
  25      spare_25_nor2        NOR2x1_ASAP7_75t_L         236.250    31.320
  25      spare_25_nor4        NOR4xp75_ASAP7_75t_L       235.386    30.510
  25      spare_25_oa21        OA21x2_ASAP7_75t_L         234.684    30.780
  25      spare_25_oa22        OA22x2_ASAP7_75t_L         235.062    30.780
  25      spare_25_tiehi       TIEHIx1_ASAP7_75t_L        236.574    31.320
  25      spare_25_tielo       TIELOx1_ASAP7_75t_L        235.278    31.860
  26      spare_26_ao21a       AO21x1_ASAP7_75t_L         235.926    51.030
  26      spare_26_ao21b       AO21x1_ASAP7_75t_L         236.844    50.490
  26      spare_26_ao22        AO22x1_ASAP7_75t_L         236.628    50.220
  26      spare_26_buffer      BUFx4_ASAP7_75t_L          236.574    49.410
  26      spare_26_delay       HB1xp67_ASAP7_75t_L        235.656    50.220
  26      spare_26_flop        DFFHQNx1_ASAP7_75t_L       236.196    49.680
  26      spare_26_nand2       NAND2x1_ASAP7_75t_L        236.088    48.870
  26      spare_26_nand4       NAND4xp75_ASAP7_75t_L      235.872    50.220
  26      spare_26_nor2        NOR2x1_ASAP7_75t_L         236.520    50.760
  26      spare_26_nor4        NOR4xp75_ASAP7_75t_L       236.088    50.490
  26      spare_26_oa21        OA21x2_ASAP7_75t_L         235.116    49.950
  26      spare_26_oa22        OA22x2_ASAP7_75t_L         235.818    50.760
  26      spare_26_tiehi       TIEHIx1_ASAP7_75t_L        236.952    49.410
  26      spare_26_tielo       TIELOx1_ASAP7_75t_L        235.170    49.680
  27      spare_27_ao21a       AO21x1_ASAP7_75t_L         236.142    70.740
  27      spare_27_ao21b       AO21x1_ASAP7_75t_L         236.142    67.230
  27      spare_27_ao22        AO22x1_ASAP7_75t_L         235.440    68.580
  27      spare_27_buffer      BUFx4_ASAP7_75t_L          235.332    68.310
  27      spare_27_delay       HB1xp67_ASAP7_75t_L        236.304    68.310
  27      spare_27_flop        DFFHQNx1_ASAP7_75t_L       237.060    68.850
  27      spare_27_nand2       NAND2x1_ASAP7_75t_L        236.142    67.500
  27      spare_27_nand4       NAND4xp75_ASAP7_75t_L      235.926    68.580
  27      spare_27_nor2        NOR2x1_ASAP7_75t_L         237.708    69.120
  27      spare_27_nor4        NOR4xp75_ASAP7_75t_L       236.628    69.660
  27      spare_27_oa21        OA21x2_ASAP7_75t_L         236.682    68.580
  27      spare_27_oa22        OA22x2_ASAP7_75t_L         236.358    69.390
  27      spare_27_tiehi       TIEHIx1_ASAP7_75t_L        237.060    68.580
  27      spare_27_tielo       TIELOx1_ASAP7_75t_L        235.872    69.660
  28      spare_28_ao21a       AO21x1_ASAP7_75t_L         235.710    89.100
  28      spare_28_ao21b       AO21x1_ASAP7_75t_L         237.438    88.290
  28      spare_28_ao22        AO22x1_ASAP7_75t_L         235.602    88.560
  28      spare_28_buffer      BUFx4_ASAP7_75t_L          235.116    88.020
  28      spare_28_delay       HB1xp67_ASAP7_75t_L        235.116    88.290
  28      spare_28_flop        DFFHQNx1_ASAP7_75t_L       236.034    86.400
  28      spare_28_nand2       NAND2x1_ASAP7_75t_L        236.574    87.750
  28      spare_28_nand4       NAND4xp75_ASAP7_75t_L      235.332    88.290
  28      spare_28_nor2        NOR2x1_ASAP7_75t_L         236.682    87.480
  28      spare_28_nor4        NOR4xp75_ASAP7_75t_L       235.926    87.480
  28      spare_28_oa21        OA21x2_ASAP7_75t_L         236.142    89.370
  28      spare_28_oa22        OA22x2_ASAP7_75t_L         235.494    88.020
  28      spare_28_tiehi       TIEHIx1_ASAP7_75t_L        235.764    87.480
  28      spare_28_tielo       TIELOx1_ASAP7_75t_L        236.682    88.560
  29      spare_29_ao21a       AO21x1_ASAP7_75t_L         235.116   106.380
  29      spare_29_ao21b       AO21x1_ASAP7_75t_L         235.602   105.840
  29      spare_29_ao22        AO22x1_ASAP7_75t_L         236.142   107.460
  29      spare_29_buffer      BUFx4_ASAP7_75t_L          234.684   107.460
  29      spare_29_delay       HB1xp67_ASAP7_75t_L        234.468   107.460
  29      spare_29_flop        DFFHQNx1_ASAP7_75t_L       235.062   107.460
  29      spare_29_nand2       NAND2x1_ASAP7_75t_L        236.628   107.460
  29      spare_29_nand4       NAND4xp75_ASAP7_75t_L      235.386   107.190
  29      spare_29_nor2        NOR2x1_ASAP7_75t_L         235.602   108.540
  29      spare_29_nor4        NOR4xp75_ASAP7_75t_L       234.630   107.190
  29      spare_29_oa21        OA21x2_ASAP7_75t_L         235.440   106.380
  29      spare_29_oa22        OA22x2_ASAP7_75t_L         235.494   106.650
  29      spare_29_tiehi       TIEHIx1_ASAP7_75t_L        235.710   108.270
  29      spare_29_tielo       TIELOx1_ASAP7_75t_L        236.142   107.190
