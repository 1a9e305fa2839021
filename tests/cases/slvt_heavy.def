VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 2700 ) ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - drive_0 BUFx4_ASAP7_75t_SL + PLACED ( 2538 1080 ) N ;
    - drive_1 BUFx4_ASAP7_75t_SL + PLACED ( 2862 1080 ) N ;
    - drive_2 INVx2_ASAP7_75t_SL + PLACED ( 1188 1350 ) FS ;
END COMPONENTS
END DESIGN
