VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - inverter sky130_fd_sc_hd__inv_1 + PLACED ( 5060 5440 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 5060 500 ) N ;
END PINS
NETS 1 ;
    - in ( PIN in ) ( inverter A ) + USE SIGNAL ;
END NETS
END DESIGN
