VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skipjack_kle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 234144 196560 ) ;
END DESIGN
