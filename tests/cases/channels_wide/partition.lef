# ============================================================================
# partition.lef
# Bare partition outline for the channel check case
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 40.000 ;
  OBS
    LAYER M1 ;
      RECT 0 0 20.000 40.000 ;
  END
END case_partition

END LIBRARY
