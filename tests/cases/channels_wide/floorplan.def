# ============================================================================
# floorplan.def
# Two partitions 12 um apart with no rows between them
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 100000 ) ;

ROW row_south asap7sc7p5t 21000 0 N DO 1 BY 148 STEP 54 270 ;

COMPONENTS 2 ;
  - u_south case_partition + FIXED ( 0 0 ) N ;
  - u_north case_partition + FIXED ( 0 52000 ) N ;
END COMPONENTS

END DESIGN
