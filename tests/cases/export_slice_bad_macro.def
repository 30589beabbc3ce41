VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN export_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185760 102060 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 100710 N DO 3400 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - g_bank\[0\].u_ram fakeram_256x128 + FIXED ( 20000 9180 ) N ;
    - g_bank\[1\].u_ram fakeram_256x128 + FIXED ( 48720 9180 ) N ;
    - g_bank\[2\].u_ram fakeram_256x128 + FIXED ( 73440 9180 ) FN ;
    - g_bank\[3\].u_ram fakeram_256x128 + FIXED ( 102160 9180 ) N ;
    - g_bank\[4\].u_ram fakeram_256x128 + FIXED ( 126880 9180 ) FN ;
    - g_bank\[5\].u_ram fakeram_256x128 + FIXED ( 155600 9180 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 45000 1080 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 85000 1080 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 125000 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + LOCKED ( 1080 1080 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + LOCKED ( 1080 100710 ) N ;
END COMPONENTS
PINS 9 ;
    - se_exp0_valid + NET se_exp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
    - pa_pos_valid + NET pa_pos_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 185760 50000 ) N ;
    - seq_req_valid + NET seq_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 102060 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 102060 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 102060 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 70000 102060 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 102060 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -92880 -144 ) ( 92880 144 ) + FIXED ( 92880 2160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -92880 -144 ) ( 92880 144 ) + FIXED ( 92880 4320 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER + ROUTED M6 288 + SHAPE STRIPE ( 0 2160 ) ( 185760 2160 ) ;
    - VSS ( * VSS ) + USE GROUND + ROUTED M6 288 + SHAPE STRIPE ( 0 4320 ) ( 185760 4320 ) ;
END SPECIALNETS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_2 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
