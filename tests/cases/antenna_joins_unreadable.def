# Case for flow/antenna_joins.py (tests/antenna/run.sh): a wire through a via that no LEF defines.
# The check must stop without a verdict (exit 2).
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
      + ROUTED Metal2 ( 392650 130 ) ( * -9100 ) Via1_NOSUCH ;
END NETS
END DESIGN
