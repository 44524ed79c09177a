VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122160 122160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 40500 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 30000 40500 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_elastic_buffer.u_lane0.u_macro fakeregfile_128x64 + FIXED ( 1080 40000 ) N ;
    - g_bank[0].u_bank.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 12000 37000 ) N ;
    - g_bank[0].u_bank.u_sram_hi.u_macro fakeram_256x128 + FIXED ( 40000 37000 ) N ;
    - u_dirty_fifo.u_sram.u_macro fakeram7_2048x39 + FIXED ( 60000 1080 ) N ;
    - u_ingress.port_data[0]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90000 42 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 122118 60000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -42 -12 ) ( 42 12 )
        + PLACED ( 122118 20000 ) N ;
END PINS
END DESIGN
