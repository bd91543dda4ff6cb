VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chakwal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2208000 3320000 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 3100 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - DECAP_0_1 sg13g2_decap_4 + SOURCE DIST + PLACED ( 840000 362880 ) N ;
    - DECAP_0_5 sg13g2_decap_8
      + SOURCE DIST + PLACED ( 841920 362880 ) N ;
    - DECAP_SPARE sg13g2_decap_4 + UNPLACED ;
    - FILLER_0_12 sg13g2_fill_2 + SOURCE DIST + PLACED ( 845280 362880 ) N ;
    - FILLER_0_14 sg13g2_fill_1 + SOURCE DIST + PLACED ( 846240 362880 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 846720 362880 ) N ;
END COMPONENTS
END DESIGN
