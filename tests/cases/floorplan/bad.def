VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 390960 80460 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 7220 BY 1 STEP 54 0 ;
ROW ROW_293_1 asap7sc7p5t 540 79650 FS DO 319 BY 1 STEP 54 0 ;
ROW ROW_293_3 asap7sc7p5t 32130 79650 FS DO 636 BY 1 STEP 54 0 ;
ROW ROW_293_5 asap7sc7p5t 80838 79650 FS DO 637 BY 1 STEP 54 0 ;
ROW ROW_293_7 asap7sc7p5t 129600 79650 FS DO 636 BY 1 STEP 54 0 ;
ROW ROW_293_9 asap7sc7p5t 178308 79650 FS DO 637 BY 1 STEP 54 0 ;
ROW ROW_293_11 asap7sc7p5t 227070 79650 FS DO 636 BY 1 STEP 54 0 ;
ROW ROW_293_13 asap7sc7p5t 275778 79650 FS DO 637 BY 1 STEP 54 0 ;
ROW ROW_293_15 asap7sc7p5t 324540 79650 FS DO 636 BY 1 STEP 54 0 ;
ROW ROW_293_17 asap7sc7p5t 373248 79650 FS DO 318 BY 1 STEP 54 0 ;

COMPONENTS 16 ;
    - g_bank\[0\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 18846 63120 ) N ;
    - g_bank\[10\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 262494 63120 ) N ;
    - g_bank\[11\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 268574 63120 ) FN ;
    - g_bank\[12\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 311256 63120 ) N ;
    - g_bank\[13\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 317336 63120 ) FN ;
    - g_bank\[14\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 359964 63120 ) N ;
    - g_bank\[15\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 366044 63120 ) FN ;
    - g_bank\[1\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 24926 63120 ) FN ;
    - g_bank\[2\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 31500 63120 ) N ;
    - g_bank\[3\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 73634 63120 ) FN ;
    - g_bank\[4\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 116316 63120 ) N ;
    - g_bank\[5\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 122396 63120 ) N ;
    - g_bank\[6\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 165024 63120 ) N ;
    - g_bank\[7\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 171104 63120 ) FN ;
    - g_bank\[8\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 213786 63120 ) N ;
    - g_bank\[9\].u_corr_bank.u_bins.u_macro fakeregfile_32x46 + FIXED ( 219866 63120 ) FN ;
END COMPONENTS

PINS 8 ;
    - mclk + NET mclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 12 40230 ) N ;
    - pcs_tx_data[0] + NET pcs_tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 2320 80340 ) N ;
    - pcs_tx_data[1] + NET pcs_tx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 1392 80340 ) N ;
    - rclk + NET rclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 195088 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 190812 80340 ) N ;
    - serdes_rx_data[0] + NET serdes_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1020 120 ) N ;
    - serdes_rx_data[1] + NET serdes_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1980 120 ) N ;
    - serdes_rx_data[2] + NET serdes_rx_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2940 120 ) N ;
END PINS

END DESIGN
