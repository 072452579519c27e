VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reloc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 14320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 370 BY 37 STEP 54 270 ;
TRACKS X 16 DO 380 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 223 STEP 64 LAYER M7 ;
TRACKS X 12 DO 506 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 223 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 1024 + SHAPE STRIPE ( 2160 4048 ) ( 22140 4048 )
      NEW M6 1024 + SHAPE STRIPE ( 2160 8144 ) ( 22140 8144 )
      NEW M7 2048 + SHAPE STRIPE ( 4112 2160 ) ( 4112 12150 )
      NEW M7 2048 + SHAPE STRIPE ( 12304 2160 ) ( 12304 12150 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 1024 + SHAPE STRIPE ( 2160 6096 ) ( 22140 6096 )
      NEW M6 1024 + SHAPE STRIPE ( 2160 10192 ) ( 22140 10192 )
      NEW M7 2048 + SHAPE STRIPE ( 8208 2160 ) ( 8208 12150 )
      NEW M7 2048 + SHAPE STRIPE ( 16400 2160 ) ( 16400 12150 ) ;
END SPECIALNETS
END DESIGN
