VERSION 5.8 ;
MACRO half
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
END half
END LIBRARY
