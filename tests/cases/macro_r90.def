# A ponoka_dpm floorplan with one weight SRAM turned R90 (DEF orientation W); the floorplan check must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ponoka_dpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 253206 159300 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4649 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 4649 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_weight_store.bank\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 20520 111408 ) W ;
END COMPONENTS
END DESIGN
