# ----------------------------------------------------------------------
# measure_area_channels.def
# Tile with one partition channel of 15 um (bad case)
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hci_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1120000 140000 ) ;

ROW ROW_0 asap7sc7p5t 0 540 N DO 20740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 20740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1080 N DO 20740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1350 FS DO 20740 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- u_pchan0 hci_pchan + PLACED ( 5000 6000 ) N ;
- u_pchan1 hci_pchan + PLACED ( 145000 6000 ) N ;
- u_pchan2 hci_pchan + PLACED ( 285000 6000 ) N ;
- u_pchan3 hci_pchan + PLACED ( 430000 6000 ) N ;
- u_pchan4 hci_pchan + PLACED ( 570000 6000 ) N ;
- u_pchan5 hci_pchan + PLACED ( 710000 6000 ) N ;
- u_pchan6 hci_pchan + PLACED ( 850000 6000 ) N ;
- u_pchan7 hci_pchan + PLACED ( 990000 6000 ) N ;
- u_log0.u_lane0.u_macro fakeregfile_64x64 + PLACED ( 300000 80000 ) FN ;
- u_log0.u_lane1.u_macro fakeregfile_64x64 + PLACED ( 321600 80000 ) N ;
- port_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
- port_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
END COMPONENTS

END DESIGN
