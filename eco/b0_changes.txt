# B0 changes against A0, written by flow/eco.tcl
added      load_slew21523                                   BUFx3_ASAP7_75t_L 150.768 58.050
added      load_slew21524                                   BUFx2_ASAP7_75t_L 150.498 58.050
added      load_slew21525                                   BUFx3_ASAP7_75t_L 149.364 40.500
added      load_slew21526                                   BUFx2_ASAP7_75t_L 117.990 42.390
added      load_slew21527                                   BUFx2_ASAP7_75t_L 114.858 31.860
added      load_slew21528                                   BUFx2_ASAP7_75t_SL 143.370 58.320
added      load_slew21529                                   BUFx2_ASAP7_75t_SL 140.184 57.780
added      load_slew21530                                   BUFx2_ASAP7_75t_SL 137.592 58.050
added      load_slew21531                                   BUFx2_ASAP7_75t_SL 138.024 57.780
added      load_slew21532                                   BUFx2_ASAP7_75t_SL 136.944 58.050
added      load_slew21533                                   BUFx2_ASAP7_75t_L 152.982 23.760
added      load_slew21534                                   BUFx2_ASAP7_75t_L 160.920 40.500
added      load_slew21535                                   BUFx3_ASAP7_75t_L 149.742 39.690
added      load_slew21536                                   BUFx2_ASAP7_75t_SL 136.458 58.050
added      load_slew21537                                   BUFx2_ASAP7_75t_L 117.288 42.390
added      load_slew21538                                   BUFx2_ASAP7_75t_L 160.326 39.690
added      load_slew21539                                   BUFx2_ASAP7_75t_L 103.842 41.040
added      load_slew21540                                   BUFx2_ASAP7_75t_L 105.462 41.580
added      load_slew21541                                   BUFx2_ASAP7_75t_L 144.342 35.910
added      load_slew21542                                   BUFx2_ASAP7_75t_L 115.776 42.120
added      load_slew21543                                   BUFx2_ASAP7_75t_L 155.574 32.130
added      load_slew21544                                   BUFx2_ASAP7_75t_L 161.082 33.480
added      load_slew21545                                   BUFx2_ASAP7_75t_L 149.742 26.730
added      load_slew21546                                   BUFx2_ASAP7_75t_SL 139.644 57.510
added      load_slew21547                                   BUFx2_ASAP7_75t_SL 139.914 57.510
added      load_slew21548                                   BUFx2_ASAP7_75t_SL 138.564 57.780
added      load_slew21549                                   BUFx2_ASAP7_75t_SL 140.886 57.510
added      load_slew21550                                   BUFx2_ASAP7_75t_SL 138.294 57.780
added      load_slew21551                                   BUFx2_ASAP7_75t_SL 134.568 58.050
added      load_slew21552                                   BUFx3_ASAP7_75t_L 134.838 58.050
added      load_slew21553                                   BUFx3_ASAP7_75t_L 135.054 57.510
added      load_slew21554                                   BUFx3_ASAP7_75t_L 138.672 57.510
added      load_slew21555                                   BUFx3_ASAP7_75t_L 150.228 57.240
added      load_slew21556                                   BUFx3_ASAP7_75t_L 138.942 57.240
added      load_slew21557                                   BUFx3_ASAP7_75t_L 136.080 57.780
added      load_slew21558                                   BUFx3_ASAP7_75t_L 152.496 57.510
resized    _050841_                                         INVx3_ASAP7_75t_L -> INVx1_ASAP7_75t_L
resized    _050857_                                         INVx3_ASAP7_75t_L -> INVx1_ASAP7_75t_L
resized    _050860_                                         INVx1_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
resized    _085474_                                         AO32x2_ASAP7_75t_SL -> AO32x1_ASAP7_75t_SL
resized    hold20957                                        BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    hold21172                                        BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    hold21224                                        BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    hold21230                                        BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    hold21366                                        BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    hold21370                                        BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    load_slew13978                                   BUFx4f_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    load_slew13986                                   BUFx4_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    load_slew14032                                   BUFx4f_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
resized    load_slew18783                                   BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
resized    load_slew18785                                   BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer10060                                    BUFx4f_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
resized    rebuffer10087                                    BUFx4_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer10265                                    BUFx6f_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer10352                                    BUFx4_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
resized    rebuffer10400                                    BUFx4f_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer10414                                    BUFx10_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
resized    rebuffer11952                                    BUFx4f_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer11960                                    BUFx4_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer12016                                    BUFx3_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer12750                                    BUFx4_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
resized    rebuffer2003                                     BUFx12f_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
displaced  _050602_                                         INVx13_ASAP7_75t_L 147.960 58.320 -> 148.014 58.320
displaced  _050604_                                         INVx11_ASAP7_75t_L 147.258 58.320 -> 147.312 58.320
displaced  _050635_                                         INVx2_ASAP7_75t_SL 134.190 58.050 -> 134.136 58.050
displaced  _050645_                                         INVx2_ASAP7_75t_SL 133.974 58.050 -> 133.920 58.050
displaced  _050652_                                         INVx2_ASAP7_75t_SL 134.406 58.050 -> 134.352 58.050
displaced  _050669_                                         INVx3_ASAP7_75t_L 142.992 58.320 -> 142.776 58.320
displaced  _050698_                                         INVx4_ASAP7_75t_L 143.262 58.320 -> 143.046 58.320
displaced  _050701_                                         INVx4_ASAP7_75t_L 146.934 58.320 -> 146.988 58.320
displaced  _050705_                                         INVx4_ASAP7_75t_L 143.586 58.320 -> 143.640 58.320
displaced  _050706_                                         INVx4_ASAP7_75t_L 143.910 58.320 -> 143.964 58.320
displaced  _050708_                                         INVx4_ASAP7_75t_L 145.098 58.320 -> 145.152 58.320
displaced  _050709_                                         INVx4_ASAP7_75t_L 144.234 58.320 -> 144.288 58.320
displaced  _050730_                                         INVx8_ASAP7_75t_L 145.422 58.320 -> 145.476 58.320
displaced  _050736_                                         INVx8_ASAP7_75t_L 144.558 58.320 -> 144.612 58.320
displaced  _050738_                                         INVx1_ASAP7_75t_L 146.502 58.320 -> 146.556 58.320
displaced  _050739_                                         INVx8_ASAP7_75t_L 145.962 58.320 -> 146.016 58.320
displaced  load_slew18784                                   BUFx2_ASAP7_75t_L 146.664 58.320 -> 146.718 58.320
