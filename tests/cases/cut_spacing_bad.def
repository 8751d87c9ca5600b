VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cut_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - jog ( PIN a ) + USE SIGNAL
      + ROUTED M7 ( 5000 5000 ) ( * 5072 )
      NEW M6 ( 5000 5000 ) VIA67
      NEW M6 ( 5000 5072 ) VIA67 ;
    - apart ( PIN b ) + USE SIGNAL
      + ROUTED M7 ( 2000 2000 ) ( * 2080 )
      NEW M6 ( 2000 2000 ) VIA67
      NEW M6 ( 2000 2080 ) VIA67 ;
END NETS
END DESIGN
