# ----------------------------------------------------------------------
# floorplan_pin_side.def
# Partition pins with alert on the wrong edge
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hci_pchan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111186 38610 ) ;
PINS 3 ;
    - alert + NET alert + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 55596 38514 ) N ;
    - throttle + NET throttle + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 55788 96 ) N ;
    - tsv_wr_valid + NET tsv_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 30012 38514 ) N ;
END PINS
NETS 3 ;
    - alert ( PIN alert ) ;
    - throttle ( PIN throttle ) ;
    - tsv_wr_valid ( PIN tsv_wr_valid ) ;
END NETS
END DESIGN
