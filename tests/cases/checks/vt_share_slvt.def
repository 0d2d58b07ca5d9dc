VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 14 ;
    - u_ram fakeram7_256x32 + FIXED ( 20000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 0 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6000 0 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1500 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_SL
      + PLACED ( 2000 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) FS ;
    - u_inverter_0 INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_inverter_1 INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) FS ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 4500 0 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 4500 1080 ) FS ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
