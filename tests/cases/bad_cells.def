VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 885 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 885 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 885 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_elastic_buffer.g_lane\[0\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 1080 10000 ) N ;
    - hold1 BUFx4_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - hold2 BUFx4_ASAP7_75t_L + PLACED ( 2700 1080 ) FS ;
    - _000101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
    - _000102_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3564 1080 ) FS ;
    - g_bank\[0\].u_bank.drain_hold_data\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 4000 1080 ) FS ;
    - FILLER_1_1 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 1350 ) N ;
END COMPONENTS
END DESIGN
