# C0 spare cells, written by flow/spares.tcl
# cluster instance             cell                          x_um      y_um
  0       spare_00_ao21a       AO21x1_ASAP7_75t_L          15.444    10.530
  0       spare_00_ao21b       AO21x1_ASAP7_75t_L          14.958    12.690
  0       spare_00_ao22        AO22x1_ASAP7_75t_L          15.282    12.690
  0       spare_00_buffer      BUFx4_ASAP7_75t_L           16.254    12.150
  0       spare_00_delay       HB1xp67_ASAP7_75t_L         14.580    11.340
  0       spare_00_flop        DFFHQNx1_ASAP7_75t_L        15.066    11.880
  0       spare_00_nand2       NAND2x1_ASAP7_75t_L         14.742    11.880
  0       spare_00_nand4       NAND4xp75_ASAP7_75t_L       14.796    11.340
  0       spare_00_nor2        NOR2x1_ASAP7_75t_L          16.146    12.420
  0       spare_00_nor4        NOR4xp75_ASAP7_75t_L        16.146    11.880
  0       spare_00_oa21        OA21x2_ASAP7_75t_L          15.066    11.070
  0       spare_00_oa22        OA22x2_ASAP7_75t_L          16.146    11.610
  0       spare_00_tiehi       TIEHIx1_ASAP7_75t_L         16.902    11.880
  0       spare_00_tielo       TIELOx1_ASAP7_75t_L         16.686    11.610
  1       spare_01_ao21a       AO21x1_ASAP7_75t_L          13.824    31.590
  1       spare_01_ao21b       AO21x1_ASAP7_75t_L          13.338    32.130
  1       spare_01_ao22        AO22x1_ASAP7_75t_L          13.176    30.510
  1       spare_01_buffer      BUFx4_ASAP7_75t_L           13.014    30.240
  1       spare_01_delay       HB1xp67_ASAP7_75t_L         11.772    30.780
  1       spare_01_flop        DFFHQNx1_ASAP7_75t_L        12.258    29.430
  1       spare_01_nand2       NAND2x1_ASAP7_75t_L         11.826    31.320
  1       spare_01_nand4       NAND4xp75_ASAP7_75t_L       11.772    31.050
  1       spare_01_nor2        NOR2x1_ASAP7_75t_L          13.878    31.050
  1       spare_01_nor4        NOR4xp75_ASAP7_75t_L        11.124    31.590
  1       spare_01_oa21        OA21x2_ASAP7_75t_L          11.394    31.050
  1       spare_01_oa22        OA22x2_ASAP7_75t_L          12.906    31.860
  1       spare_01_tiehi       TIEHIx1_ASAP7_75t_L         13.446    31.860
  1       spare_01_tielo       TIELOx1_ASAP7_75t_L         12.582    30.240
  2       spare_02_ao21a       AO21x1_ASAP7_75t_L          12.420    51.030
  2       spare_02_ao21b       AO21x1_ASAP7_75t_L          11.340    51.030
  2       spare_02_ao22        AO22x1_ASAP7_75t_L          11.178    50.220
  2       spare_02_buffer      BUFx4_ASAP7_75t_L           11.880    51.300
  2       spare_02_delay       HB1xp67_ASAP7_75t_L         12.474    50.760
  2       spare_02_flop        DFFHQNx1_ASAP7_75t_L        13.716    51.030
  2       spare_02_nand2       NAND2x1_ASAP7_75t_L         11.394    49.680
  2       spare_02_nand4       NAND4xp75_ASAP7_75t_L       11.664    50.220
  2       spare_02_nor2        NOR2x1_ASAP7_75t_L          10.854    50.220
  2       spare_02_nor4        NOR4xp75_ASAP7_75t_L        11.664    51.030
  2       spare_02_oa21        OA21x2_ASAP7_75t_L          12.690    50.220
  2       spare_02_oa22        OA22x2_ASAP7_75t_L          11.718    49.680
  2       spare_02_tiehi       TIEHIx1_ASAP7_75t_L         11.718    51.300
  2       spare_02_tielo       TIELOx1_ASAP7_75t_L         13.068    50.220
  3       spare_03_ao21a       AO21x1_ASAP7_75t_L          11.610    70.470
  3       spare_03_ao21b       AO21x1_ASAP7_75t_L          11.178    68.040
  3       spare_03_ao22        AO22x1_ASAP7_75t_L          11.826    67.770
  3       spare_03_buffer      BUFx4_ASAP7_75t_L           11.286    69.930
  3       spare_03_delay       HB1xp67_ASAP7_75t_L         11.988    69.120
  3       spare_03_flop        DFFHQNx1_ASAP7_75t_L        11.286    69.390
  3       spare_03_nand2       NAND2x1_ASAP7_75t_L         11.124    69.120
  3       spare_03_nand4       NAND4xp75_ASAP7_75t_L       11.610    68.850
  3       spare_03_nor2        NOR2x1_ASAP7_75t_L          11.826    68.580
  3       spare_03_nor4        NOR4xp75_ASAP7_75t_L        12.636    68.850
  3       spare_03_oa21        OA21x2_ASAP7_75t_L          10.908    69.390
  3       spare_03_oa22        OA22x2_ASAP7_75t_L          10.746    69.660
  3       spare_03_tiehi       TIEHIx1_ASAP7_75t_L         12.366    68.580
  3       spare_03_tielo       TIELOx1_ASAP7_75t_L         11.826    68.310
  4       spare_04_ao21a       AO21x1_ASAP7_75t_L          12.258    89.370
  4       spare_04_ao21b       AO21x1_ASAP7_75t_L          11.988    89.640
  4       spare_04_ao22        AO22x1_ASAP7_75t_L          11.502    87.480
  4       spare_04_buffer      BUFx4_ASAP7_75t_L           12.474    87.750
  4       spare_04_delay       HB1xp67_ASAP7_75t_L         11.394    88.020
  4       spare_04_flop        DFFHQNx1_ASAP7_75t_L        12.312    88.560
  4       spare_04_nand2       NAND2x1_ASAP7_75t_L         10.854    88.830
  4       spare_04_nand4       NAND4xp75_ASAP7_75t_L       11.718    87.750
  4       spare_04_nor2        NOR2x1_ASAP7_75t_L          10.638    88.020
  4       spare_04_nor4        NOR4xp75_ASAP7_75t_L        11.934    88.830
  4       spare_04_oa21        OA21x2_ASAP7_75t_L          11.880    89.370
  4       spare_04_oa22        OA22x2_ASAP7_75t_L          11.394    88.290
  4       spare_04_tiehi       TIEHIx1_ASAP7_75t_L         11.340    87.480
  4       spare_04_tielo       TIELOx1_ASAP7_75t_L         11.232    88.290
  5       spare_05_ao21a       AO21x1_ASAP7_75t_L          13.500   107.460
  5       spare_05_ao21b       AO21x1_ASAP7_75t_L          13.338   106.920
  5       spare_05_ao22        AO22x1_ASAP7_75t_L          12.474   107.460
  5       spare_05_buffer      BUFx4_ASAP7_75t_L           12.582   107.730
  5       spare_05_delay       HB1xp67_ASAP7_75t_L         11.502   108.000
  5       spare_05_flop        DFFHQNx1_ASAP7_75t_L         9.558   107.460
  5       spare_05_nand2       NAND2x1_ASAP7_75t_L         11.934   108.270
  5       spare_05_nand4       NAND4xp75_ASAP7_75t_L       12.258   108.000
  5       spare_05_nor2        NOR2x1_ASAP7_75t_L          13.500   107.190
  5       spare_05_nor4        NOR4xp75_ASAP7_75t_L        11.880   108.540
  5       spare_05_oa21        OA21x2_ASAP7_75t_L          11.340   107.190
  5       spare_05_oa22        OA22x2_ASAP7_75t_L          12.096   106.920
  5       spare_05_tiehi       TIEHIx1_ASAP7_75t_L         11.178   107.190
  5       spare_05_tielo       TIELOx1_ASAP7_75t_L         12.258   106.650
  6       spare_06_ao21a       AO21x1_ASAP7_75t_L          12.312   123.120
  6       spare_06_ao21b       AO21x1_ASAP7_75t_L          12.528   122.580
  6       spare_06_ao22        AO22x1_ASAP7_75t_L          12.744   124.470
  6       spare_06_buffer      BUFx4_ASAP7_75t_L           14.202   123.390
  6       spare_06_delay       HB1xp67_ASAP7_75t_L         12.852   123.120
  6       spare_06_flop        DFFHQNx1_ASAP7_75t_L        15.876   123.660
  6       spare_06_nand2       NAND2x1_ASAP7_75t_L         13.608   123.120
  6       spare_06_nand4       NAND4xp75_ASAP7_75t_L       13.014   124.740
  6       spare_06_nor2        NOR2x1_ASAP7_75t_L          12.582   122.850
  6       spare_06_nor4        NOR4xp75_ASAP7_75t_L        14.040   122.580
  6       spare_06_oa21        OA21x2_ASAP7_75t_L          12.690   123.660
  6       spare_06_oa22        OA22x2_ASAP7_75t_L          12.420   123.930
  6       spare_06_tiehi       TIEHIx1_ASAP7_75t_L         13.338   122.580
  6       spare_06_tielo       TIELOx1_ASAP7_75t_L         13.608   123.390
  7       spare_07_ao21a       AO21x1_ASAP7_75t_L          32.130    11.340
  7       spare_07_ao21b       AO21x1_ASAP7_75t_L          31.698    11.610
  7       spare_07_ao22        AO22x1_ASAP7_75t_L          32.670    12.690
  7       spare_07_buffer      BUFx4_ASAP7_75t_L           31.752    12.960
  7       spare_07_delay       HB1xp67_ASAP7_75t_L         31.698    12.690
  7       spare_07_flop        DFFHQNx1_ASAP7_75t_L        31.752    11.880
  7       spare_07_nand2       NAND2x1_ASAP7_75t_L         31.968    13.230
  7       spare_07_nand4       NAND4xp75_ASAP7_75t_L       31.914    12.690
  7       spare_07_nor2        NOR2x1_ASAP7_75t_L          31.104    12.420
  7       spare_07_nor4        NOR4xp75_ASAP7_75t_L        31.428    12.420
  7       spare_07_oa21        OA21x2_ASAP7_75t_L          32.940    12.420
  7       spare_07_oa22        OA22x2_ASAP7_75t_L          32.022    11.610
  7       spare_07_tiehi       TIEHIx1_ASAP7_75t_L         33.318    12.420
  7       spare_07_tielo       TIELOx1_ASAP7_75t_L         32.616    12.420
  8       spare_08_ao21a       AO21x1_ASAP7_75t_L          32.670    29.430
  8       spare_08_ao21b       AO21x1_ASAP7_75t_L          33.318    30.240
  8       spare_08_ao22        AO22x1_ASAP7_75t_L          32.184    29.430
  8       spare_08_buffer      BUFx4_ASAP7_75t_L           32.778    30.510
  8       spare_08_delay       HB1xp67_ASAP7_75t_L         31.644    29.970
  8       spare_08_flop        DFFHQNx1_ASAP7_75t_L        31.860    30.240
  8       spare_08_nand2       NAND2x1_ASAP7_75t_L         31.698    30.510
  8       spare_08_nand4       NAND4xp75_ASAP7_75t_L       32.022    30.510
  8       spare_08_nor2        NOR2x1_ASAP7_75t_L          33.048    29.970
  8       spare_08_nor4        NOR4xp75_ASAP7_75t_L        32.292    29.970
  8       spare_08_oa21        OA21x2_ASAP7_75t_L          32.940    30.240
  8       spare_08_oa22        OA22x2_ASAP7_75t_L          32.130    30.780
  8       spare_08_tiehi       TIEHIx1_ASAP7_75t_L         32.022    29.430
  8       spare_08_tielo       TIELOx1_ASAP7_75t_L         32.670    30.780
  9       spare_09_ao21a       AO21x1_ASAP7_75t_L          29.376    48.600
  9       spare_09_ao21b       AO21x1_ASAP7_75t_L          29.106    48.870
  9       spare_09_ao22        AO22x1_ASAP7_75t_L          30.348    49.410
  9       spare_09_buffer      BUFx4_ASAP7_75t_L           30.348    49.680
  9       spare_09_delay       HB1xp67_ASAP7_75t_L         29.376    49.410
  9       spare_09_flop        DFFHQNx1_ASAP7_75t_L        29.430    48.870
  9       spare_09_nand2       NAND2x1_ASAP7_75t_L         29.268    49.680
  9       spare_09_nand4       NAND4xp75_ASAP7_75t_L       29.592    49.410
  9       spare_09_nor2        NOR2x1_ASAP7_75t_L          30.510    48.870
  9       spare_09_nor4        NOR4xp75_ASAP7_75t_L        29.592    49.680
  9       spare_09_oa21        OA21x2_ASAP7_75t_L          29.052    49.140
  9       spare_09_oa22        OA22x2_ASAP7_75t_L          29.700    49.950
  9       spare_09_tiehi       TIEHIx1_ASAP7_75t_L         30.240    49.950
  9       spare_09_tielo       TIELOx1_ASAP7_75t_L         29.862    50.220
  10      spare_10_ao21a       AO21x1_ASAP7_75t_L          53.784    14.850
  10      spare_10_ao21b       AO21x1_ASAP7_75t_L          54.054    13.770
  10      spare_10_ao22        AO22x1_ASAP7_75t_L          53.568    13.500
  10      spare_10_buffer      BUFx4_ASAP7_75t_L           54.054    14.310
  10      spare_10_delay       HB1xp67_ASAP7_75t_L         54.054    14.580
  10      spare_10_flop        DFFHQNx1_ASAP7_75t_L        50.976    15.390
  10      spare_10_nand2       NAND2x1_ASAP7_75t_L         52.812    13.500
  10      spare_10_nand4       NAND4xp75_ASAP7_75t_L       52.866    14.850
  10      spare_10_nor2        NOR2x1_ASAP7_75t_L          53.190    15.390
  10      spare_10_nor4        NOR4xp75_ASAP7_75t_L        53.946    14.040
  10      spare_10_oa21        OA21x2_ASAP7_75t_L          53.352    13.770
  10      spare_10_oa22        OA22x2_ASAP7_75t_L          52.974    14.040
  10      spare_10_tiehi       TIEHIx1_ASAP7_75t_L         53.298    12.960
  10      spare_10_tielo       TIELOx1_ASAP7_75t_L         52.812    14.310
  11      spare_11_ao21a       AO21x1_ASAP7_75t_L          53.298    27.810
  11      spare_11_ao21b       AO21x1_ASAP7_75t_L          53.460    30.510
  11      spare_11_ao22        AO22x1_ASAP7_75t_L          53.514    28.620
  11      spare_11_buffer      BUFx4_ASAP7_75t_L           53.676    28.350
  11      spare_11_delay       HB1xp67_ASAP7_75t_L         53.298    29.160
  11      spare_11_flop        DFFHQNx1_ASAP7_75t_L        51.678    27.540
  11      spare_11_nand2       NAND2x1_ASAP7_75t_L         53.136    30.510
  11      spare_11_nand4       NAND4xp75_ASAP7_75t_L       52.704    29.430
  11      spare_11_nor2        NOR2x1_ASAP7_75t_L          52.650    27.810
  11      spare_11_nor4        NOR4xp75_ASAP7_75t_L        52.596    29.970
  11      spare_11_oa21        OA21x2_ASAP7_75t_L          53.784    29.700
  11      spare_11_oa22        OA22x2_ASAP7_75t_L          52.650    29.700
  11      spare_11_tiehi       TIEHIx1_ASAP7_75t_L         51.516    29.160
  11      spare_11_tielo       TIELOx1_ASAP7_75t_L         51.894    29.430
  12      spare_12_ao21a       AO21x1_ASAP7_75t_L          74.088    30.240
  12      spare_12_ao21b       AO21x1_ASAP7_75t_L          72.738    28.890
  12      spare_12_ao22        AO22x1_ASAP7_75t_L          73.170    30.510
  12      spare_12_buffer      BUFx4_ASAP7_75t_L           73.548    28.890
  12      spare_12_delay       HB1xp67_ASAP7_75t_L         73.872    29.970
  12      spare_12_flop        DFFHQNx1_ASAP7_75t_L        73.062    29.700
  12      spare_12_nand2       NAND2x1_ASAP7_75t_L         72.738    29.700
  12      spare_12_nand4       NAND4xp75_ASAP7_75t_L       73.116    29.970
  12      spare_12_nor2        NOR2x1_ASAP7_75t_L          73.494    30.780
  12      spare_12_nor4        NOR4xp75_ASAP7_75t_L        74.142    29.700
  12      spare_12_oa21        OA21x2_ASAP7_75t_L          74.250    29.970
  12      spare_12_oa22        OA22x2_ASAP7_75t_L          73.116    29.430
  12      spare_12_tiehi       TIEHIx1_ASAP7_75t_L         72.954    29.430
  12      spare_12_tielo       TIELOx1_ASAP7_75t_L         72.954    29.970
  13      spare_13_ao21a       AO21x1_ASAP7_75t_L          92.502    30.510
  13      spare_13_ao21b       AO21x1_ASAP7_75t_L          92.178    30.240
  13      spare_13_ao22        AO22x1_ASAP7_75t_L          92.286    29.700
  13      spare_13_buffer      BUFx4_ASAP7_75t_L           92.934    30.780
  13      spare_13_delay       HB1xp67_ASAP7_75t_L         93.528    29.430
  13      spare_13_flop        DFFHQNx1_ASAP7_75t_L        91.098    32.130
  13      spare_13_nand2       NAND2x1_ASAP7_75t_L         92.610    29.430
  13      spare_13_nand4       NAND4xp75_ASAP7_75t_L       92.826    30.240
  13      spare_13_nor2        NOR2x1_ASAP7_75t_L          93.312    29.160
  13      spare_13_nor4        NOR4xp75_ASAP7_75t_L        92.826    28.890
  13      spare_13_oa21        OA21x2_ASAP7_75t_L          93.582    30.240
  13      spare_13_oa22        OA22x2_ASAP7_75t_L          92.934    29.700
  13      spare_13_tiehi       TIEHIx1_ASAP7_75t_L         93.474    29.700
  13      spare_13_tielo       TIELOx1_ASAP7_75t_L         92.718    29.970
  14      spare_14_ao21a       AO21x1_ASAP7_75t_L         114.588    10.800
  14      spare_14_ao21b       AO21x1_ASAP7_75t_L         112.860     9.990
  14      spare_14_ao22        AO22x1_ASAP7_75t_L         114.318    11.070
  14      spare_14_buffer      BUFx4_ASAP7_75t_L          113.724    11.340
  14      spare_14_delay       HB1xp67_ASAP7_75t_L        113.562    10.530
  14      spare_14_flop        DFFHQNx1_ASAP7_75t_L       114.210    12.150
  14      spare_14_nand2       NAND2x1_ASAP7_75t_L        112.644    10.530
  14      spare_14_nand4       NAND4xp75_ASAP7_75t_L      113.346    10.260
  14      spare_14_nor2        NOR2x1_ASAP7_75t_L         114.048     9.990
  14      spare_14_nor4        NOR4xp75_ASAP7_75t_L       113.346     9.450
  14      spare_14_oa21        OA21x2_ASAP7_75t_L         113.400    11.070
  14      spare_14_oa22        OA22x2_ASAP7_75t_L         112.428    10.800
  14      spare_14_tiehi       TIEHIx1_ASAP7_75t_L        114.102    10.260
  14      spare_14_tielo       TIELOx1_ASAP7_75t_L        113.994    10.800
  15      spare_15_ao21a       AO21x1_ASAP7_75t_L         113.346    29.430
  15      spare_15_ao21b       AO21x1_ASAP7_75t_L         111.996    30.780
  15      spare_15_ao22        AO22x1_ASAP7_75t_L         114.264    32.130
  15      spare_15_buffer      BUFx4_ASAP7_75t_L          114.696    31.590
  15      spare_15_delay       HB1xp67_ASAP7_75t_L        113.130    29.970
  15      spare_15_flop        DFFHQNx1_ASAP7_75t_L       114.642    36.990
  15      spare_15_nand2       NAND2x1_ASAP7_75t_L        115.506    30.510
  15      spare_15_nand4       NAND4xp75_ASAP7_75t_L      111.942    31.050
  15      spare_15_nor2        NOR2x1_ASAP7_75t_L         115.560    31.050
  15      spare_15_nor4        NOR4xp75_ASAP7_75t_L       113.508    32.670
  15      spare_15_oa21        OA21x2_ASAP7_75t_L         112.914    31.320
  15      spare_15_oa22        OA22x2_ASAP7_75t_L         114.372    31.860
  15      spare_15_tiehi       TIEHIx1_ASAP7_75t_L        114.318    29.430
  15      spare_15_tielo       TIELOx1_ASAP7_75t_L        112.806    30.510
  16      spare_16_ao21a       AO21x1_ASAP7_75t_L         134.892    12.150
  16      spare_16_ao21b       AO21x1_ASAP7_75t_L         136.026    11.070
  16      spare_16_ao22        AO22x1_ASAP7_75t_L         134.838    10.530
  16      spare_16_buffer      BUFx4_ASAP7_75t_L          135.324    11.610
  16      spare_16_delay       HB1xp67_ASAP7_75t_L        134.244    11.610
  16      spare_16_flop        DFFHQNx1_ASAP7_75t_L       134.190     9.990
  16      spare_16_nand2       NAND2x1_ASAP7_75t_L        134.460    11.610
  16      spare_16_nand4       NAND4xp75_ASAP7_75t_L      134.892    11.070
  16      spare_16_nor2        NOR2x1_ASAP7_75t_L         134.514    10.530
  16      spare_16_nor4        NOR4xp75_ASAP7_75t_L       134.622    10.800
  16      spare_16_oa21        OA21x2_ASAP7_75t_L         135.648    11.070
  16      spare_16_oa22        OA22x2_ASAP7_75t_L         134.784    11.610
  16      spare_16_tiehi       TIEHIx1_ASAP7_75t_L        135.702    11.610
  16      spare_16_tielo       TIELOx1_ASAP7_75t_L        135.324    10.530
  17      spare_17_ao21a       AO21x1_ASAP7_75t_L         154.170     9.990
  17      spare_17_ao21b       AO21x1_ASAP7_75t_L         154.980     9.180
  17      spare_17_ao22        AO22x1_ASAP7_75t_L         155.088    10.530
  17      spare_17_buffer      BUFx4_ASAP7_75t_L          153.522    10.800
  17      spare_17_delay       HB1xp67_ASAP7_75t_L        154.872    10.260
  17      spare_17_flop        DFFHQNx1_ASAP7_75t_L       153.198    11.610
  17      spare_17_nand2       NAND2x1_ASAP7_75t_L        155.250     9.720
  17      spare_17_nand4       NAND4xp75_ASAP7_75t_L      154.116    11.070
  17      spare_17_nor2        NOR2x1_ASAP7_75t_L         155.682     9.990
  17      spare_17_nor4        NOR4xp75_ASAP7_75t_L       154.764    11.880
  17      spare_17_oa21        OA21x2_ASAP7_75t_L         155.304     9.990
  17      spare_17_oa22        OA22x2_ASAP7_75t_L         154.494     9.990
  17      spare_17_tiehi       TIEHIx1_ASAP7_75t_L        155.034    11.610
  17      spare_17_tielo       TIELOx1_ASAP7_75t_L        155.736    10.800
  18      spare_18_ao21a       AO21x1_ASAP7_75t_L         175.554    11.610
  18      spare_18_ao21b       AO21x1_ASAP7_75t_L         174.906    11.610
  18      spare_18_ao22        AO22x1_ASAP7_75t_L         175.824    11.070
  18      spare_18_buffer      BUFx4_ASAP7_75t_L          175.662    10.800
  18      spare_18_delay       HB1xp67_ASAP7_75t_L        175.770    11.340
  18      spare_18_flop        DFFHQNx1_ASAP7_75t_L       173.880     9.180
  18      spare_18_nand2       NAND2x1_ASAP7_75t_L        174.852    11.070
  18      spare_18_nand4       NAND4xp75_ASAP7_75t_L      175.014    11.340
  18      spare_18_nor2        NOR2x1_ASAP7_75t_L         175.230    10.260
  18      spare_18_nor4        NOR4xp75_ASAP7_75t_L       175.014    11.880
  18      spare_18_oa21        OA21x2_ASAP7_75t_L         174.852    10.800
  18      spare_18_oa22        OA22x2_ASAP7_75t_L         175.122    10.530
  18      spare_18_tiehi       TIEHIx1_ASAP7_75t_L        174.366    11.070
  18      spare_18_tielo       TIELOx1_ASAP7_75t_L        174.852    11.340
  19      spare_19_ao21a       AO21x1_ASAP7_75t_L         173.718    30.240
  19      spare_19_ao21b       AO21x1_ASAP7_75t_L         173.826    30.510
  19      spare_19_ao22        AO22x1_ASAP7_75t_L         175.770    29.160
  19      spare_19_buffer      BUFx4_ASAP7_75t_L          174.528    29.160
  19      spare_19_delay       HB1xp67_ASAP7_75t_L        176.418    30.510
  19      spare_19_flop        DFFHQNx1_ASAP7_75t_L       176.904    26.460
  19      spare_19_nand2       NAND2x1_ASAP7_75t_L        175.284    31.590
  19      spare_19_nand4       NAND4xp75_ASAP7_75t_L      175.392    28.890
  19      spare_19_nor2        NOR2x1_ASAP7_75t_L         175.986    29.430
  19      spare_19_nor4        NOR4xp75_ASAP7_75t_L       174.366    31.320
  19      spare_19_oa21        OA21x2_ASAP7_75t_L         175.176    31.860
  19      spare_19_oa22        OA22x2_ASAP7_75t_L         174.150    30.780
  19      spare_19_tiehi       TIEHIx1_ASAP7_75t_L        176.364    30.780
  19      spare_19_tielo       TIELOx1_ASAP7_75t_L        174.096    29.970
  20      spare_20_ao21a       AO21x1_ASAP7_75t_L         196.668    12.420
  20      spare_20_ao21b       AO21x1_ASAP7_75t_L         195.426    12.420
  20      spare_20_ao22        AO22x1_ASAP7_75t_L         195.588    11.610
  20      spare_20_buffer      BUFx4_ASAP7_75t_L          195.750    12.420
  20      spare_20_delay       HB1xp67_ASAP7_75t_L        195.912    12.690
  20      spare_20_flop        DFFHQNx1_ASAP7_75t_L       195.696    10.530
  20      spare_20_nand2       NAND2x1_ASAP7_75t_L        196.722    11.070
  20      spare_20_nand4       NAND4xp75_ASAP7_75t_L      196.182    11.340
  20      spare_20_nor2        NOR2x1_ASAP7_75t_L         195.318    12.150
  20      spare_20_nor4        NOR4xp75_ASAP7_75t_L       195.534    11.070
  20      spare_20_oa21        OA21x2_ASAP7_75t_L         196.290    11.880
  20      spare_20_oa22        OA22x2_ASAP7_75t_L         196.236    10.800
  20      spare_20_tiehi       TIEHIx1_ASAP7_75t_L        196.074    12.960
  20      spare_20_tielo       TIELOx1_ASAP7_75t_L        195.804    11.880
  21      spare_21_ao21a       AO21x1_ASAP7_75t_L         196.074    27.810
  21      spare_21_ao21b       AO21x1_ASAP7_75t_L         196.668    29.970
  21      spare_21_ao22        AO22x1_ASAP7_75t_L         195.534    28.890
  21      spare_21_buffer      BUFx4_ASAP7_75t_L          197.046    28.890
  21      spare_21_delay       HB1xp67_ASAP7_75t_L        196.560    29.700
  21      spare_21_flop        DFFHQNx1_ASAP7_75t_L       194.994    29.430
  21      spare_21_nand2       NAND2x1_ASAP7_75t_L        196.182    30.240
  21      spare_21_nand4       NAND4xp75_ASAP7_75t_L      196.128    28.620
  21      spare_21_nor2        NOR2x1_ASAP7_75t_L         197.316    29.160
  21      spare_21_nor4        NOR4xp75_ASAP7_75t_L       195.912    29.970
  21      spare_21_oa21        OA21x2_ASAP7_75t_L         196.182    29.700
  21      spare_21_oa22        OA22x2_ASAP7_75t_L         196.020    29.160
  21      spare_21_tiehi       TIEHIx1_ASAP7_75t_L        197.100    28.620
  21      spare_21_tielo       TIELOx1_ASAP7_75t_L        195.696    28.350
  22      spare_22_ao21a       AO21x1_ASAP7_75t_L         214.704    12.420
  22      spare_22_ao21b       AO21x1_ASAP7_75t_L         215.568    10.800
  22      spare_22_ao22        AO22x1_ASAP7_75t_L         216.324    11.880
  22      spare_22_buffer      BUFx4_ASAP7_75t_L          215.622    12.960
  22      spare_22_delay       HB1xp67_ASAP7_75t_L        215.730    12.150
  22      spare_22_flop        DFFHQNx1_ASAP7_75t_L       214.056    12.150
  22      spare_22_nand2       NAND2x1_ASAP7_75t_L        214.920    11.610
  22      spare_22_nand4       NAND4xp75_ASAP7_75t_L      215.244    11.610
  22      spare_22_nor2        NOR2x1_ASAP7_75t_L         215.568    13.230
  22      spare_22_nor4        NOR4xp75_ASAP7_75t_L       215.028    12.420
  22      spare_22_oa21        OA21x2_ASAP7_75t_L         216.054    12.420
  22      spare_22_oa22        OA22x2_ASAP7_75t_L         215.460    11.070
  22      spare_22_tiehi       TIEHIx1_ASAP7_75t_L        215.298    11.070
  22      spare_22_tielo       TIELOx1_ASAP7_75t_L        215.136    12.150
  23      spare_23_ao21a       AO21x1_ASAP7_75t_L         217.458    30.780
  23      spare_23_ao21b       AO21x1_ASAP7_75t_L         217.998    29.970
  23      spare_23_ao22        AO22x1_ASAP7_75t_L         216.432    31.050
  23      spare_23_buffer      BUFx4_ASAP7_75t_L          217.080    30.780
  23      spare_23_delay       HB1xp67_ASAP7_75t_L        215.676    30.780
  23      spare_23_flop        DFFHQNx1_ASAP7_75t_L       216.324    29.160
  23      spare_23_nand2       NAND2x1_ASAP7_75t_L        215.784    29.700
  23      spare_23_nand4       NAND4xp75_ASAP7_75t_L      216.324    30.780
  23      spare_23_nor2        NOR2x1_ASAP7_75t_L         215.730    29.430
  23      spare_23_nor4        NOR4xp75_ASAP7_75t_L       216.270    28.890
  23      spare_23_oa21        OA21x2_ASAP7_75t_L         216.054    29.430
  23      spare_23_oa22        OA22x2_ASAP7_75t_L         216.216    29.970
  23      spare_23_tiehi       TIEHIx1_ASAP7_75t_L        217.404    31.050
  23      spare_23_tielo       TIELOx1_ASAP7_75t_L        216.756    29.430
  24      spare_24_ao21a       AO21x1_ASAP7_75t_L         217.944    49.410
  24      spare_24_ao21b       AO21x1_ASAP7_75t_L         218.484    49.950
  24      spare_24_ao22        AO22x1_ASAP7_75t_L         219.456    49.410
  24      spare_24_buffer      BUFx4_ASAP7_75t_L          218.214    48.870
  24      spare_24_delay       HB1xp67_ASAP7_75t_L        219.348    49.950
  24      spare_24_flop        DFFHQNx1_ASAP7_75t_L       218.538    49.140
  24      spare_24_nand2       NAND2x1_ASAP7_75t_L        219.456    49.680
  24      spare_24_nand4       NAND4xp75_ASAP7_75t_L      218.700    49.410
  24      spare_24_nor2        NOR2x1_ASAP7_75t_L         218.916    50.220
  24      spare_24_nor4        NOR4xp75_ASAP7_75t_L       218.700    49.680
  24      spare_24_oa21        OA21x2_ASAP7_75t_L         219.618    49.140
  24      spare_24_oa22        OA22x2_ASAP7_75t_L         218.808    49.950
  24      spare_24_tiehi       TIEHIx1_ASAP7_75t_L        219.942    49.410
  24      spare_24_tielo       TIELOx1_ASAP7_75t_L        218.376    48.600
  25      spare_25_ao21a       AO21x1_ASAP7_75t_L         237.384    31.860
  25      spare_25_ao21b       AO21x1_ASAP7_75t_L         236.304    29.430
  25      spare_25_ao22        AO22x1_ASAP7_75t_L         235.656    30.780
  25      spare_25_buffer      BUFx4_ASAP7_75t_L          237.006    31.860
  25      spare_25_delay       HB1xp67_ASAP7_75t_L        236.682    29.970
  25      spare_25_flop        DFFHQNx1_ASAP7_75t_L       235.926    29.700
  25      spare_25_nand2       NAND2x1_ASAP7_75t_L        236.736    32.130
  25      spare_25_nand4       NAND4xp75_ASAP7_75t_L      236.142    30.780
  25      spare_25_nor2        NOR2x1_ASAP7_75t_L         235.332    30.780
  25      spare_25_nor4        NOR4xp75_ASAP7_75t_L       236.520    31.590
  25      spare_25_oa21        OA21x2_ASAP7_75t_L         235.818    31.050
  25      spare_25_oa22        OA22x2_ASAP7_75t_L         236.142    30.510
  25      spare_25_tiehi       TIEHIx1_ASAP7_75t_L        237.384    29.700
  25      spare_25_tielo       TIELOx1_ASAP7_75t_L        237.276    31.590
  26      spare_26_ao21a       AO21x1_ASAP7_75t_L         235.224    50.220
  26      spare_26_ao21b       AO21x1_ASAP7_75t_L         236.034    48.600
  26      spare_26_ao22        AO22x1_ASAP7_75t_L         235.764    49.410
  26      spare_26_buffer      BUFx4_ASAP7_75t_L          236.682    48.870
  26      spare_26_delay       HB1xp67_ASAP7_75t_L        236.628    50.220
  26      spare_26_flop        DFFHQNx1_ASAP7_75t_L       234.954    49.950
  26      spare_26_nand2       NAND2x1_ASAP7_75t_L        236.520    50.760
  26      spare_26_nand4       NAND4xp75_ASAP7_75t_L      236.250    49.410
  26      spare_26_nor2        NOR2x1_ASAP7_75t_L         237.978    49.950
  26      spare_26_nor4        NOR4xp75_ASAP7_75t_L       237.492    50.220
  26      spare_26_oa21        OA21x2_ASAP7_75t_L         237.006    49.410
  26      spare_26_oa22        OA22x2_ASAP7_75t_L         236.736    49.680
  26      spare_26_tiehi       TIEHIx1_ASAP7_75t_L        235.602    49.410
  26      spare_26_tielo       TIELOx1_ASAP7_75t_L        237.276    49.680
  27      spare_27_ao21a       AO21x1_ASAP7_75t_L         235.656    68.040
  27      spare_27_ao21b       AO21x1_ASAP7_75t_L         234.576    69.120
  27      spare_27_ao22        AO22x1_ASAP7_75t_L         235.278    69.390
  27      spare_27_buffer      BUFx4_ASAP7_75t_L          237.222    69.390
  27      spare_27_delay       HB1xp67_ASAP7_75t_L        235.548    69.120
  27      spare_27_flop        DFFHQNx1_ASAP7_75t_L       235.764    69.390
  27      spare_27_nand2       NAND2x1_ASAP7_75t_L        236.952    69.660
  27      spare_27_nand4       NAND4xp75_ASAP7_75t_L      235.764    69.120
  27      spare_27_nor2        NOR2x1_ASAP7_75t_L         234.954    69.390
  27      spare_27_nor4        NOR4xp75_ASAP7_75t_L       236.574    68.850
  27      spare_27_oa21        OA21x2_ASAP7_75t_L         236.844    69.390
  27      spare_27_oa22        OA22x2_ASAP7_75t_L         236.142    68.310
  27      spare_27_tiehi       TIEHIx1_ASAP7_75t_L        235.764    69.930
  27      spare_27_tielo       TIELOx1_ASAP7_75t_L        236.088    68.580
  28      spare_28_ao21a       AO21x1_ASAP7_75t_L         235.818    89.100
  28      spare_28_ao21b       AO21x1_ASAP7_75t_L         236.790    87.480
  28      spare_28_ao22        AO22x1_ASAP7_75t_L         236.304    87.480
  28      spare_28_buffer      BUFx4_ASAP7_75t_L          236.142    89.370
  28      spare_28_delay       HB1xp67_ASAP7_75t_L        236.898    88.020
  28      spare_28_flop        DFFHQNx1_ASAP7_75t_L       235.278    87.750
  28      spare_28_nand2       NAND2x1_ASAP7_75t_L        235.872    88.560
  28      spare_28_nand4       NAND4xp75_ASAP7_75t_L      236.628    88.290
  28      spare_28_nor2        NOR2x1_ASAP7_75t_L         236.898    89.100
  28      spare_28_nor4        NOR4xp75_ASAP7_75t_L       236.142    89.100
  28      spare_28_oa21        OA21x2_ASAP7_75t_L         237.384    88.290
  28      spare_28_oa22        OA22x2_ASAP7_75t_L         236.520    87.750
  28      spare_28_tiehi       TIEHIx1_ASAP7_75t_L        237.546    88.560
  28      spare_28_tielo       TIELOx1_ASAP7_75t_L        237.060    87.750
  29      spare_29_ao21a       AO21x1_ASAP7_75t_L         236.250   105.840
  29      spare_29_ao21b       AO21x1_ASAP7_75t_L         237.492   106.920
  29      spare_29_ao22        AO22x1_ASAP7_75t_L         236.520   108.000
  29      spare_29_buffer      BUFx4_ASAP7_75t_L          235.926   106.380
  29      spare_29_delay       HB1xp67_ASAP7_75t_L        234.900   107.460
  29      spare_29_flop        DFFHQNx1_ASAP7_75t_L       235.872   106.110
  29      spare_29_nand2       NAND2x1_ASAP7_75t_L        237.384   107.730
  29      spare_29_nand4       NAND4xp75_ASAP7_75t_L      236.736   106.920
  29      spare_29_nor2        NOR2x1_ASAP7_75t_L         235.656   108.270
  29      spare_29_nor4        NOR4xp75_ASAP7_75t_L       235.278   106.920
  29      spare_29_oa21        OA21x2_ASAP7_75t_L         237.006   107.730
  29      spare_29_oa22        OA22x2_ASAP7_75t_L         236.304   107.460
  29      spare_29_tiehi       TIEHIx1_ASAP7_75t_L        235.764   106.380
  29      spare_29_tielo       TIELOx1_ASAP7_75t_L        237.006   108.000
