# Wide TopMetal2 straps 4 um apart over 180 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 20000 ) ( 190000 20000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 60000 ) ( 190000 60000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 30000 ) ( 190000 30000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 120000 71000 ) ( 190000 71000 ) ;
END SPECIALNETS
END DESIGN
