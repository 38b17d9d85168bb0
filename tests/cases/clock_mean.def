VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomato_sra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10000 ) ;
COMPONENTS 5 ;
    - clock_buffer HB4xp67_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - near_word SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - far_word SDFHx1_ASAP7_75t_R + PLACED ( 54000 2160 ) N ;
    - ring_word SDFHx1_ASAP7_75t_R + PLACED ( 8640 4320 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 56160 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( clock_buffer Y ) ( near_word CLK ) ( far_word CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_word CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( near_word D ) ( near_word SI ) ( ring_word D ) ( ring_word SI ) ;
    - scan_en ( PIN scan_en ) ( near_word SE ) ( far_word SE ) ( ring_word SE ) ;
    - near_word_n ( near_word QN ) ( far_word D ) ( far_word SI ) ;
    - far_word_n ( far_word QN ) ( output_buffer A ) ;
    - data_out ( output_buffer Y ) ( PIN data_out ) ;
    - ring_out ( ring_word QN ) ( PIN ring_out ) ;
END NETS
END DESIGN
