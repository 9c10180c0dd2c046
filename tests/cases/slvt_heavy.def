VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 NAND2xp33_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u4 TAPCELL_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
