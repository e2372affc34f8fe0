VERSION 5.8 ;
DESIGN monza_rb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 1000 ) ;
END DESIGN
