VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 294840 ) ( 287469 294840 ) ( 287469 176904 ) ( 442260 176904 ) ( 442260 0 ) ;
TRACKS Y 12 DO 6142 STEP 48 LAYER M4 ;
TRACKS X 12 DO 9213 STEP 48 LAYER M5 ;
COMPONENTS 5 ;
    - u_part0 pse_part + FIXED ( 0 153360 ) FS ;
    - u_part1 pse_part + FIXED ( 151052 153360 ) FS ;
    - u_part2 pse_part + FIXED ( 0 0 ) N ;
    - u_part3 pse_part + FIXED ( 151052 0 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 350000 250000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 147420 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 250000 ) ( 442260 250000 )
      + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
