VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ginan_vs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10000 ) ( 11988 10000 ) ( 11988 5000 ) ( 20000 5000 ) ( 20000 0 ) ;

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M3 100 + SHAPE STRIPE ( 2000 1000 ) ( 2000 9000 )
    NEW M2 100 + SHAPE STRIPE ( 1000 3000 ) ( 19000 3000 )
    NEW M2 100 + SHAPE STRIPE ( 1000 7000 ) ( 16000 7000 ) ;
END SPECIALNETS

END DESIGN
