# Written by make_tm2_spacing_bad.py in this folder.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 140000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 10000 ) ( 120000 * )
        NEW TopMetal2 4500 + SHAPE STRIPE ( 20000 60000 ) ( 120000 * )
        NEW TopMetal2 6000 + SHAPE STRIPE ( 150000 110000 ) ( 190000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 20000 ) ( 120000 * )
        NEW TopMetal2 4500 + SHAPE STRIPE ( 20000 67500 ) ( 120000 * )
        NEW TopMetal2 6000 + SHAPE STRIPE ( 150000 120000 ) ( 190000 * ) ;
END SPECIALNETS
END DESIGN
