VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- h0 HB1xp67_ASAP7_75t_R + PLACED ( 1026 0 ) N ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
- i0 INVx1_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
- b0 BUFx2_ASAP7_75t_R + PLACED ( 5022 0 ) N ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 6048 0 ) N ;
- i1 INVx1_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
- h1 HB1xp67_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
- f3 SDFHx1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
- b1 BUFx2_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
- f4 SDFHx1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
- b2 BUFx2_ASAP7_75t_R + PLACED ( 1026 1620 ) N ;
- f5 SDFHx1_ASAP7_75t_R + PLACED ( 2052 1620 ) N ;
- f6 SDFHx1_ASAP7_75t_R + PLACED ( 4050 1620 ) N ;
END COMPONENTS
PINS 8 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 500 ) E ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 1100 ) E ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 1700 ) E ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 2300 ) E ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 2900 ) E ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 3500 ) E ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 4100 ) E ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 4700 ) E ;
END PINS
NETS 17 ;
- scan_in[0] ( PIN scan_in[0] ) ( h0 A ) ;
- n0 ( h0 Y ) ( f0 SI ) ;
- q0 ( f0 QN ) ( i0 A ) ( b0 A ) ;
- d1 ( i0 Y ) ( f1 D ) ;
- s1 ( b0 Y ) ( f1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( i1 A ) ;
- n1 ( i1 Y ) ( f2 SI ) ;
- q2 ( f2 QN ) ( h1 A ) ;
- scan_out[1] ( PIN scan_out[1] ) ( h1 Y ) ;
- scan_in[2] ( PIN scan_in[2] ) ( f3 SI ) ;
- q3 ( f3 QN ) ( b1 A ) ;
- d4 ( b1 Y ) ( f4 D ) ;
- scan_out[2] ( PIN scan_out[2] ) ( f4 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( b2 A ) ;
- n3 ( b2 Y ) ( f5 SI ) ( f6 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( f5 QN ) ;
END NETS
END DESIGN
