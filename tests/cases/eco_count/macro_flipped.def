VERSION 5.8 ;
DESIGN quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 23 ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - buffer_15 BUFx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - buffer_17 BUFx2_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - buffer_19 BUFx2_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - queue fakeregfile_128x64 + PLACED ( 5000 5000 ) FN ;
END COMPONENTS
END DESIGN
