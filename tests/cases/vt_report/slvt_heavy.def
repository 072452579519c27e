VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reloc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - ram_0 fakeram_256x64 + FIXED ( 6000 3000 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2500 2160 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 2500 2430 ) FS ;
    - nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 2800 2430 ) FS ;
END COMPONENTS
END DESIGN
