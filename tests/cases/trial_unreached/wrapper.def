VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trial_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
COMPONENTS 1 ;
    - u_block trial_block + FIXED ( 1000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - pa + NET na + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 )
      + PLACED ( 1512 0 ) N ;
    - pb + NET nb + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 )
      + PLACED ( 2512 0 ) N ;
END PINS
NETS 2 ;
    - na ( PIN pa ) ( u_block a ) + USE SIGNAL
      + ROUTED M5 ( 1512 0 ) ( * 1042 ) ;
    - nb ( PIN pb ) ( u_block b ) + USE SIGNAL
      + ROUTED M5 ( 2512 0 ) ( * 900 ) ;
END NETS
END DESIGN
