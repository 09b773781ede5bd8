# D0 spare cells, written by flow/place_spares.tcl
# cluster instance             cell                          x_um      y_um
  0       spare_00_ao21a       AO21x1_ASAP7_75t_L          12.798    32.130
  0       spare_00_ao21b       AO21x1_ASAP7_75t_L          13.932    31.590
  0       spare_00_ao22        AO22x1_ASAP7_75t_L          13.122    31.050
  0       spare_00_buffer      BUFx4_ASAP7_75t_L           13.176    32.400
  0       spare_00_delay       HB1xp67_ASAP7_75t_L         13.662    32.130
  0       spare_00_flop        DFFHQNx1_ASAP7_75t_L        12.852    31.590
  0       spare_00_nand2       NAND2x1_ASAP7_75t_L         13.770    31.860
  0       spare_00_nand4       NAND4xp75_ASAP7_75t_L       13.014    31.860
  0       spare_00_nor2        NOR2x1_ASAP7_75t_L          12.528    31.590
  0       spare_00_nor4        NOR4xp75_ASAP7_75t_L        13.014    31.320
  0       spare_00_oa21        OA21x2_ASAP7_75t_L          12.636    31.860
  0       spare_00_oa22        OA22x2_ASAP7_75t_L          13.122    32.130
  0       spare_00_tiehi       TIEHIx1_ASAP7_75t_L         13.770    31.320
  0       spare_00_tielo       TIELOx1_ASAP7_75t_L         12.852    31.320
  1       spare_01_ao21a       AO21x1_ASAP7_75t_L          13.878    50.490
  1       spare_01_ao21b       AO21x1_ASAP7_75t_L          12.798    51.570
  1       spare_01_ao22        AO22x1_ASAP7_75t_L          12.258    50.760
  1       spare_01_buffer      BUFx4_ASAP7_75t_L           13.500    50.490
  1       spare_01_delay       HB1xp67_ASAP7_75t_L         11.610    51.030
  1       spare_01_flop        DFFHQNx1_ASAP7_75t_L        11.718    49.950
  1       spare_01_nand2       NAND2x1_ASAP7_75t_L         12.906    50.760
  1       spare_01_nand4       NAND4xp75_ASAP7_75t_L       11.826    51.030
  1       spare_01_nor2        NOR2x1_ASAP7_75t_L          13.662    50.220
  1       spare_01_nor4        NOR4xp75_ASAP7_75t_L        12.636    51.300
  1       spare_01_oa21        OA21x2_ASAP7_75t_L          13.284    50.220
  1       spare_01_oa22        OA22x2_ASAP7_75t_L          12.366    49.680
  1       spare_01_tiehi       TIEHIx1_ASAP7_75t_L         12.906    49.680
  1       spare_01_tielo       TIELOx1_ASAP7_75t_L         12.258    50.220
  2       spare_02_ao21a       AO21x1_ASAP7_75t_L          12.312    67.770
  2       spare_02_ao21b       AO21x1_ASAP7_75t_L          13.284    69.390
  2       spare_02_ao22        AO22x1_ASAP7_75t_L          12.528    69.930
  2       spare_02_buffer      BUFx4_ASAP7_75t_L           12.420    67.500
  2       spare_02_delay       HB1xp67_ASAP7_75t_L         12.042    68.040
  2       spare_02_flop        DFFHQNx1_ASAP7_75t_L        12.096    68.580
  2       spare_02_nand2       NAND2x1_ASAP7_75t_L         11.556    68.850
  2       spare_02_nand4       NAND4xp75_ASAP7_75t_L       11.880    68.850
  2       spare_02_nor2        NOR2x1_ASAP7_75t_L          12.042    69.660
  2       spare_02_nor4        NOR4xp75_ASAP7_75t_L        13.176    68.580
  2       spare_02_oa21        OA21x2_ASAP7_75t_L          13.446    69.120
  2       spare_02_oa22        OA22x2_ASAP7_75t_L          12.366    69.120
  2       spare_02_tiehi       TIEHIx1_ASAP7_75t_L         11.340    68.580
  2       spare_02_tielo       TIELOx1_ASAP7_75t_L         12.906    69.120
  3       spare_03_ao21a       AO21x1_ASAP7_75t_L          13.608    88.020
  3       spare_03_ao21b       AO21x1_ASAP7_75t_L          11.124    88.830
  3       spare_03_ao22        AO22x1_ASAP7_75t_L          12.744    87.480
  3       spare_03_buffer      BUFx4_ASAP7_75t_L           14.202    88.830
  3       spare_03_delay       HB1xp67_ASAP7_75t_L         12.150    89.370
  3       spare_03_flop        DFFHQNx1_ASAP7_75t_L        12.366    89.370
  3       spare_03_nand2       NAND2x1_ASAP7_75t_L         13.122    88.830
  3       spare_03_nand4       NAND4xp75_ASAP7_75t_L       11.988    88.830
  3       spare_03_nor2        NOR2x1_ASAP7_75t_L          11.772    88.560
  3       spare_03_nor4        NOR4xp75_ASAP7_75t_L        12.582    90.180
  3       spare_03_oa21        OA21x2_ASAP7_75t_L          13.770    89.100
  3       spare_03_oa22        OA22x2_ASAP7_75t_L          12.690    88.560
  3       spare_03_tiehi       TIEHIx1_ASAP7_75t_L         13.608    88.830
  3       spare_03_tielo       TIELOx1_ASAP7_75t_L         13.230    88.560
  4       spare_04_ao21a       AO21x1_ASAP7_75t_L          13.878   107.190
  4       spare_04_ao21b       AO21x1_ASAP7_75t_L          11.286   107.190
  4       spare_04_ao22        AO22x1_ASAP7_75t_L          12.798   106.920
  4       spare_04_buffer      BUFx4_ASAP7_75t_L           13.500   107.190
  4       spare_04_delay       HB1xp67_ASAP7_75t_L         13.338   107.730
  4       spare_04_flop        DFFHQNx1_ASAP7_75t_L        12.150   107.460
  4       spare_04_nand2       NAND2x1_ASAP7_75t_L         11.664   107.730
  4       spare_04_nand4       NAND4xp75_ASAP7_75t_L       12.042   108.000
  4       spare_04_nor2        NOR2x1_ASAP7_75t_L          11.718   108.000
  4       spare_04_nor4        NOR4xp75_ASAP7_75t_L        12.366   106.380
  4       spare_04_oa21        OA21x2_ASAP7_75t_L          12.852   108.270
  4       spare_04_oa22        OA22x2_ASAP7_75t_L          12.474   108.540
  4       spare_04_tiehi       TIEHIx1_ASAP7_75t_L         13.014   108.540
  4       spare_04_tielo       TIELOx1_ASAP7_75t_L         13.554   108.000
  5       spare_05_ao21a       AO21x1_ASAP7_75t_L          31.590    29.430
  5       spare_05_ao21b       AO21x1_ASAP7_75t_L          31.698    29.160
  5       spare_05_ao22        AO22x1_ASAP7_75t_L          31.050    30.240
  5       spare_05_buffer      BUFx4_ASAP7_75t_L           33.156    30.780
  5       spare_05_delay       HB1xp67_ASAP7_75t_L         31.644    31.050
  5       spare_05_flop        DFFHQNx1_ASAP7_75t_L        32.184    29.970
  5       spare_05_nand2       NAND2x1_ASAP7_75t_L         31.428    29.970
  5       spare_05_nand4       NAND4xp75_ASAP7_75t_L       30.942    30.780
  5       spare_05_nor2        NOR2x1_ASAP7_75t_L          32.346    29.430
  5       spare_05_nor4        NOR4xp75_ASAP7_75t_L        32.238    31.320
  5       spare_05_oa21        OA21x2_ASAP7_75t_L          32.022    29.160
  5       spare_05_oa22        OA22x2_ASAP7_75t_L          31.914    31.860
  5       spare_05_tiehi       TIEHIx1_ASAP7_75t_L         31.806    30.510
  5       spare_05_tielo       TIELOx1_ASAP7_75t_L         32.346    30.510
  6       spare_06_ao21a       AO21x1_ASAP7_75t_L          29.268    48.330
  6       spare_06_ao21b       AO21x1_ASAP7_75t_L          30.672    49.140
  6       spare_06_ao22        AO22x1_ASAP7_75t_L          29.592    50.220
  6       spare_06_buffer      BUFx4_ASAP7_75t_L           28.890    49.680
  6       spare_06_delay       HB1xp67_ASAP7_75t_L         30.618    49.410
  6       spare_06_flop        DFFHQNx1_ASAP7_75t_L        29.754    48.330
  6       spare_06_nand2       NAND2x1_ASAP7_75t_L         30.078    49.680
  6       spare_06_nand4       NAND4xp75_ASAP7_75t_L       29.700    49.140
  6       spare_06_nor2        NOR2x1_ASAP7_75t_L          29.970    48.600
  6       spare_06_nor4        NOR4xp75_ASAP7_75t_L        28.350    49.140
  6       spare_06_oa21        OA21x2_ASAP7_75t_L          29.592    49.950
  6       spare_06_oa22        OA22x2_ASAP7_75t_L          29.214    48.600
  6       spare_06_tiehi       TIEHIx1_ASAP7_75t_L         30.294    48.600
  6       spare_06_tielo       TIELOx1_ASAP7_75t_L         29.970    49.950
  7       spare_07_ao21a       AO21x1_ASAP7_75t_L          53.622    11.610
  7       spare_07_ao21b       AO21x1_ASAP7_75t_L          52.434    12.690
  7       spare_07_ao22        AO22x1_ASAP7_75t_L          53.082    12.150
  7       spare_07_buffer      BUFx4_ASAP7_75t_L           54.594    12.690
  7       spare_07_delay       HB1xp67_ASAP7_75t_L         53.946    12.690
  7       spare_07_flop        DFFHQNx1_ASAP7_75t_L        54.432    12.960
  7       spare_07_nand2       NAND2x1_ASAP7_75t_L         53.406    12.420
  7       spare_07_nand4       NAND4xp75_ASAP7_75t_L       53.082    12.960
  7       spare_07_nor2        NOR2x1_ASAP7_75t_L          54.108    12.150
  7       spare_07_nor4        NOR4xp75_ASAP7_75t_L        53.244    14.040
  7       spare_07_oa21        OA21x2_ASAP7_75t_L          52.542    13.230
  7       spare_07_oa22        OA22x2_ASAP7_75t_L          53.568    13.770
  7       spare_07_tiehi       TIEHIx1_ASAP7_75t_L         52.920    13.500
  7       spare_07_tielo       TIELOx1_ASAP7_75t_L         52.920    12.960
  8       spare_08_ao21a       AO21x1_ASAP7_75t_L          52.866    27.810
  8       spare_08_ao21b       AO21x1_ASAP7_75t_L          51.732    28.890
  8       spare_08_ao22        AO22x1_ASAP7_75t_L          52.758    28.350
  8       spare_08_buffer      BUFx4_ASAP7_75t_L           53.406    29.700
  8       spare_08_delay       HB1xp67_ASAP7_75t_L         52.434    29.700
  8       spare_08_flop        DFFHQNx1_ASAP7_75t_L        52.326    29.430
  8       spare_08_nand2       NAND2x1_ASAP7_75t_L         53.514    28.890
  8       spare_08_nand4       NAND4xp75_ASAP7_75t_L       52.650    28.620
  8       spare_08_nor2        NOR2x1_ASAP7_75t_L          52.542    29.970
  8       spare_08_nor4        NOR4xp75_ASAP7_75t_L        52.650    29.700
  8       spare_08_oa21        OA21x2_ASAP7_75t_L          53.676    29.430
  8       spare_08_oa22        OA22x2_ASAP7_75t_L          53.406    28.620
  8       spare_08_tiehi       TIEHIx1_ASAP7_75t_L         52.488    28.620
  8       spare_08_tielo       TIELOx1_ASAP7_75t_L         52.758    29.160
  9       spare_09_ao21a       AO21x1_ASAP7_75t_L          73.170    10.530
  9       spare_09_ao21b       AO21x1_ASAP7_75t_L          72.306    11.340
  9       spare_09_ao22        AO22x1_ASAP7_75t_L          73.116    13.500
  9       spare_09_buffer      BUFx4_ASAP7_75t_L           73.818    12.960
  9       spare_09_delay       HB1xp67_ASAP7_75t_L         72.684    12.420
  9       spare_09_flop        DFFHQNx1_ASAP7_75t_L        72.036    12.150
  9       spare_09_nand2       NAND2x1_ASAP7_75t_L         73.656    12.150
  9       spare_09_nand4       NAND4xp75_ASAP7_75t_L       72.900    12.420
  9       spare_09_nor2        NOR2x1_ASAP7_75t_L          71.712    12.150
  9       spare_09_nor4        NOR4xp75_ASAP7_75t_L        72.954    11.340
  9       spare_09_oa21        OA21x2_ASAP7_75t_L          73.170    11.880
  9       spare_09_oa22        OA22x2_ASAP7_75t_L          74.088    11.880
  9       spare_09_tiehi       TIEHIx1_ASAP7_75t_L         74.088    12.420
  9       spare_09_tielo       TIELOx1_ASAP7_75t_L         73.224    12.960
  10      spare_10_ao21a       AO21x1_ASAP7_75t_L          72.954    28.620
  10      spare_10_ao21b       AO21x1_ASAP7_75t_L          73.224    31.050
  10      spare_10_ao22        AO22x1_ASAP7_75t_L          72.630    30.240
  10      spare_10_buffer      BUFx4_ASAP7_75t_L           72.144    29.700
  10      spare_10_delay       HB1xp67_ASAP7_75t_L         72.738    30.510
  10      spare_10_flop        DFFHQNx1_ASAP7_75t_L        73.008    29.970
  10      spare_10_nand2       NAND2x1_ASAP7_75t_L         74.088    29.430
  10      spare_10_nand4       NAND4xp75_ASAP7_75t_L       73.116    29.700
  10      spare_10_nor2        NOR2x1_ASAP7_75t_L          74.088    29.970
  10      spare_10_nor4        NOR4xp75_ASAP7_75t_L        72.360    29.160
  10      spare_10_oa21        OA21x2_ASAP7_75t_L          73.440    28.890
  10      spare_10_oa22        OA22x2_ASAP7_75t_L          73.548    29.160
  10      spare_10_tiehi       TIEHIx1_ASAP7_75t_L         73.818    28.890
  10      spare_10_tielo       TIELOx1_ASAP7_75t_L         72.522    29.430
  11      spare_11_ao21a       AO21x1_ASAP7_75t_L          93.312    14.310
  11      spare_11_ao21b       AO21x1_ASAP7_75t_L          93.852    13.230
  11      spare_11_ao22        AO22x1_ASAP7_75t_L          93.258    12.960
  11      spare_11_buffer      BUFx4_ASAP7_75t_L           92.556    13.500
  11      spare_11_delay       HB1xp67_ASAP7_75t_L         92.880    13.230
  11      spare_11_flop        DFFHQNx1_ASAP7_75t_L        92.934    13.500
  11      spare_11_nand2       NAND2x1_ASAP7_75t_L         93.852    13.770
  11      spare_11_nand4       NAND4xp75_ASAP7_75t_L       93.096    13.770
  11      spare_11_nor2        NOR2x1_ASAP7_75t_L          92.772    13.770
  11      spare_11_nor4        NOR4xp75_ASAP7_75t_L        93.096    13.230
  11      spare_11_oa21        OA21x2_ASAP7_75t_L          94.014    13.500
  11      spare_11_oa22        OA22x2_ASAP7_75t_L          93.204    14.040
  11      spare_11_tiehi       TIEHIx1_ASAP7_75t_L         93.744    14.040
  11      spare_11_tielo       TIELOx1_ASAP7_75t_L         93.420    12.690
  12      spare_12_ao21a       AO21x1_ASAP7_75t_L          93.798    29.700
  12      spare_12_ao21b       AO21x1_ASAP7_75t_L          92.988    30.780
  12      spare_12_ao22        AO22x1_ASAP7_75t_L          93.042    29.700
  12      spare_12_buffer      BUFx4_ASAP7_75t_L           92.718    30.240
  12      spare_12_delay       HB1xp67_ASAP7_75t_L         92.988    29.430
  12      spare_12_flop        DFFHQNx1_ASAP7_75t_L        92.610    29.160
  12      spare_12_nand2       NAND2x1_ASAP7_75t_L         92.448    29.970
  12      spare_12_nand4       NAND4xp75_ASAP7_75t_L       93.258    30.240
  12      spare_12_nor2        NOR2x1_ASAP7_75t_L          93.150    30.510
  12      spare_12_nor4        NOR4xp75_ASAP7_75t_L        92.772    28.890
  12      spare_12_oa21        OA21x2_ASAP7_75t_L          92.502    29.700
  12      spare_12_oa22        OA22x2_ASAP7_75t_L          93.420    29.970
  12      spare_12_tiehi       TIEHIx1_ASAP7_75t_L         92.502    29.430
  12      spare_12_tielo       TIELOx1_ASAP7_75t_L         93.636    29.430
  13      spare_13_ao21a       AO21x1_ASAP7_75t_L         114.696    11.070
  13      spare_13_ao21b       AO21x1_ASAP7_75t_L         114.048     9.720
  13      spare_13_ao22        AO22x1_ASAP7_75t_L         113.832     9.990
  13      spare_13_buffer      BUFx4_ASAP7_75t_L          113.130    10.530
  13      spare_13_delay       HB1xp67_ASAP7_75t_L        113.130    11.340
  13      spare_13_flop        DFFHQNx1_ASAP7_75t_L       113.778    11.340
  13      spare_13_nand2       NAND2x1_ASAP7_75t_L        114.372    11.070
  13      spare_13_nand4       NAND4xp75_ASAP7_75t_L      113.724    10.260
  13      spare_13_nor2        NOR2x1_ASAP7_75t_L         113.454    11.610
  13      spare_13_nor4        NOR4xp75_ASAP7_75t_L       112.590    10.800
  13      spare_13_oa21        OA21x2_ASAP7_75t_L         113.454    11.070
  13      spare_13_oa22        OA22x2_ASAP7_75t_L         113.940    10.530
  13      spare_13_tiehi       TIEHIx1_ASAP7_75t_L        114.480    10.530
  13      spare_13_tielo       TIELOx1_ASAP7_75t_L        114.318    10.800
  14      spare_14_ao21a       AO21x1_ASAP7_75t_L         114.912    29.700
  14      spare_14_ao21b       AO21x1_ASAP7_75t_L         114.696    29.430
  14      spare_14_ao22        AO22x1_ASAP7_75t_L         113.670    29.700
  14      spare_14_buffer      BUFx4_ASAP7_75t_L          113.238    30.240
  14      spare_14_delay       HB1xp67_ASAP7_75t_L        113.508    29.970
  14      spare_14_flop        DFFHQNx1_ASAP7_75t_L       113.886    30.780
  14      spare_14_nand2       NAND2x1_ASAP7_75t_L        113.562    30.780
  14      spare_14_nand4       NAND4xp75_ASAP7_75t_L      113.616    30.240
  14      spare_14_nor2        NOR2x1_ASAP7_75t_L         114.264    29.160
  14      spare_14_nor4        NOR4xp75_ASAP7_75t_L       114.102    31.320
  14      spare_14_oa21        OA21x2_ASAP7_75t_L         114.804    30.510
  14      spare_14_oa22        OA22x2_ASAP7_75t_L         114.426    29.970
  14      spare_14_tiehi       TIEHIx1_ASAP7_75t_L        114.966    29.970
  14      spare_14_tielo       TIELOx1_ASAP7_75t_L        114.534    30.240
  15      spare_15_ao21a       AO21x1_ASAP7_75t_L         135.108     9.720
  15      spare_15_ao21b       AO21x1_ASAP7_75t_L         134.190     9.450
  15      spare_15_ao22        AO22x1_ASAP7_75t_L         134.622     9.720
  15      spare_15_buffer      BUFx4_ASAP7_75t_L          133.704    10.260
  15      spare_15_delay       HB1xp67_ASAP7_75t_L        133.488    10.260
  15      spare_15_flop        DFFHQNx1_ASAP7_75t_L       134.136    10.530
  15      spare_15_nand2       NAND2x1_ASAP7_75t_L        134.514     9.450
  15      spare_15_nand4       NAND4xp75_ASAP7_75t_L      134.082    10.260
  15      spare_15_nor2        NOR2x1_ASAP7_75t_L         134.838     9.450
  15      spare_15_nor4        NOR4xp75_ASAP7_75t_L       134.298    11.340
  15      spare_15_oa21        OA21x2_ASAP7_75t_L         133.758    10.530
  15      spare_15_oa22        OA22x2_ASAP7_75t_L         135.216    10.530
  15      spare_15_tiehi       TIEHIx1_ASAP7_75t_L        135.054    11.340
  15      spare_15_tielo       TIELOx1_ASAP7_75t_L        133.974    11.070
  16      spare_16_ao21a       AO21x1_ASAP7_75t_L         132.786    30.240
  16      spare_16_ao21b       AO21x1_ASAP7_75t_L         134.946    30.240
  16      spare_16_ao22        AO22x1_ASAP7_75t_L         133.758    29.430
  16      spare_16_buffer      BUFx4_ASAP7_75t_L          134.568    30.240
  16      spare_16_delay       HB1xp67_ASAP7_75t_L        134.730    29.970
  16      spare_16_flop        DFFHQNx1_ASAP7_75t_L       133.488    30.240
  16      spare_16_nand2       NAND2x1_ASAP7_75t_L        133.866    31.050
  16      spare_16_nand4       NAND4xp75_ASAP7_75t_L      133.596    30.510
  16      spare_16_nor2        NOR2x1_ASAP7_75t_L         134.244    29.430
  16      spare_16_nor4        NOR4xp75_ASAP7_75t_L       133.380    29.700
  16      spare_16_oa21        OA21x2_ASAP7_75t_L         133.110    30.240
  16      spare_16_oa22        OA22x2_ASAP7_75t_L         134.190    29.970
  16      spare_16_tiehi       TIEHIx1_ASAP7_75t_L        133.704    31.050
  16      spare_16_tielo       TIELOx1_ASAP7_75t_L        133.596    29.430
  17      spare_17_ao21a       AO21x1_ASAP7_75t_L         155.034    11.070
  17      spare_17_ao21b       AO21x1_ASAP7_75t_L         154.332    11.880
  17      spare_17_ao22        AO22x1_ASAP7_75t_L         153.630    10.530
  17      spare_17_buffer      BUFx4_ASAP7_75t_L          155.142    10.800
  17      spare_17_delay       HB1xp67_ASAP7_75t_L        154.710     9.990
  17      spare_17_flop        DFFHQNx1_ASAP7_75t_L       153.954    11.070
  17      spare_17_nand2       NAND2x1_ASAP7_75t_L        154.386     9.990
  17      spare_17_nand4       NAND4xp75_ASAP7_75t_L      154.116    10.530
  17      spare_17_nor2        NOR2x1_ASAP7_75t_L         153.630    11.070
  17      spare_17_nor4        NOR4xp75_ASAP7_75t_L       154.116    11.610
  17      spare_17_oa21        OA21x2_ASAP7_75t_L         154.872    10.530
  17      spare_17_oa22        OA22x2_ASAP7_75t_L         153.846    11.340
  17      spare_17_tiehi       TIEHIx1_ASAP7_75t_L        155.520    10.800
  17      spare_17_tielo       TIELOx1_ASAP7_75t_L        155.250    10.530
  18      spare_18_ao21a       AO21x1_ASAP7_75t_L         175.014     9.720
  18      spare_18_ao21b       AO21x1_ASAP7_75t_L         175.662     9.720
  18      spare_18_ao22        AO22x1_ASAP7_75t_L         175.608     9.990
  18      spare_18_buffer      BUFx4_ASAP7_75t_L          174.366    10.530
  18      spare_18_delay       HB1xp67_ASAP7_75t_L        175.392    11.070
  18      spare_18_flop        DFFHQNx1_ASAP7_75t_L       174.366    11.610
  18      spare_18_nand2       NAND2x1_ASAP7_75t_L        175.932    11.340
  18      spare_18_nand4       NAND4xp75_ASAP7_75t_L      174.744    10.800
  18      spare_18_nor2        NOR2x1_ASAP7_75t_L         175.716    11.610
  18      spare_18_nor4        NOR4xp75_ASAP7_75t_L       176.040    10.800
  18      spare_18_oa21        OA21x2_ASAP7_75t_L         176.148    10.530
  18      spare_18_oa22        OA22x2_ASAP7_75t_L         175.014    10.530
  18      spare_18_tiehi       TIEHIx1_ASAP7_75t_L        176.148    11.070
  18      spare_18_tielo       TIELOx1_ASAP7_75t_L        175.230    11.340
  19      spare_19_ao21a       AO21x1_ASAP7_75t_L         174.528    29.970
  19      spare_19_ao21b       AO21x1_ASAP7_75t_L         175.662    29.160
  19      spare_19_ao22        AO22x1_ASAP7_75t_L         175.608    31.050
  19      spare_19_buffer      BUFx4_ASAP7_75t_L          176.202    29.970
  19      spare_19_delay       HB1xp67_ASAP7_75t_L        175.068    29.970
  19      spare_19_flop        DFFHQNx1_ASAP7_75t_L       175.122    29.430
  19      spare_19_nand2       NAND2x1_ASAP7_75t_L        174.906    30.780
  19      spare_19_nand4       NAND4xp75_ASAP7_75t_L      175.284    30.240
  19      spare_19_nor2        NOR2x1_ASAP7_75t_L         174.798    29.700
  19      spare_19_nor4        NOR4xp75_ASAP7_75t_L       175.770    30.510
  19      spare_19_oa21        OA21x2_ASAP7_75t_L         174.690    30.240
  19      spare_19_oa22        OA22x2_ASAP7_75t_L         174.960    30.510
  19      spare_19_tiehi       TIEHIx1_ASAP7_75t_L        176.634    30.240
  19      spare_19_tielo       TIELOx1_ASAP7_75t_L        174.528    30.240
  20      spare_20_ao21a       AO21x1_ASAP7_75t_L         197.100    11.070
  20      spare_20_ao21b       AO21x1_ASAP7_75t_L         196.128     9.990
  20      spare_20_ao22        AO22x1_ASAP7_75t_L         195.210    11.070
  20      spare_20_buffer      BUFx4_ASAP7_75t_L          196.614    12.150
  20      spare_20_delay       HB1xp67_ASAP7_75t_L        196.182    11.340
  20      spare_20_flop        DFFHQNx1_ASAP7_75t_L       195.696    11.070
  20      spare_20_nand2       NAND2x1_ASAP7_75t_L        196.560    11.340
  20      spare_20_nand4       NAND4xp75_ASAP7_75t_L      195.858    10.260
  20      spare_20_nor2        NOR2x1_ASAP7_75t_L         195.210    11.340
  20      spare_20_nor4        NOR4xp75_ASAP7_75t_L       195.858    12.150
  20      spare_20_oa21        OA21x2_ASAP7_75t_L         196.236    11.880
  20      spare_20_oa22        OA22x2_ASAP7_75t_L         195.264    10.530
  20      spare_20_tiehi       TIEHIx1_ASAP7_75t_L        196.884    11.610
  20      spare_20_tielo       TIELOx1_ASAP7_75t_L        196.128    10.530
  21      spare_21_ao21a       AO21x1_ASAP7_75t_L         196.722    28.890
  21      spare_21_ao21b       AO21x1_ASAP7_75t_L         196.020    31.050
  21      spare_21_ao22        AO22x1_ASAP7_75t_L         196.398    30.510
  21      spare_21_buffer      BUFx4_ASAP7_75t_L          195.858    28.620
  21      spare_21_delay       HB1xp67_ASAP7_75t_L        196.344    28.890
  21      spare_21_flop        DFFHQNx1_ASAP7_75t_L       194.508    28.890
  21      spare_21_nand2       NAND2x1_ASAP7_75t_L        196.074    30.240
  21      spare_21_nand4       NAND4xp75_ASAP7_75t_L      195.318    29.160
  21      spare_21_nor2        NOR2x1_ASAP7_75t_L         195.426    29.430
  21      spare_21_nor4        NOR4xp75_ASAP7_75t_L       194.562    29.700
  21      spare_21_oa21        OA21x2_ASAP7_75t_L         195.372    29.970
  21      spare_21_oa22        OA22x2_ASAP7_75t_L         196.344    29.700
  21      spare_21_tiehi       TIEHIx1_ASAP7_75t_L        196.236    29.160
  21      spare_21_tielo       TIELOx1_ASAP7_75t_L        196.074    29.970
  22      spare_22_ao21a       AO21x1_ASAP7_75t_L         216.162    10.530
  22      spare_22_ao21b       AO21x1_ASAP7_75t_L         216.000    10.260
  22      spare_22_ao22        AO22x1_ASAP7_75t_L         215.784    11.610
  22      spare_22_buffer      BUFx4_ASAP7_75t_L          214.650    11.340
  22      spare_22_delay       HB1xp67_ASAP7_75t_L        216.108    11.880
  22      spare_22_flop        DFFHQNx1_ASAP7_75t_L       214.704    12.420
  22      spare_22_nand2       NAND2x1_ASAP7_75t_L        216.270    11.340
  22      spare_22_nand4       NAND4xp75_ASAP7_75t_L      214.758    11.610
  22      spare_22_nor2        NOR2x1_ASAP7_75t_L         215.136    11.880
  22      spare_22_nor4        NOR4xp75_ASAP7_75t_L       215.730    10.800
  22      spare_22_oa21        OA21x2_ASAP7_75t_L         216.810    11.340
  22      spare_22_oa22        OA22x2_ASAP7_75t_L         216.216    12.420
  22      spare_22_tiehi       TIEHIx1_ASAP7_75t_L        216.594    11.880
  22      spare_22_tielo       TIELOx1_ASAP7_75t_L        215.784    11.880
  23      spare_23_ao21a       AO21x1_ASAP7_75t_L         215.352    29.700
  23      spare_23_ao21b       AO21x1_ASAP7_75t_L         217.080    31.320
  23      spare_23_ao22        AO22x1_ASAP7_75t_L         215.298    30.510
  23      spare_23_buffer      BUFx4_ASAP7_75t_L          215.676    31.050
  23      spare_23_delay       HB1xp67_ASAP7_75t_L        215.460    31.050
  23      spare_23_flop        DFFHQNx1_ASAP7_75t_L       216.054    29.160
  23      spare_23_nand2       NAND2x1_ASAP7_75t_L        217.296    31.050
  23      spare_23_nand4       NAND4xp75_ASAP7_75t_L      215.946    30.780
  23      spare_23_nor2        NOR2x1_ASAP7_75t_L         214.974    30.510
  23      spare_23_nor4        NOR4xp75_ASAP7_75t_L       215.676    29.700
  23      spare_23_oa21        OA21x2_ASAP7_75t_L         216.216    29.970
  23      spare_23_oa22        OA22x2_ASAP7_75t_L         216.756    31.050
  23      spare_23_tiehi       TIEHIx1_ASAP7_75t_L        217.674    29.970
  23      spare_23_tielo       TIELOx1_ASAP7_75t_L        216.756    30.510
  24      spare_24_ao21a       AO21x1_ASAP7_75t_L         219.564    48.060
  24      spare_24_ao21b       AO21x1_ASAP7_75t_L         220.104    49.950
  24      spare_24_ao22        AO22x1_ASAP7_75t_L         220.104    48.870
  24      spare_24_buffer      BUFx4_ASAP7_75t_L          220.266    49.140
  24      spare_24_delay       HB1xp67_ASAP7_75t_L        220.158    48.600
  24      spare_24_flop        DFFHQNx1_ASAP7_75t_L       219.024    48.870
  24      spare_24_nand2       NAND2x1_ASAP7_75t_L        219.024    49.410
  24      spare_24_nand4       NAND4xp75_ASAP7_75t_L      219.348    49.950
  24      spare_24_nor2        NOR2x1_ASAP7_75t_L         219.510    49.140
  24      spare_24_nor4        NOR4xp75_ASAP7_75t_L       218.268    49.950
  24      spare_24_oa21        OA21x2_ASAP7_75t_L         218.916    50.220
  24      spare_24_oa22        OA22x2_ASAP7_75t_L         218.970    47.790
  24      spare_24_tiehi       TIEHIx1_ASAP7_75t_L        219.078    48.600
  24      spare_24_tielo       TIELOx1_ASAP7_75t_L        218.700    49.140
  25      spare_25_ao21a       AO21x1_ASAP7_75t_L         233.334    30.240
  25      spare_25_ao21b       AO21x1_ASAP7_75t_L         233.442    30.780
  25      spare_25_ao22        AO22x1_ASAP7_75t_L         235.062    29.700
  25      spare_25_buffer      BUFx4_ASAP7_75t_L          235.170    31.320
  25      spare_25_delay       HB1xp67_ASAP7_75t_L        234.522    30.510
  25      spare_25_flop        DFFHQNx1_ASAP7_75t_L       233.658    30.240
  25      spare_25_nand2       NAND2x1_ASAP7_75t_L        235.278    29.970
  25      spare_25_nand4       NAND4xp75_ASAP7_75t_L      234.414    31.320
  25      spare_25_nor2        NOR2x1_ASAP7_75t_L         233.604    29.970
  25      spare_25_nor4        NOR4xp75_ASAP7_75t_L       235.386    30.510
  25      spare_25_oa21        OA21x2_ASAP7_75t_L         234.036    31.320
  25      spare_25_oa22        OA22x2_ASAP7_75t_L         234.522    29.160
  25      spare_25_tiehi       TIEHIx1_ASAP7_75t_L        234.360    31.590
  25      spare_25_tielo       TIELOx1_ASAP7_75t_L        235.116    30.780
  26      spare_26_ao21a       AO21x1_ASAP7_75t_L         235.818    49.410
  26      spare_26_ao21b       AO21x1_ASAP7_75t_L         236.520    51.300
  26      spare_26_ao22        AO22x1_ASAP7_75t_L         236.412    48.870
  26      spare_26_buffer      BUFx4_ASAP7_75t_L          236.412    48.600
  26      spare_26_delay       HB1xp67_ASAP7_75t_L        236.682    49.950
  26      spare_26_flop        DFFHQNx1_ASAP7_75t_L       236.142    50.220
  26      spare_26_nand2       NAND2x1_ASAP7_75t_L        237.114    49.680
  26      spare_26_nand4       NAND4xp75_ASAP7_75t_L      236.304    50.760
  26      spare_26_nor2        NOR2x1_ASAP7_75t_L         235.764    49.680
  26      spare_26_nor4        NOR4xp75_ASAP7_75t_L       236.304    51.030
  26      spare_26_oa21        OA21x2_ASAP7_75t_L         235.926    50.760
  26      spare_26_oa22        OA22x2_ASAP7_75t_L         235.602    50.220
  26      spare_26_tiehi       TIEHIx1_ASAP7_75t_L        237.222    50.760
  26      spare_26_tielo       TIELOx1_ASAP7_75t_L        236.898    48.870
  27      spare_27_ao21a       AO21x1_ASAP7_75t_L         235.440    69.390
  27      spare_27_ao21b       AO21x1_ASAP7_75t_L         236.142    67.770
  27      spare_27_ao22        AO22x1_ASAP7_75t_L         236.196    69.660
  27      spare_27_buffer      BUFx4_ASAP7_75t_L          236.412    69.930
  27      spare_27_delay       HB1xp67_ASAP7_75t_L        236.952    69.120
  27      spare_27_flop        DFFHQNx1_ASAP7_75t_L       236.898    68.580
  27      spare_27_nand2       NAND2x1_ASAP7_75t_L        235.872    68.310
  27      spare_27_nand4       NAND4xp75_ASAP7_75t_L      236.034    68.850
  27      spare_27_nor2        NOR2x1_ASAP7_75t_L         236.682    68.310
  27      spare_27_nor4        NOR4xp75_ASAP7_75t_L       236.034    69.390
  27      spare_27_oa21        OA21x2_ASAP7_75t_L         235.818    69.660
  27      spare_27_oa22        OA22x2_ASAP7_75t_L         236.412    69.120
  27      spare_27_tiehi       TIEHIx1_ASAP7_75t_L        235.656    69.660
  27      spare_27_tielo       TIELOx1_ASAP7_75t_L        235.872    68.850
  28      spare_28_ao21a       AO21x1_ASAP7_75t_L         236.844    87.750
  28      spare_28_ao21b       AO21x1_ASAP7_75t_L         236.088    89.910
  28      spare_28_ao22        AO22x1_ASAP7_75t_L         236.790    88.830
  28      spare_28_buffer      BUFx4_ASAP7_75t_L          235.494    89.100
  28      spare_28_delay       HB1xp67_ASAP7_75t_L        235.062    88.830
  28      spare_28_flop        DFFHQNx1_ASAP7_75t_L       235.818    88.020
  28      spare_28_nand2       NAND2x1_ASAP7_75t_L        236.628    89.100
  28      spare_28_nand4       NAND4xp75_ASAP7_75t_L      235.872    88.560
  28      spare_28_nor2        NOR2x1_ASAP7_75t_L         235.494    87.750
  28      spare_28_nor4        NOR4xp75_ASAP7_75t_L       235.872    89.100
  28      spare_28_oa21        OA21x2_ASAP7_75t_L         236.304    87.480
  28      spare_28_oa22        OA22x2_ASAP7_75t_L         235.278    88.830
  28      spare_28_tiehi       TIEHIx1_ASAP7_75t_L        236.898    88.020
  28      spare_28_tielo       TIELOx1_ASAP7_75t_L        237.060    88.560
  29      spare_29_ao21a       AO21x1_ASAP7_75t_L         235.656   108.810
  29      spare_29_ao21b       AO21x1_ASAP7_75t_L         235.008   108.270
  29      spare_29_ao22        AO22x1_ASAP7_75t_L         235.548   108.000
  29      spare_29_buffer      BUFx4_ASAP7_75t_L          235.656   108.540
  29      spare_29_delay       HB1xp67_ASAP7_75t_L        234.630   107.460
  29      spare_29_flop        DFFHQNx1_ASAP7_75t_L       235.224   107.460
  29      spare_29_nand2       NAND2x1_ASAP7_75t_L        236.520   107.730
  29      spare_29_nand4       NAND4xp75_ASAP7_75t_L      235.386   106.650
  29      spare_29_nor2        NOR2x1_ASAP7_75t_L         234.900   107.190
  29      spare_29_nor4        NOR4xp75_ASAP7_75t_L       234.414   107.730
  29      spare_29_oa21        OA21x2_ASAP7_75t_L         234.846   107.460
  29      spare_29_oa22        OA22x2_ASAP7_75t_L         236.304   107.460
  29      spare_29_tiehi       TIEHIx1_ASAP7_75t_L        236.844   107.730
  29      spare_29_tielo       TIELOx1_ASAP7_75t_L        235.980   108.270
