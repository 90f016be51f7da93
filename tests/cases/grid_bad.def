VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ginan_vs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 10000 ) ( 24000 10000 ) ( 24000 20000 ) ( 0 20000 ) ;
COMPONENTS 2 ;
- u_file fakeregfile_128x64 + FIXED ( 12000 1080 ) N ;
- u_inverter INVx2_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
END COMPONENTS
PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -800 -9000 ) ( 800 9000 ) + FIXED ( 3000 10000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M9 ( -800 -9000 ) ( 800 9000 ) + FIXED ( 8000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 3000 1000 ) ( 3000 19000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 8000 1000 ) ( 8000 19000 ) ;
END SPECIALNETS
END DESIGN
