VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2400000 ) ( 1600000 2400000 ) ( 1600000 1550000 ) ( 2600000 1550000 ) ( 2600000 0 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5610 BY 1 STEP 460 0 ;
ROW ROW_570 unithd 10120 1561280 N DO 5610 BY 1 STEP 460 0 ;
COMPONENTS 13 ;
    - u_snap0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 109940 302260 ) N ;
    - u_snap1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 873080 302260 ) FS ;
    - u_snap2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 109940 700000 ) N ;
    - u_snap3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 873080 840460 ) N ;
    - u_res.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50140 1930660 ) N ;
    - u_hyp.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1050180 1949700 ) N ;
    - u_state.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2070000 150000 ) N ;
    - u_capture.u_toggle_sync.stage[0] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60000 700000 ) N ;
    - u_lane[0].energy_reg[0] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1700000 600000 ) N ;
    - u_lane[0].energy_reg[1] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1700000 700000 ) N ;
    - u_lane[0].energy_reg[2] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2000000 2000000 ) N ;
    - spare_g0_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 1700000 800000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 23920 10880 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 782230 2399755 ) N ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 200220 ) N ;
    - tk_epoch + NET tk_epoch + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1640130 2399755 ) N ;
    - rsd_valid + NET rsd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 2300000 800 ) N ;
    - rsd_last + NET rsd_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2290000 245 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 800000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -800 ) ( 800 800 )
        + FIXED ( 500000 13600 ) N ;
END PINS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 10120 2000000 ) ( 2589800 2000000 ) ;
END SPECIALNETS
NETS 1 ;
    - scan_en ( PIN scan_en ) ( u_lane[0].energy_reg[0] SCE )
      + ROUTED met5 ( 400 800000 ) ( 1700000 * ) ;
END NETS
END DESIGN
