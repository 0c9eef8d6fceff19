VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spica_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 700 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- bank_west fakeregfile_64x64 + FIXED ( 1080 5040 ) N ;
- bank_east fakeregfile_64x64 + FIXED ( 25002 5040 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 12960 1080 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 16200 1350 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 24300 20000 ) N ;
END COMPONENTS

PINS 6 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -200 -12 ) ( 0 12 )
  + FIXED ( 40000 20012 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 )
  + FIXED ( 40000 3012 ) N ;
- scan_in[0] + NET scan_chain_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 )
  + FIXED ( 40000 2012 ) N ;
- scan_out[0] + NET scan_chain_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 )
  + FIXED ( 40000 1012 ) N ;
- ch_rvalid + NET ch_rvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 )
  + FIXED ( 40000 30012 ) N ;
- xb_valid + NET xb_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 )
  + FIXED ( 0 30012 ) N ;
END PINS

NETS 6 ;
- core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ;
- scan_chain_in ( PIN scan_in[0] ) ( flop_0 SI ) ;
- scan_chain_out ( flop_0 QN ) ( PIN scan_out[0] ) ;
- ch_rvalid ( PIN ch_rvalid ) ( flop_1 D ) ;
- xb_valid ( flop_1 QN ) ( PIN xb_valid ) ;
END NETS

END DESIGN
