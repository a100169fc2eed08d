# Deliberately bad layout for scripts/check_floorplan.py, which must reject it:
# every M7 track is defined, a supply strap and a signal wire run on reserved
# M7 tracks, and in_data[511] is on the south edge on M5.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arboga_iwf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 282636 189270 ) ;
TRACKS X 16 DO 4416 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2958 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - u_profile.u_bank0.u_macro fakeram_256x128 + FIXED ( 202676 104184 ) N ;
    - u_profile.u_bank1.u_macro fakeram_256x128 + FIXED ( 225396 104184 ) FS ;
END COMPONENTS
PINS 1 ;
    - in_data[511] + NET in_data[511] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1008 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16 1080 ) ( 16 188190 ) ;
END SPECIALNETS
NETS 1 ;
    - in_data[511] ( PIN in_data[511] )
      + ROUTED M7 ( 208 20000 ) ( * 60000 ) ;
END NETS
END DESIGN
