VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN export_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 257472 105840 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 214032 96336 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 214032 95568 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 252867 104490 ) ( 252957 104490 )
      NEW M6 288 + SHAPE STRIPE ( 0 101904 ) ( 257472 101904 )
      NEW M6 288 + SHAPE STRIPE ( 0 97584 ) ( 257472 97584 )
      NEW M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 257472 * ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M4 0 + SHAPE STRIPE ( 216336 96336 ) VIA45_1_2_58_58
      NEW M6 288 + SHAPE STRIPE ( 0 99744 ) ( 257472 99744 )
      NEW M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 257472 * ) ;
END SPECIALNETS
END DESIGN
