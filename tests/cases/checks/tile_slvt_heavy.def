VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 160 BY 1 STEP 50 0 ;
ROW ROW_1 asap7sc7p5t 1000 2000 FS DO 160 BY 1 STEP 50 0 ;
ROW ROW_2 asap7sc7p5t 1000 3000 N DO 160 BY 1 STEP 50 0 ;
ROW ROW_3 asap7sc7p5t 1000 4000 FS DO 160 BY 1 STEP 50 0 ;
COMPONENTS 17 ;
    - flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - flop_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
    - flop_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 5000 3000 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 5500 3000 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 6000 3000 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 6500 3000 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_SL + PLACED ( 7000 3000 ) N ;
    - inverter_0 INVx2_ASAP7_75t_SL + PLACED ( 3000 3000 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 4000 3000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 8750 1000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 8750 2000 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 8750 3000 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 8750 4000 ) N ;
END COMPONENTS
PINS 18 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 1500 20 ) N ;
    - hdr_data[0] + NET hdr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 1950 20 ) N ;
    - cfg_write + NET cfg_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 2400 20 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 2850 20 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 3300 20 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 3750 20 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 4200 20 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 4650 20 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 5100 20 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 5550 20 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 6000 20 ) N ;
    - mask_req_valid + NET mask_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 6450 20 ) N ;
    - mask_rsp_data[0] + NET mask_rsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 6900 20 ) N ;
    - vec_valid + NET vec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 7350 20 ) N ;
    - vec_data[0] + NET vec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -20 ) ( 10 20 )
        + PLACED ( 7800 20 ) N ;
    - vec_data[1] + NET vec_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -10 -20 ) ( 10 20 )
        + PLACED ( 8250 20 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + FIXED ( 5000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + FIXED ( 5000 4000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 9000 1000 )
      NEW M6 288 + SHAPE STRIPE ( 1000 2000 ) ( 9000 2000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 9000 1000 )
      NEW M6 288 + SHAPE STRIPE ( 1000 2000 ) ( 9000 2000 ) ;
END SPECIALNETS
NETS 8 ;
    - chain_0_flop_0_0 ( PIN scan_in[0] ) ( flop_0_0 SI ) + USE SIGNAL ;
    - chain_0_flop_0_1 ( flop_0_0 QN ) ( flop_0_1 SI ) + USE SIGNAL ;
    - chain_0_flop_0_2 ( flop_0_1 QN ) ( flop_0_2 SI ) + USE SIGNAL ;
    - chain_0_out ( flop_0_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain_1_flop_1_0 ( PIN scan_in[1] ) ( flop_1_0 SI ) + USE SIGNAL ;
    - chain_1_flop_1_1 ( flop_1_0 QN ) ( flop_1_1 SI ) + USE SIGNAL ;
    - chain_1_flop_1_2 ( flop_1_1 QN ) ( flop_1_2 SI ) + USE SIGNAL ;
    - chain_1_out ( flop_1_2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
