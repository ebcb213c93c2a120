# ------------------------------------------------------------------
# slvt_heavy.def: cell list with too many SLVT cells
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 11 ;
    - u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_inverter_0 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 500 1080 ) N ;
    - u_tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 500 2160 ) N ;
    - u_regfile fakeregfile_128x64 + PLACED ( 10000 3000 ) N ;
END COMPONENTS

END DESIGN
