VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pse_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 1 ;
    - u_bank fakeram7_128x64 + FIXED ( 1080 2160 ) FN ;
END COMPONENTS
END DESIGN
