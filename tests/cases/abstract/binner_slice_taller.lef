# ---------------------------------------------------------------------------
# binner_slice.lef  Slice outline 1 um taller, for the same_abstract selftest
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO binner_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 175.9 BY 150.0 ;
  SYMMETRY X Y ;
END binner_slice

END LIBRARY
