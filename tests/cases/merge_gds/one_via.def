VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reloc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 1 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - net_a ( u_inv A )
      + ROUTED M2 ( 1188 1350 ) ( 2160 * ) 
      NEW M1 ( 1188 1350 ) VIA12 ;
END NETS
END DESIGN
