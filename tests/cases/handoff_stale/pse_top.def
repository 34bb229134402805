VERSION 5.8 ;
DESIGN pse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
END DESIGN
