VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 0 ) ( 10000 6000 ) ( 6000 6000 ) ( 6000 10000 ) ( 0 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
