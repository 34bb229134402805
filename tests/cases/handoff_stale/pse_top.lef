VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pse_top
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
END pse_top

END LIBRARY
