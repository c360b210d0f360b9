# ----------------------------------------------------------------------
# pin_table_moved.def
# Tile outline with scan_in[0] one slot west
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hci_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1033992 137430 ) ;
PINS 4 ;
    - pc0_wr_lane0_dq[0] + NET pc0_wr_lane0_dq[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 6348 96 ) N ;
    - pc0_tsv_wr_lane0[0] + NET pc0_tsv_wr_lane0[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 6300 71184 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 514836 137334 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 1033896 133995 ) N ;
END PINS
BLOCKAGES 11 ;
    - PLACEMENT RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M1 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M2 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M3 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M4 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M5 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M6 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M7 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M8 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER M9 RECT ( 0 71280 ) ( 210006 137430 ) ;
    - LAYER Pad RECT ( 0 71280 ) ( 210006 137430 ) ;
END BLOCKAGES
NETS 4 ;
    - pc0_wr_lane0_dq[0] ( PIN pc0_wr_lane0_dq[0] ) ;
    - pc0_tsv_wr_lane0[0] ( PIN pc0_tsv_wr_lane0[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - pclk ( PIN pclk ) ;
END NETS
END DESIGN
