VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 7 ;
    - fast_0 INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - normal_0 INVx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - low_0 SDFHx1_ASAP7_75t_L + PLACED ( 756 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1620 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 1782 0 ) N ;
END COMPONENTS
END DESIGN
