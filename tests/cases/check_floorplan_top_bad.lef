VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 8 ;
END rb_slice

END LIBRARY
