# A small layout for the reference comparison: three macros and the VDD and VSS grid
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dalby_dfs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 45000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 45270 FS DO 1000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M6 ;
VIAS 1 ;
    - via6_7_288_288_1_1_322_78 + VIARULE M7_M6widePWR1p152 + CUTSIZE 288 32  + LAYERS M6 V6 M7  + CUTSPACING 34 46  + ENCLOSURE 0 0 0 0  ;
END VIAS
COMPONENTS 4 ;
    - u_ring_west fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_ring_east fakeram_256x64 + FIXED ( 19818 1080 ) N ;
    - u_recent fakeram7_64x28 + FIXED ( 40000 20000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 45000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -144 -23460 ) ( 144 23460 )
        + FIXED ( 30000 24540 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -144 -23460 ) ( 144 23460 )
        + FIXED ( 35000 24540 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 45270 ) ( 55080 45270 )
      NEW M6 288 + SHAPE STRIPE ( 1080 30000 ) ( 55080 30000 )
      NEW M7 288 + SHAPE STRIPE ( 30000 1080 ) ( * 48000 )
      NEW M6 0 + SHAPE STRIPE ( 30000 30000 ) via6_7_288_288_1_1_322_78 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 45000 ) ( 55080 45000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 45540 ) ( 55080 45540 )
      NEW M6 288 + SHAPE STRIPE ( 1080 35000 ) ( 55080 35000 )
      NEW M7 288 + SHAPE STRIPE ( 35000 1080 ) ( * 48000 )
      NEW M6 0 + SHAPE STRIPE ( 35000 35000 ) via6_7_288_288_1_1_322_78 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
