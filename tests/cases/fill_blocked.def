VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fill_blocked ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - second INVx1_ASAP7_75t_R + PLACED ( 2592 1350 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2160 1080 ) ( 2484 1350 ) ;
END BLOCKAGES
END DESIGN
