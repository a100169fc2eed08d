# Deliberately bad input for scripts/check_netlist.py: 4 of the 10 standard
# cells are SLVT (40%), over the specification's 28%, so the check must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - nor_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - nor_1 NOR2xp33_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1890 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
END COMPONENTS
END DESIGN
