VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + RECT TopMetal2 ( 20000 20000 ) ( 80000 30000 )
  + RECT TopMetal2 ( 120000 20000 ) ( 160000 30000 )
  + RECT TopMetal2 ( 20000 100000 ) ( 220000 110000 )
  + RECT TopMetal2 ( 20000 200000 ) ( 220000 204000 ) ;
- VSS ( * VSS ) + USE GROUND
  + RECT TopMetal2 ( 20000 33000 ) ( 80000 43000 )
  + RECT TopMetal2 ( 120000 33000 ) ( 160000 43000 )
  + RECT TopMetal2 ( 20000 115000 ) ( 220000 125000 )
  + RECT TopMetal2 ( 20000 207000 ) ( 220000 211000 ) ;
END SPECIALNETS
END DESIGN
