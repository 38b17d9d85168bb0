VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + UNPLACED ;
    - input1 BUFx2_ASAP7_75t_R + UNPLACED ;
    - _10_ INVx1_ASAP7_75t_R + UNPLACED ;
    - _11_ AO21x1_ASAP7_75t_R + UNPLACED ;
    - _12_ AND2x2_ASAP7_75t_R + UNPLACED ;
    - ident\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + UNPLACED ;
    - ident\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + UNPLACED ;
    - _13_ INVx1_ASAP7_75t_R + UNPLACED ;
    - output1 BUFx2_ASAP7_75t_R + UNPLACED ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - sel + NET sel + DIRECTION INPUT + USE SIGNAL ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( ident\[0\]$_DFF_P_ CLK ) ( ident\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( ident\[0\]$_DFF_P_ SE ) ( ident\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( ident\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - sel ( PIN sel ) ( _10_ A ) ( _11_ B ) + USE SIGNAL ;
    - sel_n ( _10_ Y ) ( _11_ A1 ) + USE SIGNAL ;
    - a[0] ( PIN a[0] ) ( _11_ A2 ) + USE SIGNAL ;
    - a[1] ( PIN a[1] ) ( _12_ A ) + USE SIGNAL ;
    - b ( PIN b ) ( _12_ B ) + USE SIGNAL ;
    - d0 ( _11_ Y ) ( ident\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - d1 ( _12_ Y ) ( ident\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - q0_n ( ident\[0\]$_DFF_P_ QN ) ( ident\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q1_n ( ident\[1\]$_DFF_P_ QN ) ( _13_ A ) ( output1 A ) + USE SIGNAL ;
    - y ( PIN y ) ( _13_ Y ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( output1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
