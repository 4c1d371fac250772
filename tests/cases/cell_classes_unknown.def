VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 5 ;
    - _1_ NAND2xp33_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 1080 ) N ;
    - extra_buffer_3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
