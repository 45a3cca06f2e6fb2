# Deliberately bad input for scripts/check_floorplan.py: a placed tile that routes on M6, above its layers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bma_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3780 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 540 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 12420 810 ) FS ;
END COMPONENTS
PINS 7 ;
    - up_rst + NET up_rst + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2000 ) N ;
    - dn_rst + NET dn_rst + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -240 ) ( 24 240 ) + PLACED ( 6480 1890 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 12918 1000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -240 ) ( 24 240 ) + PLACED ( 6432 1890 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
    - chain_0 ( flop_0 QN ) ( scan_lockup_0 D ) ;
    - chain_1 ( flop_1 QN ) ;
    - scan_out[0] ( scan_lockup_0 Q ) ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( scan_lockup_0 CLK ) ;
END NETS
END DESIGN
