VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 4 ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
