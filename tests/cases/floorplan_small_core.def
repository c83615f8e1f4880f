VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taranto_ocm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1966000 1966000 ) ;
ROW row_low CoreSite 241920 241920 N DO 3087 BY 1 STEP 480 0 ;
ROW row_high CoreSite 241920 1719900 N DO 3087 BY 1 STEP 480 0 ;
END DESIGN
