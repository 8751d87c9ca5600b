#!/usr/bin/env python3
# ===========================================================================
# cut_spacing_bad.py : routed DEF with a V6 cut pair too close
# ===========================================================================

# Net jog steps through M7 between two VIA67 cuts 72 nm apart (40 nm
# between their edges, against 45 nm); net apart does the same with 80 nm
# (48 nm), which the check must pass.

import sys

DEF = """\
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
"""

with open(sys.argv[1], "w") as out:
    out.write(DEF)
