VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN geneva_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 48000 ) ;
COMPONENTS 2 ;
- input1 sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
- output1 sg13g2_buf_1 + PLACED ( 14400 3780 ) N ;
END COMPONENTS
PINS 3 ;
- advance + NET advance + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 4000 ) N ;
- out_i[0] + NET out_i[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 59900 4000 ) N ;
- strobe + NET strobe + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 20000 ) N ;
END PINS
NETS 4 ;
- advance ( PIN advance ) ( input1 A ) + USE SIGNAL ;
- advance_buffered ( input1 X ) ( output1 A ) + USE SIGNAL ;
- out_i[0] ( PIN out_i[0] ) ( output1 X ) + USE SIGNAL ;
- strobe ( PIN strobe ) + USE SIGNAL ;
END NETS
END DESIGN
