# Case for flow/antenna_joins.py (tests/antenna/run.sh): an SRAM input whose diode the wires join only
# on Metal5, after 200 um of Metal3 from the pin. The check must list it (exit 1).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN joins_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -10000 -20000 ) ( 800000 70000 ) ;
COMPONENTS 2 ;
    - u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - d1 sg13g2_antennanp + PLACED ( 391920 -10000 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_sram A_BIST_ADDR[1] ) ( d1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 392650 130 ) ( * -2000 ) Via2_YX
      NEW Metal3 ( 392650 -2000 ) ( 192650 * ) Via3_XY
      NEW Metal4 ( 192650 -2000 ) ( * -3000 ) Via4_YX
      NEW Metal5 ( 192650 -3000 ) ( 392650 * ) Via4_YX
      NEW Metal4 ( 392650 -3000 ) ( * -9100 ) Via3_XY
      NEW Metal3 ( 392650 -9100 ) Via2_YX
      NEW Metal2 ( 392650 -9100 ) Via1_YY ;
END NETS
END DESIGN
