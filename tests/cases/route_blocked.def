VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_blocked ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - second INVx1_ASAP7_75t_R + PLACED ( 2916 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - forward ( first Y ) ( second A ) + USE SIGNAL ;
    - back ( second Y ) ( first A ) + USE SIGNAL ;
END NETS
BLOCKAGES 6 ;
    - LAYER M2 RECT ( 2000 0 ) ( 2600 2430 ) ;
    - LAYER M3 RECT ( 2000 0 ) ( 2600 2430 ) ;
    - LAYER M4 RECT ( 2000 0 ) ( 2600 2430 ) ;
    - LAYER M5 RECT ( 2000 0 ) ( 2600 2430 ) ;
    - LAYER M6 RECT ( 2000 0 ) ( 2600 2430 ) ;
    - LAYER M7 RECT ( 2000 0 ) ( 2600 2430 ) ;
END BLOCKAGES
END DESIGN
