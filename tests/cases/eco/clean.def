VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 5 ;
    - u_ctrl_regs.status_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _1024_ NAND2xp5_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - _1025_ INVx1_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
