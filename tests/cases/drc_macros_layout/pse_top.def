VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 2 ;
    - u_part0 pse_part + FIXED ( 0 0 ) N ;
    - u_part1 pse_part + FIXED ( 40000 0 ) FS ;
END COMPONENTS
END DESIGN
