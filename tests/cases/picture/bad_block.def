VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reloc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 5 ;
    - u_directory.g_bank\[0\].u_bank.g_macro\[0\].u_macro.u_ram fakeram_256x64 + FIXED ( 50000 4000 ) N ;
    - u_host0.c1_req\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - _000101_ INVx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 14000 40000 N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 30000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 800 + SHAPE STRIPE ( 30000 0 ) ( 30000 50000 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_host0.c1_req\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _000001_ ( u_host0.c1_req\[0\]$_DFF_P_ QN ) ( _000101_ A ) + USE SIGNAL
      + ROUTED M2 ( 11300 40135 ) ( 12081 * ) ;
    - _000002_ ( _000101_ Y ) ( hold1 A )
      ( u_directory.g_bank\[0\].u_bank.g_macro\[0\].u_macro.u_ram addr_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
