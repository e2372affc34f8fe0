VERSION 5.8 ;
MACRO rb_slice
  CLASS BLOCK ;
  SIZE 2 BY 1 ;
END rb_slice
END LIBRARY
