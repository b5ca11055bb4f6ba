# straps 0.544 um wide every 32 tracks, centred on tracks: a wire beside them
# needs 0.072 um, so each takes 11 of the 100 tracks of its layer (33%), where
# the plain 0.032 um spacing would count 9 (27%)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_narrow_spacing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6400 6400 ) ;
TRACKS X 16 DO 100 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 100 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 544 + SHAPE STRIPE ( 0 656 ) ( 6400 * )
    NEW M7 544 + SHAPE STRIPE ( 656 0 ) ( * 6400 )
    NEW M6 544 + SHAPE STRIPE ( 0 4752 ) ( 6400 * )
    NEW M7 544 + SHAPE STRIPE ( 4752 0 ) ( * 6400 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M6 544 + SHAPE STRIPE ( 0 2704 ) ( 6400 * )
    NEW M7 544 + SHAPE STRIPE ( 2704 0 ) ( * 6400 )
  ;
END SPECIALNETS
END DESIGN
