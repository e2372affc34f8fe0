VERSION 5.8 ;
MACRO monza_rb
  CLASS BLOCK ;
  SIZE 6 BY 1 ;
END monza_rb
END LIBRARY
