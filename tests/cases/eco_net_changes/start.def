VERSION 5.8 ;
DESIGN quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - register_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - clock_leaf ( clock_buffer Y ) ( register_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 1300 1215 ) ( 2400 * )
      NEW M1 ( 1300 1215 ) VIA12
      NEW M1 ( 2400 1215 ) VIA12 ;
    - data_0 ( buffer_0 Y ) ( buffer_1 A ) + USE SIGNAL
      + ROUTED M2 ( 4500 1215 ) ( 6600 * )
      NEW M1 ( 4500 1215 ) VIA12
      NEW M1 ( 6600 1215 ) VIA12 ;
END NETS
END DESIGN
