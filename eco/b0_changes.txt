# B0 changes against A0, written by flow/eco.tcl
added      load_slew21346                                   BUFx2_ASAP7_75t_L 132.246 36.990
added      load_slew21347                                   BUFx3_ASAP7_75t_L 98.334 68.040
added      load_slew21348                                   BUFx2_ASAP7_75t_SL 106.812 68.040
added      load_slew21349                                   BUFx2_ASAP7_75t_SL 105.462 68.040
added      load_slew21350                                   BUFx3_ASAP7_75t_L 101.628 68.310
added      load_slew21351                                   BUFx3_ASAP7_75t_L 102.978 68.040
added      load_slew21352                                   BUFx3_ASAP7_75t_L 149.148 68.310
added      load_slew21353                                   BUFx3_ASAP7_75t_L 147.690 68.580
added      load_slew21354                                   BUFx2_ASAP7_75t_SL 151.686 71.010
added      load_slew21355                                   BUFx3_ASAP7_75t_L 152.496 68.580
added      load_slew21356                                   BUFx3_ASAP7_75t_L 152.280 68.850
added      load_slew21357                                   BUFx2_ASAP7_75t_SL 152.226 68.580
added      load_slew21358                                   BUFx2_ASAP7_75t_SL 150.336 68.580
added      load_slew21359                                   BUFx2_ASAP7_75t_L 216.756 98.280
added      load_slew21360                                   BUFx2_ASAP7_75t_L 111.186 30.510
added      load_slew21361                                   BUFx2_ASAP7_75t_L 148.824 29.160
added      load_slew21362                                   BUFx2_ASAP7_75t_L 107.676 31.590
added      load_slew21363                                   BUFx2_ASAP7_75t_L 113.670 35.910
added      load_slew21364                                   BUFx2_ASAP7_75t_L 110.754 34.290
added      load_slew21365                                   BUFx2_ASAP7_75t_L 134.676 31.320
added      load_slew21366                                   BUFx2_ASAP7_75t_L 123.552 35.640
added      load_slew21367                                   BUFx2_ASAP7_75t_L 133.434 28.350
added      load_slew21368                                   BUFx2_ASAP7_75t_L 115.290 34.830
added      load_slew21369                                   BUFx3_ASAP7_75t_L 112.482 30.510
added      load_slew21370                                   BUFx3_ASAP7_75t_L 145.098 30.240
added      load_slew21371                                   BUFx2_ASAP7_75t_SL 105.732 68.040
added      load_slew21372                                   BUFx2_ASAP7_75t_SL 106.002 68.040
added      load_slew21373                                   BUFx2_ASAP7_75t_SL 148.014 68.580
added      load_slew21374                                   BUFx2_ASAP7_75t_SL 149.472 68.310
added      load_slew21375                                   BUFx2_ASAP7_75t_SL 149.742 68.310
added      load_slew21376                                   BUFx2_ASAP7_75t_SL 106.272 68.040
added      load_slew21377                                   BUFx2_ASAP7_75t_SL 106.542 68.040
added      load_slew21378                                   BUFx3_ASAP7_75t_L 150.012 68.310
added      load_slew21379                                   BUFx2_ASAP7_75t_SL 148.338 68.310
added      load_slew21380                                   BUFx3_ASAP7_75t_L 148.608 68.310
resized    _050064_                                         INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL
resized    _050078_                                         INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL
resized    _050338_                                         INVx2_ASAP7_75t_L -> INVx4_ASAP7_75t_L
resized    _050349_                                         INVx2_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
resized    _050366_                                         INVx2_ASAP7_75t_SL -> INVx4_ASAP7_75t_SL
resized    _050467_                                         INVx2_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
resized    _050470_                                         INVx2_ASAP7_75t_L -> INVx1_ASAP7_75t_L
resized    _050475_                                         INVx2_ASAP7_75t_L -> INVx1_ASAP7_75t_L
resized    _050535_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _050553_                                         INVx2_ASAP7_75t_SL -> INVx4_ASAP7_75t_SL
resized    _050759_                                         INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
resized    _050762_                                         INVx2_ASAP7_75t_SL -> INVx4_ASAP7_75t_SL
resized    _050800_                                         INVx2_ASAP7_75t_SL -> INVx4_ASAP7_75t_SL
resized    _050805_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _050815_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _050822_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_SL
resized    _050824_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _050839_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _050845_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _050856_                                         INVx2_ASAP7_75t_SL -> INVx1_ASAP7_75t_SL
resized    _050948_                                         INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL
resized    _051014_                                         INVx1_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _069793_                                         OA222x2_ASAP7_75t_SL -> OA222x2_ASAP7_75t_L
resized    _070722_                                         AO222x2_ASAP7_75t_SL -> AO222x2_ASAP7_75t_L
resized    load_slew14727                                   BUFx5_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    load_slew20080                                   BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
resized    rebuffer10886                                    BUFx4f_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer10891                                    BUFx5_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer11039                                    BUFx12f_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer12411                                    BUFx4_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer12755                                    BUFx3_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer13077                                    BUFx6f_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
resized    rebuffer15270                                    BUFx5_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer15557                                    BUFx3_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
resized    rebuffer16766                                    INVx4_ASAP7_75t_SL -> INVx1_ASAP7_75t_SL
resized    scan_en_l2_721                                   BUFx4_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
displaced  _050435_                                         INVx1_ASAP7_75t_L 97.740 69.390 -> 97.848 69.390
displaced  _050445_                                         INVx4_ASAP7_75t_L 96.822 69.390 -> 96.930 69.390
displaced  _050739_                                         INVx2_ASAP7_75t_L 147.960 70.740 -> 147.906 70.740
displaced  _050747_                                         INVx2_ASAP7_75t_SL 148.176 70.740 -> 148.122 70.740
displaced  _050749_                                         INVx2_ASAP7_75t_SL 147.096 70.740 -> 147.042 70.740
displaced  _050750_                                         INVx2_ASAP7_75t_L 148.608 71.010 -> 148.554 71.010
displaced  _050752_                                         INVx2_ASAP7_75t_SL 147.744 70.740 -> 147.690 70.740
displaced  _050758_                                         INVx2_ASAP7_75t_SL 148.392 70.740 -> 148.338 70.740
displaced  _050761_                                         INVx2_ASAP7_75t_SL 148.824 71.010 -> 148.878 70.740
displaced  _050765_                                         INVx1_ASAP7_75t_L 148.932 70.740 -> 148.770 71.010
displaced  _050775_                                         INVx1_ASAP7_75t_L 149.310 68.580 -> 149.256 68.580
displaced  _050777_                                         INVx2_ASAP7_75t_SL 147.528 70.740 -> 147.474 70.740
displaced  _050785_                                         INVx1_ASAP7_75t_L 147.744 69.120 -> 147.744 68.310
displaced  _050797_                                         INVx2_ASAP7_75t_SL 147.312 70.740 -> 147.258 70.740
displaced  _050804_                                         INVx2_ASAP7_75t_SL 148.392 71.010 -> 148.338 71.010
displaced  _050847_                                         INVx4_ASAP7_75t_L 148.608 70.740 -> 148.554 70.740
displaced  _072191_                                         INVx3_ASAP7_75t_L 149.472 68.580 -> 149.418 68.580
displaced  load_slew17268                                   BUFx3_ASAP7_75t_L 105.570 69.120 -> 105.138 68.040
displaced  load_slew17345                                   BUFx3_ASAP7_75t_L 152.496 68.850 -> 152.604 68.850
displaced  load_slew17440                                   BUFx2_ASAP7_75t_L 149.742 68.580 -> 149.688 68.580
displaced  load_slew17446                                   BUFx2_ASAP7_75t_L 97.146 69.390 -> 97.254 69.390
displaced  load_slew17460                                   BUFx2_ASAP7_75t_L 96.552 69.390 -> 96.660 69.390
displaced  load_slew17474                                   BUFx3_ASAP7_75t_SL 105.624 69.390 -> 105.570 69.120
displaced  load_slew20064                                   BUFx3_ASAP7_75t_L 97.416 69.390 -> 97.524 69.390
displaced  rebuffer11457                                    BUFx12f_ASAP7_75t_L 148.338 68.580 -> 148.284 68.580
displaced  rebuffer11474                                    BUFx2_ASAP7_75t_L 97.470 68.310 -> 97.362 68.310
displaced  rebuffer15565                                    BUFx4_ASAP7_75t_L 150.012 68.580 -> 149.958 68.580
