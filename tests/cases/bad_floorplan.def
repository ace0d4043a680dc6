VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lancelet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60318 120420 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1037 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 117990 FS DO 1037 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - gen_lane\[0\].u_lane.u_qsine_i.u_ram fakeram7_256x32 + FIXED ( 4320 70000 ) S ;
    - gen_lane\[0\].u_lane.u_asine_i.u_ram fakeram7_256x32 + FIXED ( 10000 4320 ) N ;
    - chain_head SDFHx1_ASAP7_75t_R + PLACED ( 4320 30240 ) N ;
    - chain_tail SDFHx1_ASAP7_75t_R + PLACED ( 8640 30240 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 60210 ) N ;
    - reset_inverter INVx1_ASAP7_75t_R + PLACED ( 6480 30510 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60276 100000 ) N ;
    - clk_mon + NET clk_mon + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - rst_mon_n + NET rst_mon_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60000 ) N ;
    - trig_start + NET trig_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90000 ) N ;
    - dac_i[0] + NET dac_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60276 80000 ) N ;
    - dac_i[1] + NET dac_i[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60276 81000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 31000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 29000 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 28158 48210 ) ( 60318 72210 ) ;
    - LAYER M2 RECT ( 28158 48210 ) ( 60318 72210 ) ;
    - LAYER M3 RECT ( 28158 48210 ) ( 60318 72210 ) ;
    - LAYER M4 RECT ( 28158 48210 ) ( 60318 72210 ) ;
    - LAYER M5 RECT ( 28158 48210 ) ( 60318 72210 ) ;
    - LAYER M6 RECT ( 28158 48210 ) ( 60318 72210 ) ;
    - PLACEMENT RECT ( 28158 48210 ) ( 58158 72210 ) ;
END BLOCKAGES
NETS 7 ;
    - clk_core ( PIN clk_core ) ( chain_head CLK ) + USE CLOCK ;
    - clk_mon ( PIN clk_mon ) ( chain_tail CLK ) + USE CLOCK ;
    - rst_mon_n ( PIN rst_mon_n ) ( reset_inverter A ) + USE SIGNAL ;
    - reset_level ( reset_inverter Y ) ( chain_tail D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_head SI ) + USE SIGNAL ;
    - head_out ( chain_head QN ) ( chain_tail SI ) ( stray_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 5000 30375 ) ( 9000 30375 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_tail QN ) + USE SIGNAL ;
END NETS
END DESIGN
