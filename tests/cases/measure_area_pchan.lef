# ----------------------------------------------------------------------
# measure_area_pchan.lef
# Outline-only partition box for the area case
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hci_pchan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 130.000 BY 44.000 ;
  SYMMETRY X Y ;
END hci_pchan

END LIBRARY
