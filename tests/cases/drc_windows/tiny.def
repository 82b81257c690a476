VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42000 32000 ) ;
ROW ROW_0 site 1000 1000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_1 site 1000 2000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_2 site 1000 3000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_3 site 1000 4000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_4 site 1000 5000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_5 site 1000 6000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_6 site 1000 7000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_7 site 1000 8000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_8 site 1000 9000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_9 site 1000 10000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_10 site 1000 11000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_11 site 1000 12000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_12 site 1000 13000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_13 site 1000 14000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_14 site 1000 15000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_15 site 1000 16000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_16 site 1000 17000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_17 site 1000 18000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_18 site 1000 19000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_19 site 1000 20000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_20 site 1000 21000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_21 site 1000 22000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_22 site 1000 23000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_23 site 1000 24000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_24 site 1000 25000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_25 site 1000 26000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_26 site 1000 27000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_27 site 1000 28000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_28 site 1000 29000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_29 site 1000 30000 N DO 40 BY 1 STEP 1000 0 ;
COMPONENTS 6 ;
    - u_ram_a test_ram + FIXED ( 1000 1000 ) FN + HALO 1000 1000 1000 1000 ;
    - u_ram_b test_ram + FIXED ( 15000 1000 ) N + HALO 1000 1000 1000 1000 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 25000 3000 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - u_hold BUFx2_ASAP7_75t_L + PLACED ( 9000 2000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 30000 5000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 200 + SHAPE STRIPE ( 2000 0 ) ( 2000 32000 ) ;
END SPECIALNETS
NETS 3 ;
    - n1 ( u_hold Y ) ( u_ram_b din ) + USE SIGNAL
      + ROUTED M2 ( 9000 5000 ) ( 13000 * )
      NEW M1 ( 9000 5000 ) VIA12 ;
    - n2 ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M3 ( 30000 18000 ) ( * 26000 )
      NEW M2 ( 30000 26000 ) VIA23 ;
    - n3 ( u_buf Y ) ( u_inv A ) + USE CLOCK
      + ROUTED M4 ( 5000 20000 ) ( 20000 * )
      NEW M4 ( 20000 20000 ) RECT ( -100 -50 100 50 ) ;
END NETS
END DESIGN
