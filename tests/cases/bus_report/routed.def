VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chemung_rex ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_ingress.spine_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9720 19980 ) N ;
    - place1 BUFx4_ASAP7_75t_R + PLACED ( 31320 31860 ) N ;
    - place2 INVx3_ASAP7_75t_R + PLACED ( 39960 49950 ) FS ;
    - u_slice0 rex_slice + FIXED ( 0 60000 ) N ;
    - _101_ AND2x2_ASAP7_75t_R + PLACED ( 21600 55080 ) N ;
    - u_ingress.row_return\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 55080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 41000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 42000 ) N ;
END PINS
VIAS 2 ;
    - via3_4_36_36 + VIARULE M4_M3 + CUTSIZE 18 18  + LAYERS M3 V3 M4  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1  ;
    - VIA56_1_2_58_52 + RECT M5 ( -40 -17 ) ( 40 17 ) + RECT M6 ( -46 -12 ) ( 46 12 )
      + RECT V5 ( 17 -12 ) ( 35 12 ) + RECT V5 ( -35 -12 ) ( -17 12 ) ;
END VIAS
NETS 9 ;
    - clk ( PIN clk ) ( u_ingress.spine_valid$_DFF_P_ CLK ) ( u_slice0 clk ) ( u_ingress.row_return\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_ingress.spine_valid$_DFF_P_ D ) ( u_slice0 rst_n ) ( _101_ B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ingress.spine_valid$_DFF_P_ SE ) + USE SIGNAL ;
    - tag_q ( u_ingress.spine_valid$_DFF_P_ QN ) ( place1 A ) + USE SIGNAL
      + ROUTED M2 ( 10000 20000 ) ( 25000 * ) VIA23 ( * 32000 ) via3_4_36_36 ( 31500 * 0 )
      NEW M1 ( 10000 20000 ) VIA12
      NEW M2 ( 10000 20000 ) RECT ( -72 -18 72 18 ) ;
    - tag_buffered ( place1 Y ) ( place2 A ) + USE SIGNAL
      + ROUTED M4 ( 31500 32000 ) ( 40000 * ) VIA45
      NEW M5 ( 40000 32000 ) MASK 2 ( * 50000 )
      + SOURCE TIMING ;
    - tag_inverted ( place2 Y ) ( u_slice0 spine_valid ) + USE SIGNAL
      + ROUTED M5 ( 40000 50000 ) ( * 61000 ) VIA56_1_2_58_52 N ( 40500 * )
      NEW M7 ( 12000 70000 ) VIRTUAL ( 14000 70000 ) ( 14000 73000 ) ;
    - credit ( u_slice0 credit_row ) ( _101_ A ) + USE SIGNAL ;
    - credit_gated ( _101_ Y ) ( u_ingress.row_return\[0\]$_DFF_P_ D )
      + USE SIGNAL ;
    - credit_q ( u_ingress.row_return\[0\]$_DFF_P_ QN ) ( u_ingress.spine_valid$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
