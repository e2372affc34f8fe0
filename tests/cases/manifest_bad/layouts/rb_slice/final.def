VERSION 5.8 ;
DESIGN rb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 1000 ) ;
END DESIGN
