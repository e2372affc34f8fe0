VERSION 5.8 ;
DESIGN monza_rb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 90000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 22800 0 ) ( 22800 90000 )
      NEW M9 1600 + SHAPE STRIPE ( 66800 0 ) ( 66800 90000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 44800 0 ) ( 44800 90000 ) ;
END SPECIALNETS
END DESIGN
