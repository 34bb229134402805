VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO pse_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 137.052 BY 141.480 ;
END pse_part

END LIBRARY
