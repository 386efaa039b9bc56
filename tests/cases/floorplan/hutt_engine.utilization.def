VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hutt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1030000 1339000 ) ;
COMPONENTS 3 ;
    - u_candidate_buffer/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 160000 100000 ) N ;
    - u_decoder/u_survivor_high/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 160000 500000 ) FS ;
    - u_decoder/u_survivor_low/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 160000 1100000 ) N ;
END COMPONENTS
PINS 4 ;
    - cand_valid + NET cand_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 455520 500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 495840 500 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 500640 500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -650000 ) ( 2000 650000 )
        + FIXED ( 500000 669500 ) N ;
END PINS
END DESIGN
