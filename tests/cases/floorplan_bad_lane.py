#!/usr/bin/env python3
# ===========================================================================
# floorplan_bad_lane.py : faulty lane floorplan for the floorplan check
# ===========================================================================

# The DEF written here has a bank pair that does not face, macros off the
# row grid, a load bit on the store edge, a scan output above M6, an
# unswapped register and a chain that never reaches its output.

import sys

HEAD = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 45360 ) ;
"""

TAIL = """\
COMPONENTS 10 ;
    - g_bank\[0\].u_bank.u_high.u_macro fakeregfile_128x64 + FIXED ( 10800 10800 ) FN ;
    - g_bank\[0\].u_bank.u_low.u_macro fakeregfile_128x64 + FIXED ( 34560 10800 ) N ;
    - g_bank\[1\].u_bank.u_high.u_macro fakeregfile_128x64 + FIXED ( 27000 10800 ) FN ;
    - g_bank\[1\].u_bank.u_low.u_macro fakeregfile_128x64 + FIXED ( 50760 10800 ) N ;
    - g_bank\[2\].u_bank.u_high.u_macro fakeregfile_128x64 + FIXED ( 65000 10800 ) N ;
    - g_bank\[2\].u_bank.u_low.u_macro fakeregfile_128x64 + FIXED ( 88760 10800 ) N ;
    - g_bank\[3\].u_bank.u_high.u_macro fakeregfile_128x64 + FIXED ( 81000 10800 ) FN ;
    - g_bank\[3\].u_bank.u_low.u_macro fakeregfile_128x64 + FIXED ( 104760 10800 ) N ;
    - u_alu.result\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + FIXED ( 50004 2160 ) N ;
    - u_alu.result\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIXED ( 52002 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + FIXED ( 0 20000 ) E ;
    - ld_data[0] + NET ld_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + FIXED ( 120000 21000 ) W ;
    - st_valid + NET st_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + FIXED ( 120000 20000 ) W ;
    - cmd_mac_valid + NET cmd_mac_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 61000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 84 )
        + FIXED ( 62000 0 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_alu.result\[1\]$_DFF_P_ SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
"""

ROWS = 168


def main():
    with open(sys.argv[1], "w") as out:
        out.write(HEAD)
        for row in range(ROWS):
            orient = "N" if row % 2 == 0 else "FS"
            out.write(f"ROW ROW_{row} asap7sc7p5t 0 {row * 270} {orient} DO 2222 BY 1 STEP 54 0 ;\n")
        out.write(TAIL)


if __name__ == "__main__":
    main()
