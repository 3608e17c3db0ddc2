VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 2400000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 775790 2399755 ) N ;
    - rsd_valid + NET rsd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2280000 245 ) N ;
    - rsd_last + NET rsd_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2290000 245 ) N ;
END PINS
END DESIGN
