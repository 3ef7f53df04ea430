VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 0 ) ( 2000000 1200000 ) ( 1100000 1200000 ) ( 1100000 2000000 ) ( 0 2000000 ) ;
COMPONENTS 5 ;
    - u_queue_manager.u_bank0.u_sram_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 400000 ) W ;
    - u_queue_manager.u_bank0.u_sram_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1100000 400000 ) N ;
    - u_queue_manager.u_bank1.u_sram_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1100000 20000 ) N ;
    - u_queue_manager.u_bank1.u_sram_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1100000 545000 ) N ;
    - u_queue_manager.buffer_0 sg13g2_buf_1 + PLACED ( 1300000 385000 ) N ;
END COMPONENTS
PINS 7 ;
    - tm_valid + NET tm_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 700000 ) N ;
    - dba_valid + NET dba_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 900000 500 ) N ;
    - xgmii_txd[0] + NET xgmii_txd[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 1100500 1600000 ) N ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 500000 1999500 ) N ;
    - rst_line_n + NET rst_line_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 1999500 600000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -10000 -3000 ) ( 10000 3000 ) + FIXED ( 10000 300000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -10000 -3000 ) ( 10000 3000 ) + FIXED ( 1990000 300000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 16000 + SHAPE STRIPE ( 0 300000 ) ( 1900000 300000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 16000 + SHAPE STRIPE ( 0 319000 ) ( 1900000 319000 ) ;
END SPECIALNETS
END DESIGN
